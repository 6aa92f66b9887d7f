.. ------------------------------------------------------------
.. 2026-12-27_ninth_pass.rst
.. Ninth pass: the release build of both steppings
.. ------------------------------------------------------------

===============================================
Ninth pass: the release build of both steppings
===============================================

The eighth pass mended the APB registers and laid the top out again, but
its final top was routed in a copy of the clean clone's tree, and the B
top was neither built again nor signed off. This pass builds every layout
once more by ``make`` in a clean clone and signs off all four runs there
(section 1). It adds two checks that the eighth pass lacked: the B top's
chains are traced and shifted, and CI reads the B slice's ECO stage slack
(section 2). Section 3 gives the whole runs and measurements, section 4
what was not run or not met.

1. The release build
====================

A clean clone of commit ``269c885``, whose ``build/`` started as an empty
folder, ran ``make gds abstract stepping-b LAYOUT_THREADS=8
SYNTH_THREADS=8`` (10 minutes), then ``make -k -j2 signoff
SIGNOFF_RECORD=1 SIGNOFF_J=8 LAYOUT_THREADS=8 SYNTH_THREADS=8
MEASURE_THREADS=3``. The routed DEFs came out byte for byte as the
eighth pass's:

=====================  ===================  ==================
Layout                 Routed DEF, md5      Name
=====================  ===================  ==================
Slice                  ``864f74...``        ``slice_route_7``
Top                    ``dfed33...``        ``top_route_20``
B slice                ``ec9887...``        ``slice_b_eco_5``
=====================  ===================  ==================

So ``top_route_20`` is built by one ``make`` from the committed files, and
the copy of the eighth pass is no longer needed to reach it. The A top's
GDS is the eighth pass's byte for byte; the B top's GDS (A's top with the B
slice merged in) was built for the first time from ``top_route_20``.

2. Two more checks
==================

2.1 The B top's chains
----------------------

The integration notes gave the B top's chain lengths as the A top's plus
the B slice's traced chains. ``make scan-shift-fpi_top_b`` (commit
``fb7c541``, part of ``make signoff-b``) traces and shifts all 17 chains
of A's routed top with the B slice's routed netlist inside. On
``top_route_20`` with ``slice_b_eco_5`` it read:

=====================================  ============  ==============
Chains                                 Flops         Inverting
=====================================  ============  ==============
0, 2, 4, 8, 10, 14                     4,393         yes
6, 12                                  4,394         no
1, 5, 7, 11, 13                        4,407         yes
3, 9, 15                               4,408         no
16 (``pclk``)                          77            yes
=====================================  ============  ==============

Every chain shifted a walking one through in as many cycles as it has
flops (22,072 shift cycles, 215 s of simulation). It was run in the release
clone by the target's own command beside the whole runs, not through a
second ``make`` in the same build folder. The lengths equal the
ones the integration notes had computed.

2.2 The B slice's ECO stage in CI
---------------------------------

The B slice's ECO stage reads -0.1 ps at SS at ``kick_data[77]``, which
no check read: ``check-route`` covered the slice and the top. The
requirements have CI fail on negative slack that ``signoff/pending`` does
not list. ``check-route-b`` (commit ``4366cdb``) reads the ECO stage's
summary in CI and under ``make signoff-b``. It failed on that figure, and
passes with the new row ``fpi_slice_b_route_setup``: the path is the
port budget that the layout tool times from the reference register with
the early clock arrival (181.6 ps) and a reconvergence credit of 17.0 ps,
as on the A slice (-0.2 ps at the same port); sign-off reads +2.6 ps on
the same layout.

3. Whole runs and measurements
==============================

The whole runs went one at a time under ``make -k -j2 signoff``, with the
measurements and simulations beside them. The A runs read the clone at
``269c885``. The clone was brought to ``4366cdb`` while the B slice's run
was starting, so the B runs read that commit, which adds the two make
targets of section 2 and the open item of section 2.2 and changes nothing
that sign-off reads.

=================  ============  ======  ===============  ==========  ==========  ========
Run                Verdict       Checks  Setup, SS        Hold, FF    Power (mW)  Minutes
=================  ============  ======  ===============  ==========  ==========  ========
``fpi_slice-a``    SIGNOFF PASS  28      +2.9 ps          +10.3 ps    36.8        49
``fpi_top-a``      SIGNOFF PASS  29      0.0 ps [1]_      +8.7 ps     323.3       107
``fpi_slice-b``    SIGNOFF PASS  29      +2.6 ps          +7.0 ps     37.0        44
``fpi_top-b``      SIGNOFF PASS  29      0.0 ps [1]_      +8.7 ps     324.6       99
=================  ============  ======  ===============  ==========  ==========  ========

.. [1] The scan lockup latches, which borrow time; flat timing reads
   +12.8 ps at the flip-flops.

Every figure of the A runs and of the B slice equals the eighth pass's, so
``--record`` left their rows of ``runs/signoff.csv`` unchanged. Both
slices caught 30 of 30 mutants and 20 of 20 control mutants, and covered
every line and branch. The B slice's size goal reads 282 cells changed
(at most 300) and its frozen check found no change. The A top caught 29 of
30 mutants (the listed survivor) and 20 of 20, covered 1,166 of 1,166
lines and 447 of 447 branches, passed its deck of 258 rules and reads a
static drop of 0.41% on ``VDD``. The B top's run caught 29 of 30 mutants,
with the same survivor, and 20 of 20, covered 1,184 of 1,184 lines and
452 of 452 branches of the B RTL, passed the deck on the new GDS with the B
slice merged in, and reads the same drop. ``--record`` renewed the B top's
rows of ``runs/signoff.csv``, which still held the seventh pass's layout
(power 324.3 mW, 56,417 synthesized cells).

The project's measurements read the routing stage's extraction of the top
and sign-off's extraction of the slice:

=====================================  ====================================================
Step                                   Result
=====================================  ====================================================
``check-route``                        no unlisted miss at either level
``check-route-b``                      B slice setup -0.1 ps, listed
``check-floorplan``                    all targets met at both levels
``check-clock-tree``                   die skew 90.2 / 76.7 / 77.1 ps; skew in a slice
                                       72.3 ps at SS and ``u_slice_6``'s pin 423.5 ps,
                                       both listed (exit 1)
``check-targets``                      utilization 56.1%, listed (exit 1); SLVT 13.5%
                                       and 22.0%; drop 0.81% and 0.41%, 1.22% in all
``flat-timing``                        6 of 6 sessions met; flip-flops +12.8 ps at SS,
                                       hold +8.7 ps at FF
``equiv``                              both levels' synthesized and routed netlists
                                       equal to the RTL
``equiv-fpi_slice_b``                  the B slice's synthesis equal to the patched RTL
``equiv-eco-fpi_slice_b``              no answer from the checker on the ECO netlist,
                                       listed (exit 2)
``scan-shift-fpi_slice``, ``_b``       2 chains each shift
``scan-shift-fpi_top``                 17 chains shift (394 s)
``scan-shift-fpi_top_b``               17 chains shift (215 s), section 2.1
``four-state``                         no control output unknown after reset
=====================================  ====================================================

``make`` ended with exit 2 on the three listed misses, which ``-k``
allows.

A CI trial of ``make ci`` on a clean clone of ``4366cdb`` passed 25 of 25
steps in 96 minutes at 4 threads, beside the release run.

4. Not run or not met
=====================

* The design is not signed off in full. Three of the project's own checks
  miss on listed items: ``check-clock-tree`` (the skew inside a slice,
  72.3 ps at SS against 60 ps, and ``u_slice_6``'s clock pin, 423.5 ps
  against 420 ps), ``check-targets`` (the slice's utilization, 56.1%) and
  the checker's direct proof of the B slice's ECO netlist (no answer).
* ``make scan-shift-fpi_top_b`` and ``check-route-b`` ran in the release
  clone by their own commands, not by the release's ``make``, which was
  started before they were added. ``make handoff`` ran there after the
  last whole run and rebuilt nothing.
* No whole run was made with ``--release``.
* The seventh pass's trials for the skew inside a slice and for the top's
  tree, which could close the two clock misses, are not built in.
