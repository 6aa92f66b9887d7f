.. ------------------------------------------------------------
.. 2026-12-26_eighth_pass.rst
.. Eighth pass: register access across rst_n, the top laid out again
.. ------------------------------------------------------------

=====================================================================
Eighth pass: register access across rst_n, the top laid out again
=====================================================================

A write to a ``clk`` domain register that ``rst_n`` met late in its access
was acknowledged and lost, and a read could take a response that the ``clk``
side was rewriting (section 1). The APB registers were mended, which
changed the top's RTL, so the top was laid out again. The same build
repairs hold in scan shift after routing and reads both modes in the
routing stage's summary (section 2), and the B slice's size goal now bounds
added and moved cells together (section 3). Section 4 gives the new top and
the two faults that its first build showed, section 5 the whole runs and
measurements, and section 6 what was not run or not met.

1. Register access across ``rst_n``
===================================

1.1 What failed
---------------

``rst_n`` cleared the ``clk`` half of the four-phase handshake
(``u_request_sync``, ``acknowledge``) while the ``pclk`` half went on.

* A write served by the ``clk`` side and acknowledged before ``rst_n``
  completed without ``apb_pslverr``, and ``rst_n`` then cleared the
  register with the rest of the configuration. The synchronized
  acknowledge took two ``pclk`` edges, which is the whole window, so the
  ``pclk`` side could not learn of the reset in time.
* ``rst_n`` cleared ``acknowledge`` but not ``request``, which the ``pclk``
  side holds until it completes. Two ``clk`` edges after the release,
  ``serve`` fired again during the sweep and wrote ``response_data`` = 0 and
  ``response_error`` = 1 while the ``pclk`` side already held the
  synchronized acknowledge of the first serve and was about to take them.

The bench of commit ``89fd83b`` shows both on the earlier RTL, with the
response assertion of section 1.2 added to it. Its run
``+test=reset_access`` stops on::

    ERROR   863.100 ns cycle 1036: CHUNK_MASK write 01370001, rst_n 1 clk cycles
    before completion: completed without error, then reads ffe00000 after the sweep
    [12333.000 ns] %Error: fpi_apb_regs.sv:307: Assertion failed in
    fpi_tb.dut.u_apb_regs.response_held: 'assert' failed.

and the assertion fails the resets and crossing runs too. The crossing run
had let the lost writes pass: a write completed without an error up to 48
``clk`` cycles after ``rst_n`` fell could read either value after the sweep.

1.2 The mend
------------

* The ``clk`` half of the handshake (request synchronizer, acknowledge and
  the replay state below) is reset by ``presetn`` alone, through a new
  synchronizer on ``clk`` (``u_apb_clk_reset_sync``). ``rst_n`` no longer
  reopens a request that has been answered, so the response is written only
  where the acknowledge rises. An assertion, ``response_held``, checks at
  every ``pclk`` edge that the response holds while the synchronized
  acknowledge is high.
* Once open, a request completes on the ``clk`` side's response alone.
  Served during ``rst_n`` or the sweep, it answers with ``apb_pslverr``. The
  ``pclk`` side no longer ends an access on the ready flag, which could have
  ended an access with an error that the ``clk`` side then carried out.
* A write whose handshake is still open when ``rst_n`` arrives is kept on
  the ``clk`` side (its index and data, and the ``ID_BASE`` of an
  ``ID_COUNT`` write) and written at the first edge after the sweep.
  Requests served before then get ``apb_pslverr``.
* The first build of the mend still lost writes whose ``rst_n`` fell in the
  last 11 ``clk`` cycles before completion: the ``pclk`` side dropped the
  request when it raised ``apb_pready``, a ``pclk`` cycle before the
  transfer completes, and the ``clk`` side closed the handshake in that
  cycle. The request is now held up to the edge that completes the
  transfer. An access whose setup phase directly follows such a completion
  has five wait states instead of four (interface specification,
  section 8).
* ``presetn`` before the sweep ends drops a kept write (interface
  specification, section 9.2).

Sign-off counts 55,719 synthesized cells in the top, against 56,417 on
the seventh pass's release run; synthesis reports 55,727 cells and 9,480
registers.

1.3 Tests
---------

The resets run now ends with the sweeps that ``+test=reset_access`` runs
alone. On the mended RTL (bench of the release run, section 4):

==================================================  ========  =============  ======
Sweep                                               Refused   In effect or   Misses
                                                              before reset
==================================================  ========  =============  ======
rst_n in the last 25 cycles of a CHUNK_MASK write   0         25             0
rst_n in the last 25 cycles of an ID_BASE write     0         25             0
rst_n in the last 25 cycles of an ID_COUNT write    0         25             0
Short rst_n across a CHUNK_MASK read, 98 falls      0         98 (before)    0
rst_n across a mask write, 96 offsets (crossing)    36        48 in effect   0
==================================================  ========  =============  ======

The crossing run's rule is now exact: it times the fall of ``rst_n`` and
the completion, a write completed without an error after the fall must be
in effect, and one completed less than two ``clk`` cycles before it may be
cleared or written again. Its range write in the resets run gets two
``clk`` edges to close before its reset. The APB run checks four wait
states for an access after an idle cycle and five for one right after
another.

2. Scan shift in the routing stage
==================================

The routing stage's last repair, on sign-off's extraction of the routed
DEF, repaired hold in function only, and its summary read setup and hold in
function only. ``check-route``, which CI runs on both routed levels, read
only those, so a shift-mode miss at the top (the lockup latches after each
slice's chain, ``scan_in`` into the slices, the ``scan_en`` and
``test_mode`` trees) would have passed CI. Shift was repaired only at
global route. The stage now repairs hold in shift after function in its
last round, reads ``shift_wns_ps`` and ``shift_hold_wns_ps`` on the same
extraction, and writes the shift paths beside the function ones.
``check-route`` fails on either unless ``signoff/pending`` lists it, and
its self-test makes both miss. The B slice's ECO repair also repairs hold
in shift.

=====================================  ================  ================  ================
Routing stage's reading (ps)           Slice             Top               B slice
=====================================  ================  ================  ================
Setup, function                        -0.2 (listed)     -0.0              -0.1 (unread)
Hold, function                         +10.3             +8.7              +7.0
Setup, shift                           +4,409.6          +1,828.5          +4,409.6
Hold, shift                            +10.3             +8.7              +7.0
=====================================  ================  ================  ================

``check-route`` reads the slice and the top, not the B slice, whose
flow reading of -0.1 ps is not listed; sign-off reads +2.6 ps there. The
extra repair found nothing to do on the slice, whose routed DEF is the
seventh pass's byte for byte (``slice_route_7``, md5 ``864f74...``). On the
B slice it added no cell either (281 added, 65 removed, 123 repaired, 1
moved, as in ``slice_b_eco_3``), but the ECO's detailed routing came out
with different wiring on a few nets (``slice_b_eco_5``, md5 ``ec9887...``).

3. The B slice's size goal
==========================

The requirement allows at most 300 cells of a slice added or moved by the
ECO. The sign-off configuration bounded ``cells_added`` at 300 and
``cells_moved`` at 20 apart, so 320 changed cells would have passed. One
goal now bounds ``cells_added + cells_moved`` at 300. The B slice's run
reads 282 (281 added, 1 moved).

4. The top laid out again
=========================

The top was built again from its synthesis with the mended registers, in a
clean clone whose ``build/`` started empty (``make gds abstract
stepping-b`` at commit ``0dbb83a``, 11 minutes), and signed off by ``make
-k -j2 signoff SIGNOFF_RECORD=1``. The slice came out as ``slice_route_7``
byte for byte (md5 ``864f74...``). Two faults of the new top showed on the
way, and each was fixed in the flow and built again.

4.1 A via against a slice's rail
--------------------------------

The top's whole run failed one rule of the deck, 2 markers of V2.S.2 (corner
spacing of two V2 cuts, 23 nm) at (236.89, 63.24), in 632 of the die's 3,160
windows that the deck samples::

    fail rule/V2.S.2: 2 of 'Min. corner-to-corner spacing between two V2
    instances - both with a 5 nm M3 end-cap : 23nm' at (236.89, 63.24) in fpi_top

A via of ``net2087`` (a link into ``u_slice_4``) stood on the last M2 track
below the slice, 39 nm from its outline, and 21 nm from a via of the slice's
rail stack, which reaches 9 nm past the outline where the slice's abstract
shows nothing. The routed DEF held 102 such vias on 51 nets under the south
row, so the other windows were likely to hold more. The routing stage now
lists the nets with a V1, V2 or V3 cut within 50 nm of a slice's edge,
blocks M2 in that band, routes them again and removes the blockage, and
fails if any is left (``flow/lib/edge_vias.tcl``,
``scripts/edge_via_nets.py``). A first trial that blocked M3 as well
shorted 752 wires that climb through the band to the slices' pins (773
router violations); with M2 alone the router left none.

4.2 The top's tree later than the east leg
------------------------------------------

``check-clock-tree`` on the first build read a die skew of 159.7 ps at SS
against 120 ps. The tree came out about 80 ps later than on
``top_route_18``: its slice target was 463.8 ps (383.4 ps), so the six
slices on the tree arrived at 408.6 to 426.2 ps while the east slices'
leg, which the tree builder never sees, brought theirs at 338.9 ps. The
flow made the root wait only where the tree was earlier than the leg. The
leg now waits the other way, behind buffers in front of its head, until it
arrives within the tolerance of the slice target (3 buffers, 451.8 ps at
placement against a target of 463.8 ps).

=====================================  ================  ================
Clock at SS (check-clock-tree)         First build       ``top_route_20``
=====================================  ================  ================
Die skew (TT, FF)                      159.7 ps          90.2 ps (76.7, 77.1)
Insertion to any sink                  648.1 ps          645.5 ps
Slice clock pins                       338.9 to 426.2    405.7 to 423.5
East slices' pins                      338.9 ps          410.3 and 410.4
Top's own registers                    599.8 to 642.0    596.8 to 639.1
Skew in a slice, with SRAMs            72.3 ps           72.3 ps
=====================================  ================  ================

``u_slice_6``'s pin stays 3.5 ps over the 420 ps split, and is listed
(``top_slice_pin_insertion``). The seventh pass's trial of a 0 ps skew
limit on the top's tree (run record of the seventh pass, section 2) pulled
the tree earlier and is not built in.

The final top, ``top_route_20`` (md5 ``dfed33...``), has 91,025 cells
of its own (fill, taps and the slices aside); the routing stage reads setup
-0.0 ps and hold +8.7 ps in both modes, with no router violation.

5. Whole runs and measurements
==============================

The slices' whole runs are from ``make -k -j2 signoff SIGNOFF_RECORD=1`` in
the clean clone (the slice's at ``0dbb83a``, the B slice's, started alone
after the top's run failed, at ``0dbb83a`` too). The top's whole run of A
on ``top_route_20`` was started alone in the same clone at ``783f0d2``, the
commit that adds the bench case of section 6.

=====================  ===============  ============  ===============  ==========  ==========  ========
Run                    Verdict          Checks        Setup, SS        Hold, FF    Power (mW)  Minutes
=====================  ===============  ============  ===============  ==========  ==========  ========
``fpi_slice-a``        SIGNOFF PASS     28            +2.9 ps          +10.3 ps    36.8        44
``fpi_slice-b``        SIGNOFF PASS     29            +2.6 ps          +7.0 ps     37.0        44
``fpi_top-a``, first   SIGNOFF FAIL     28 of 29      0.0 ps [1]_      +9.1 ps     322.9       91
build (drc)
``fpi_top-a``          SIGNOFF PASS     29            0.0 ps [1]_      +8.7 ps     323.3       94
``fpi_top-b``          not run
=====================  ===============  ============  ===============  ==========  ==========  ========

.. [1] The scan lockup latches, which borrow time.

Both slice runs caught 30 of 30 mutants (20 of 20 control) and covered
every line and branch. The B slice's size goal reads 282 cells changed
(281 added, 1 moved) against 300, and its frozen check passed. The first
top run caught 29 of 30 (19 of 20 control); besides the listed survivor in
``u_ready_sync``'s reset, its second stage stuck at 1 survived, since the
mended handshake answers a request in reset or sweep from the ``clk`` side
and only the first ``pclk`` cycle after ``presetn``'s release shows the
ready flag. The case for it is in the bench since ``783f0d2``, and the
final top run caught 29 of 30 and 20 of 20, with the listed survivor
alone. It covered every line and branch of the top (1,166 and 447), its
deck of 258 rules was clean, and its static drop is 0.41% on ``VDD`` and
0.38% on ``VSS``.

The project's measurements on ``top_route_20`` read the routing stage's
extraction of the top (sign-off's extractor and rules, the same file for
each corner) and sign-off's extraction of the slice:

=====================================  ====================================================
Step                                   Result
=====================================  ====================================================
``check-route``                        no unlisted miss at either level, shift figures
                                       included
``check-floorplan``                    all targets met at both levels
``check-clock-tree``                   die skew 90.2 / 76.7 / 77.1 ps; skew in a slice
                                       72.3 ps at SS and ``u_slice_6``'s pin 423.5 ps,
                                       both listed
``flat-timing``                        6 of 6 sessions met; flip-flops +12.8 ps at SS,
                                       hold +8.7 ps at FF
``equiv-fpi_top``                      synthesized and routed top equivalent
``scan-shift-fpi_top``                 17 chains shift (297 s)
``check-targets``                      utilization 56.1%, listed; SLVT 13.5% and 22.0%;
                                       drop 0.81% and 0.41%, 1.22% in all
=====================================  ====================================================

In the clean clone, ``make signoff`` ran the slice's and the B slice's
scan shift, the four-state run, the slice's equivalence and the B
slice's proofs (the checker's direct proof of the ECO netlist again ended
without an answer, listed). A CI trial of ``make ci`` on a clean clone of
``0dbb83a`` passed 24 of 24 steps in 82 minutes at 4 threads beside the
release run, and rebuilt the three DEFs of the first build byte for byte.

6. Not run or not met
=====================

* The B top's whole run was not made in this pass, and its GDS was not
  built again after the top's final routing. The B top's chain lengths in
  the integration notes are the A top's plus the B slice's traced chains.
* The top's final routing and its measurements were made in a copy of the
  clean clone's tree and copied back, not by ``make`` in the clone itself.
  The slice's routing under commit ``972b980`` was built again in a working clone at ``783f0d2`` and came out byte for byte as ``slice_route_7``.
* The deck's sampled windows cover a fifth of the die, so the search for
  vias against the slices' edges was made on the routed DEF instead, for
  V1 to V3. Other edge cases of the slices' abstract were not searched.
* ``u_slice_6``'s clock pin and the skew in a slice stay over their
  targets (listed).
* ``--record`` rewrote the slices' and the top's rows of
  ``runs/signoff.csv``. The B top's rows are still those of the seventh
  pass's layout.
