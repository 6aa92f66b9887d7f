.. ------------------------------------------------------------
.. 2026-12-25_fifth_pass.rst
.. Fifth pass: clock gating, the flow's timing, B stepping ECO
.. ------------------------------------------------------------

==========================================================
Fifth pass: clock gating, the flow's timing and the B ECO
==========================================================

The runs below are in the order they were made; ``runs/runs.csv`` has a row
for each. Every layout was built from the committed files by make.

1. Clock gating of the slice
============================

Only the banks' four macro clock gates existed; every other register with an
enable recirculated through a multiplexer. Synthesis now gates the slice's
register groups that share an enable (``set_clock_gating`` on ``ICGx1``), and
the floorplan stage joins each gate's test enable, which synthesis ties low,
to ``scan_en``. The victim select keeps its multiplexers, so that the B
stepping's registers can join an existing clock leaf. No enable of the slice
was left ungated for lateness: synthesis reported "922 clock gates for 5385
bits, of which 0 keep a multiplexer; no gate for 72 bits in small sets and 0
with a late or untimed enable".

The table compares the slice before (``slice_route_6``, fourth pass) and
after (``slice_route_7``), from the whole sign-off runs of each.

=====================================  ==============  ==============
Slice                                  slice_route_6   slice_route_7
=====================================  ==============  ==============
Register bits behind a clock gate      0 (macros only) 5,385 of 7,598
Clock gates                            4 a bank        926
Synthesized cells                      27,225          19,482
Routed cells, flow's count             37,912          29,181
Cell area, sign-off (um2)              5,526.8         5,002.5
Utilization, flow's report             61.9%           56.1%
Power in the workload window (mW)      44.1            36.8
Setup at SS, sign-off (ps)             +0.4            +2.9
Hold at FF, sign-off (ps)              +10.9           +10.3
=====================================  ==============  ==============

The slice outline stays at 20,302.1 um2 (the frozen goal is 20,303 um2), so
narrower bank channels would not shrink the top. At 56% the global route
still reports 101 congested gcell edges after placement and 174 after the
tree (111 and 182 overflowing tracks), all in the bank channels, so the
channels stay at their width.

The top was tried with gates too (``top_cg_trial``). Synthesis refused every
candidate while the resets were bounded as asynchronous inputs ("0 clock
gates for 0 bits ... 33 with a late or untimed enable"), because a register
behind a reset that it cannot time keeps its multiplexer. With the resets
timed as inputs of their clocks it gave 1,293 gates for 7,564 bits and
55,833 to 46,914 cells. The top's tree keeps its trunk only with listed
roots, so each gate's branch got a tree of its own that the builder did not
balance. The placement estimate fell from -65.7 ps to -153.7 ps and the
mean register arrival at the tree stage rose from 582 ps to 746 ps, against
650 ps of insertion. The top stays ungated, and the specification says why.

2. The flow's timing against sign-off
=====================================

The routing stage read the slice at -56.3 ps and the top at 0.0 ps at SS,
where sign-off read +0.4 ps and -16.9 ps on the same layouts. With
sign-off's SPEF the layout tool reproduced the top (-17.0 ps), so the top's
gap was extraction. ``scripts/compare_parasitics.py`` compared 2,000 nets of
each level. Metal resistance agreed within 0.1% and via resistance within
5%; the flow's capacitance was 24% higher on nets under 10 um and 4% higher
on nets over 50 um. The larger effect on the long links was the shape of
the network: sign-off's extraction hangs the capacitance of a long straight
run at one end of one resistor, where the layout tool spreads it along the
wire. Six of the top's eight longest nets had Elmore delays 20 to 27% shorter
in the flow, and the path to ``response[326]`` read 40 ps early.

The routed reports, the slice's timing views and the ECO's report now read
OpenROAD's extraction of the routed DEF, which is sign-off's, and the rest of
the routing stage reads the library's tables alone. On the fourth pass's
layouts the worst 100 endpoints then compared as below (largest difference
from sign-off, ps):

=========  ==============  ============  ==============  ============
Level      SS setup        SS hold       FF setup        FF hold
=========  ==============  ============  ==============  ============
slice      56.2 to 22.8    13.4 to 1.3   37.6 to 14.5    8.6 to 0.03
top        33.7 to 18.4    1.9 to 0.05   20.2 to 18.0    1.4 to 0.02
=========  ==============  ============  ==============  ============

Hold agrees within 1.3 ps everywhere. Setup still differs by up to 23 ps,
always with the flow more pessimistic, and the remainder reproduces with
sign-off's own SPEF read in: the layout tool times a port budget from a
reference pin with the early clock arrival and a reconvergence credit where
sign-off takes the late arrival (14.3 ps at ``rsp_data[65]``), and it times
some OA331 and OA332 stages 4 to 7 ps slower. The target of 5 ps on setup is
not met; no setting of the tool changed these two readings.

Since the flow's own repair still ran on the layout tool's extraction, the
routing stage now ends with a closing round on sign-off's extraction
(``flow/lib/close_timing.tcl``). It first removes hold buffers that a path
missing setup does not need (the trim of the route stage, on the new wires),
then repairs setup and hold and routes the changed nets again. On the slice
the closing round removed 22 hold buffers from the link inputs (61 ends had
missed by up to 7.4 ps behind a 30 ps hold buffer that kept 40 ps of hold at
FF) and rerouted 199 nets:

=================================  ===============  ===============
Slice, setup at SS                 flow             sign-off
=================================  ===============  ===============
before the closing round           -7.9 ps          -7.4 ps
after (slice_route_7)              -0.2 ps          +2.9 ps
=================================  ===============  ===============

3. The top's clock
==================

The fourth pass trimmed slice branches toward the top's mean register
arrival less the slice's insertion, but could take buffers only out of a
chain that served one pin, so the slice pins stayed 50 to 60 ps late and two
slice-to-resolver links failed. The tree stage now grafts a late slice pin,
and the latest lone registers, onto an earlier net of the tree within reach:
a buffer beside the sink is driven from each candidate net in turn, and the
one that brings the sink nearest its target stays.

=========================================  ================  ================
Top at SS                                  top_route_15      top_route_16
=========================================  ================  ================
Setup, sign-off                            -16.9 ps (2 ends) 0.0 ps
Port skew, ``slice_rst_n[3]``              49.3 ps (41.65)   met
Slice clock pins (check-clock-tree)        404.1 to 411.7    254.0 to 368.7
Insertion to any sink                      606.0 ps          592.2 ps
Die skew                                   81.8 ps           187.9 ps
Skew in a slice with its SRAMs             67.1 ps           72.3 ps
Flat setup, slices as netlists             -12.9 ps          0.0 ps
Flat hold at FF                            +8.1 ps           +8.2 ps
=========================================  ================  ================

Six slice pins were grafted onto nets near the trunk; slices 3 and 7 found
no earlier net that brought them nearer, even with a reach of 300 um
(``top_route_16``; a reach of 150 um gave the same), and stay about 80 ps
later than the others. The grafting removed the two setup
failures and the port-skew failure but widened the die skew from 81.8 ps to
197.4 ps, which is now a listed miss. The skew inside a slice grew from 67.1
ps to 72.3 ps with the slice's clock gates; its SRAMs are still clocked
about 40 ps before its registers.

4. B stepping ECO
=================

The ECO stage (``flow/lib/run_eco.tcl``, ``flow/fpi_slice/eco.tcl``) reads
the routed A slice, builds in the fan-in cones of the victim select's
registers and way nets from the patched RTL's synthesis
(``scripts/eco_cone.py``), moves every reader of the A pointer (found
through inverters and buffers, with its polarity) to the new way nets,
sweeps the dead logic, joins the new registers to the pointer's clock leaf
and to the scan chain of the nearest register of the bank, places the new
cells at the bank's victim cluster with every other cell locked, buffers
registers that lie over 40 um from the patch, repairs setup and hold on the
patch's own cells, and routes the changed nets again.

B's first rule picked the way with a chain compare in front of the victim
multiplexer. A's path from the pointer through that multiplexer to the
response register kept only -30 to +15 ps in the flow's reading, so B now
chooses its way a cycle ahead from the next message's chain, which A passes
to the victim select unused (specification, section 1 and 10).

======================================  =======  =======  ======  ========  =========
ECO trial                               Added    Moved    Resized  WNS (ps)  Note
======================================  =======  =======  ======  ========  =========
1 rule in front of the way, cells at    204      0        0       -913.8    rejected
  their neighbours' middle
2 way chosen ahead, cells at the bank   265      0        0       -403.4    rejected
3 as 2 with repair of the whole slice   530      198      6,045   -106.9    rejected
4 evict chosen last in the RTL, repair  323      0        1       -446.2    rejected
  of failing paths only
5 as 2 with buffers at far registers    321      0        0       -53.1     rejected
6 repair rebuilding logic anywhere      318      315      384     -0.4      rejected
7 repair of the patch's cells only      296      0        15      -12.5     wrong way
                                                                            readers
8 readers below shared inverters        289      1        23      -21.8     kept
  (``slice_b_eco_1``)
======================================  =======  =======  ======  ========  =========

Two further runs between trials 5 and 7 changed only the repair's floor and
the reach of the source buffers (-60.8 ps with 318 cells, -10.9 ps with 305
cells). Trial 7 met the cell budget but sign-off's equivalence check found 2,715
registers whose next state differed from the patched RTL's synthesis: the
pointer's inverter was shared with A's next-state logic, and the readers
below it had been left on the old pointer. In trial 8 sign-off's frozen and
equivalence checks pass against A's routed slice and the patched RTL's
synthesis; setup misses at two ends of bank 3 (``way_ahead``, -15.7 ps at
SS, from ``s3`` through the chain compare), which is listed.

4a. The top's whole sign-off
============================

The top's whole run on ``top_route_16`` (commit ``b502507``) passed 28
checks, DRC (258 rules, no violation), LVS, levels, slack, clocks,
mutants (29 of 30, 20 of 20) and coverage among them, and failed
electrical on two pins at SS:

    fail slew/func/SS: 2 pins over; worst load_slew65979/A 0.3406 ns (at most
    0.32), rebuffer51852/Y 0.3249 ns (at most 0.32)

``rebuffer51852`` is an ``INVx1`` that repair put in front of 85 um of wire.
The same two pins failed on the layout before the closing round gained
``repair_design``, which left them as they were: the layout tool's timer
reads their slew within the limit on sign-off's extraction, since it spreads
the wire's capacitance that sign-off's extraction hangs at the far end. The
miss is listed. The run took 72 minutes; power is 322.7 mW and static drop
0.42%.

5. Not run or not met
=====================

The B slice's sign-off ran without its function checks (bench, coverage,
mutants, gate simulation), which CI's B bench run and the A runs stand for
only in part; on ``slice_b_eco_1`` it passed 23 checks, left setup open
(-15.7 ps, listed) and failed electrical: the new registers' scan enables
hung on the port's net (0.86 ns of slew). The ECO stage now takes the scan
enable branch of each bank's anchor register, and the rebuilt B slice
(``slice_b_eco_2``: 287 added, 1 moved, -15.7 ps in the flow) was checked
again (``slice_b_signoff_2``): electrical, frozen, equivalence, DRC and LVS
pass, and setup misses by 9.0 ps at two ends of bank 3. The B top's sign-off was not run. The narrowing of the bank channels was judged from the congestion figures
only. The top's floorplan work of the closure milestone (units placed by
region in the west column) was not started in this pass. The new bench cases
ran outside the whole runs where noted in the README.
