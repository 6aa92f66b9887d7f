.. ------------------------------------------------------------
.. 2026-12-25_third_pass.rst
.. Third pass: the top's timing aim, its link wires and its channels
.. ------------------------------------------------------------

==============================
Third pass: closing the top
==============================

The runs below are in the order they were made; ``runs/runs.csv`` has a row
for each. Every layout was built from the committed files by ``make gds``.

Slice
=====

The slice's inputs did not change in this pass. Its stages were run again
because two shared flow files changed (the scan stitcher and the layout
hook), and each stage's database came out byte for byte the same as
``slice_route_6`` (floorplan, placement, tree, routing, netlist, LEF and the
three timing views; the GDS differs only in its date stamps).

Whole sign-off of the slice
---------------------------

The whole run on ``slice_route_6`` took 73 minutes at six jobs, beside the
top's flows, and wrote the slice's figures to ``runs/signoff.csv``
(``--record``). Its verdict, as printed:

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, macros, lvs,
         crossings, equiv, rtl, parasitics, electrical, slack (36 of 36),
         corners, coverage, routing, bench, exceptions, constrained, clocks,
         sdc (20 of 20), power, drc, ir, gatesim, mutants
   SIGNOFF PASS fpi_slice-a: 27 passed; not applicable: frozen, antenna,
         rebuilt, levels, goals, faults, record

Its bench, coverage and mutants ran on the top's RTL of this pass (the slice
is tested where it stands); the figures are those of the second pass's
layout: setup +0.4 ps and hold +10.9 ps.

Top
===

What the second pass left
-------------------------

Sign-off read the routed top (``top_route_9``) at -117.4 ps, with 148 of its
176 failing ends on ``s_axis_tvalid``, which enabled the 154 flops of the
chunker's input buffer. The flow's own reading of the same layout was
-264.0 ps. Two readings of that layout, by the layout tool with sign-off's
extracted parasitics, showed where the flow went wrong:

================================================  ==========
Reading of ``top_route_9`` at SS                  Worst slack
================================================  ==========
sign-off                                          -117.4 ps
layout tool, library tables alone                 -123.4 ps
layout tool, no sign-off aim                      -123.4 ps
layout tool, switching neighbours at 1.5          -202.3 ps
layout tool, switching neighbours at 2 (flow's)   -264.0 ps
================================================  ==========

Sign-off times each corner by the library's tables on one extraction; the
flow had aimed its repairs at an allowance for switching neighbours that
sign-off does not make. Under that allowance the repairs cut long wires into
short stages: ``u_slice_3/rsp_data[80]`` ran along the north band on M4 with
a BUFx12f every 15.6 um, 38 buffers and 795 ps to the resolver. The layout
tool's report of failing paths on the tree database put the link wires at 1.29 to
1.94 ns a millimetre, against 0.32 to 0.33 for the best wire.

Trials at global routing, from ``top_route_9``'s tree database, each the
routing stage's global route and repair alone:

=====  ====================================================  ============
Trial  Change                                                WNS after
                                                             repair (SS)
=====  ====================================================  ============
e1     none                                                  -215.4 ps
e2     ``set_opt_config -wide_late_nets 1``                  -215.4 ps
e3     repair aimed at tables alone (no allowance)           0.0 ps
e4     link nets held to M5-M7                               -298.6 ps
=====  ====================================================  ============

Changes
-------

RTL (recorded in the specification, section 1)
   The chunker's input buffer takes the port's beat whenever
   ``s_axis_tready`` is high, into the free entry at the write pointer, so
   ``s_axis_tvalid`` moves only the pointer and the count. The crossbar holds
   the resolver's message in an input register as it holds a kick, so
   ``issue_ready`` comes from a flop, and registers the rank order of its
   nine inputs for the coming turn. The bench passes all twelve runs; the
   workload run reads 6.62 cycles a fingerprint (6.12 before), since the
   issue port now takes a message every other cycle.
Constraints
   The reset bound in shift is 6 ns, which leaves ``apb_pready`` its 4 ns
   output budget within the 10 ns shift period (-359.5 ps before).
Layout
   Repairs and reports of the top aim at timing by tables alone. The stream
   and result pins stand on the lower half of the west edge. Each top scan
   segment starts at its end nearer its slice's scan output, so the
   half-cycle path after the lockup latch is short.

==============  ==================================================  ==========  ==========  =============
Run             Change                                              Placed      Tree        Routed
                                                                    WNS (SS)    overflow    (flow, SS)
==============  ==================================================  ==========  ==========  =============
top_route_10    the changes above                                   -77.2 ps    50,880      stopped:
                                                                                tracks      3,216
                                                                                            violations
top_route_11    no rows in the channels between slice columns       -54.7 ps    412 tracks  0.0 ps, hold
                                                                    (-30.3 at               +7.1 ps,
                                                                    global                  0 violations
                                                                    route)
==============  ==================================================  ==========  ==========  =============

In ``top_route_10`` placement read -77.2 ps (-109.8 ps at its global route)
against -495.0 ps in ``top_route_9``, and the tree stage met setup. But the
north row's links now came down the channel between the second and third
slice columns with about 400 repeaters to every 50 um of it, and their pins
left the router no horizontal tracks: 10,465 congested gcell edges with
50,880 tracks over after the tree, 3,216 violations left after the first
detailed route, and more after each round of the routed repair. The run was
stopped.

In ``top_route_11`` the rows of the three channels between slice columns are
cut away at the floorplan, so no cell stands there and the wires pass on the
vertical layers. The tree stage read 412 tracks over at global routing, the
routing stage met setup (0.0 ps) and hold (+7.1 ps) in its own reading on
extracted wires, and detailed routing ended with no violation. The whole top
flow took 8 minutes; the top holds 100,998 cells (12,050 um2), 19.5% of them
SLVT. Its placement still gathers in the south band rather than in the
plan's west column (``doc/images/fpi_top_congestion.png``).

Own measurements
----------------

On ``top_route_11``, with the parasitics that the top's whole sign-off run
extracted:

check-clock-tree
   Every corner misses. SS: insertion to any sink 837.9 ps (at most 650),
   die skew 152.5 ps (at most 120), slice clock pins 607.8 to 643.5 ps (at
   most 400), pin to sink in a slice 194.2 to 198.1 ps (met), skew in a
   slice with its SRAMs 66.9 to 67.1 ps (at most 60). TT: pins 490.6 to
   524.6 ps, insertion 676.0 ps, die skew 127.4 ps. FF: pins 429.9 to
   463.6 ps; insertion and die skew met. Below the trunk the tree now runs
   15 buffer levels, most of fanout one, to each slice pin: the whole tree
   came out about 200 ps later than in ``top_route_9`` (the top's own
   registers at 685 to 749 ps at SS, against about 508). Setup and hold are
   relative to it and met; what set the tree builder's delay was not found
   in this pass.

flat-timing
   SS func: setup -77.4 ps at 216 ends (the crossbar's kick registers, the
   chunker's ready and count, the resolver's response and result valid),
   hold -26.5 ps at ``scan_out[0]``. SS shift: setup met, the same hold
   miss. TT: setup met, hold -32.8 ps at 27 ends. FF: setup met, hold
   -38.0 ps at 143 ends (``scan_out[0]``, and -27.5 ps at the request
   inputs of ``u_slice_5``'s ingress). Sign-off, which times the slices by
   their views, reads the same layout at +5.2 ps setup and +6.9 ps hold.

Scan shift
   All 17 chains of the routed top shift (981 s): 4,382 and 4,383 flops a
   chain with its slice, 77 on ``pclk``.

check-floorplan
   The first reading of ``top_route_11`` failed on 33 CKINVDC repeaters in
   the central channel, which the check took for logic since it matched
   only names starting with BUF, INV or HB; it now admits the kit's clock
   inverters as the inverters its rule names, and still fails with an AND2
   put in the place of one of them. Every target is met at both levels.

Whole sign-off of the top
-------------------------

A first whole run on ``top_route_11`` was stopped after its slack check:
setup and the shift-mode outputs passed at every corner, and the check
failed only on the pending rows that nothing failed under any more. With
those rows and the ``levels`` row removed, the whole run took 2 hours 35
minutes at eight jobs, beside a CI trial and the measurements above, and
wrote the top's figures to ``runs/signoff.csv`` (``--record``). Its verdict,
as printed:

.. code-block:: text

   PASS  lock, size, design, structure, placement, equiv, bench,
         crossings (10 of 10), coverage, rtl, lvs, grid, macros,
         electrical, parasitics, slack (36 of 36), corners, power, gatesim,
         exceptions, clocks, constrained, sdc, ir, routing, mutants, drc,
         levels, goals
   SIGNOFF PASS fpi_top-a: 29 passed; not applicable: frozen, antenna,
         rebuilt, faults, record

Figures of the run: worst setup 0 ps at SS and TT, at the scan lockup
latches, which borrow (+5.2 ps at the worst register at SS, +9.8 ps at FF),
outputs +80.0 ps at SS, hold +6.9 ps at FF, shift setup +3.9 ns; 88,233
placed cells of the top's own, cell area 11,678 um2, power 382.3 mW, static
drop 0.39% (1.11% with the slice's), 100% of lines and 99.8% of branches
covered, 86.7% of mutants and 95% of control mutants killed, no DRC
violation, LVS clean. The bench's twelve runs took 57 s together in this run
(42 s in the second pass's), against the 40 s the bench is held to; the
mutant check names five survivors (a bank clock gate's enable stuck at 1,
two synchronizer resets and a stage stuck at 1 in the APB crossing, the APB
serve condition, and one bit of a chain-number constant in the bank), which
the bench does not yet kill.

What follows
============

Both levels are signed off at this layout. Open are the project's own
targets that sign-off does not measure: the top's clock tree came out about
200 ps later than in the second pass, so the slice pins, insertion and die
skew miss; flat timing with the slice netlists misses setup at SS and hold
at every corner where the views meet both; the top's logic stands in the
south band, not the plan's west column; the in-slice SRAM skew; the bench's
run time; and the five surviving mutants.
