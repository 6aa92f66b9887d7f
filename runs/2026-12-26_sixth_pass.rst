.. ------------------------------------------------------------
.. 2026-12-26_sixth_pass.rst
.. Sixth pass: sign-off of both steppings, clocks and placement
.. ------------------------------------------------------------

==============================================================
Sixth pass: sign-off of both steppings, clocks and placement
==============================================================

The runs below are in the order they were made; ``runs/runs.csv`` has a row
for each that decided something. Every layout was built from the committed
files by make. The slice is ``slice_route_7`` throughout (its routing was
rebuilt twice this pass and came out byte for byte the same). The top went
from ``top_route_16`` to ``top_route_17`` (commit ``e267fd6``, section 1)
and ``top_route_18`` (commit ``e8c06bb``, section 3), and the B slice from
``slice_b_eco_2`` to ``slice_b_eco_3`` (commit ``c3be14d``, section 2).

1. The top's two slew pins
==========================

The fifth pass's whole top run failed electrical on two pins at SS:

    fail slew/func/SS: 2 pins over; worst load_slew65979/A 0.3406 ns (at most
    0.32), rebuffer51852/Y 0.3249 ns (at most 0.32)

The fifth pass put this down to the two extractions spreading the wire's
capacitance differently. That was wrong. The net driven by ``rebuffer51852``
(an ``INVx1`` in front of 85 um of wire) has the same 19.8 fF and 3.65 kOhm
in the flow's extraction and in sign-off's, and the layout tool, given
sign-off's own SPEF, reads no slew at all on the inverter's output and
87 ps on the buffer behind it. The net carries ``test_mode``, which the
constraints hold by case analysis in both modes (0 in func, 1 in shift). The
timer then propagates no transition along the tree, so neither the routed
repair nor the closing round saw it, while sign-off's electrical check holds
every pin to the limit.

The closing round now lifts the case analysis on ``test_mode`` for one more
repair of slew and load, after the usual one, and restores the mode. On the
top it found one violation, resized 8 cells and added 2 buffers; the slice's
routing came out byte for byte the same, since its closing round runs no
repair of slew.

=====================================  ==============  ==============
Top, sign-off at SS                    top_route_16    top_route_17
=====================================  ==============  ==============
Slew over the limit (pins)             2               0
Worst slew on the test_mode tree       0.3406 ns       within 0.32 ns
Setup (ps)                             0.0             0.0
Hold at FF (ps)                        +8.2            +8.2
=====================================  ==============  ==============

The figures for ``top_route_17`` come from ``signoff run --only
parasitics,slack,clocks,electrical`` at commit ``e267fd6``; the pending row
was removed, since sign-off then reported that nothing failed under it.

2. The B stepping's victim path
===============================

On ``slice_b_eco_2`` two ends of bank 3 (``way_ahead``) missed setup by
9.0 ps in sign-off, on a twelve-level cone from ``s3`` through the chain
compare. The ECO's repair was barred from threshold swaps, a leftover from
the trials in which it could reach A's cells; A's cells are now held by
``dont_touch``, so the swaps can reach only the patch. With them, the repair
swapped 110 patch cells to a faster threshold and sized 13 up, and the
victim paths left the flow's worst 200 ends.

With the swaps the ECO first added 301 cells, one over the budget, because
44 of A's registers drove the patch through a source buffer. A reach of
50 um in place of 40 left 24 source buffers and met timing.

=====================================  ==============  ==============  ==============
B slice (flow's reading)               slice_b_eco_2   swaps, 40 um    slice_b_eco_3
=====================================  ==============  ==============  ==============
Cells added                            287             301             281
Cells moved                            1               1               1
Source buffers                         not recorded    44              24
Patch cells swapped in threshold       0               116             110
Worst setup on the victim path (ps)    -15.7           met             met
Worst setup in the slice (ps)          -15.7           -0.1            -0.1
=====================================  ==============  ==============  ==============

The -0.1 ps end is ``kick_data[77]``, the same port end as A's (-0.2 ps in
the flow, +2.9 ps in sign-off).

3. The east slices' clock leg
=============================

The top's die skew was 187.9 ps at SS against 120 ps on ``top_route_16``.
Slices 3 and 7 sit at the east end of the two slice rows, and their clock
pins face each other across the central channel at x = 703.7 um, 697 um from
the trunk's head at the west column. The tree builder reached them through
eight levels of ``BUFx12f`` along the channel, and the pins arrived at 368
ps at SS, where the other six arrived at 254 to 288 ps. The tree stage found
no earlier tree net within the graft reach that brought them closer, so
their registers (592 ps) and slice 5's SRAMs (404 ps) set the die skew.

The tree stage now takes both pins off the built tree, removes the tree
buffers that are left without loads, and feeds the pins from a leg of
``BUFx16f_ASAP7_75t_SL`` buffers every 100 um along the channel. The leg's
head sits beside the trunk's last buffer and shares its input. The leg is
built after the tree, so the tree builder never balances it, and the slice
trims and grafts leave it alone. On sign-off's extraction the leg reaches
its pins at 339 ps at SS. That is 32 to 41 ps a stage of 100 um, about the
trunk's own pace, so the leg alone could not bring the pins level with the
other slices. The tree's root therefore waits for the leg. ``BUFx4`` buffers go in
front of the trunk's last buffer, after the leg's tap, until the slices'
target (the mean arrival of the top's registers less the slice's insertion)
is within the 10 ps tolerance of the leg's arrival in the estimate. Three
were put in, and they delay the tree's sinks by about 70 ps at SS.

Three layouts were routed from the working tree by make, and each was
checked with the quick sign-off of the top and the project's clock-tree
measurement on the slice's parasitics from ``fpi_slice-a``.

=====================================  ==========  ========================
Layout                                 SS pins     Die skew, SS / TT / FF
                                       of 3 and 7  (ps)
=====================================  ==========  ========================
``top_route_16``, tree only            368.2       187.9 / 158.0 / 143.0
Leg at 125 um, wires of 3x width       386.4       203.3 / 182.4 / 171.9
Leg at 100 um, plain wires             342.3       159.9 / 136.9 / 125.3
As above, root behind 3 buffers        339.3       115.1 / 101.2 / 93.5
=====================================  ==========  ========================

The wide wires were chosen on the flow's estimate, which read the leg at 309
ps against 385 ps for plain wires. Sign-off's extraction read the leg's
wires at about 22 ohm/um against 14 ohm/um for a plain M6 wire of the tree
along the same channel, the pins came 18 ps later than the tree had brought them,
and setup failed at SS by 4.0 ps from ``u_slice_3/kick_data[53]`` to
``u_crossbar.kick_msg[329]``. BUFx24 read 4 ps a stage slower than BUFx16f
in the estimate and was not routed. The leg keeps the tree's own rule of
plain width and twice the spacing.

The table compares ``top_route_16`` with the trial that kept the leg and
the root's wait, and with ``top_route_18``, which is that trial with the
closing round's setup margin of section 3.1. The figures of ``top_route_18``
come from the whole sign-off run and the measurements on its parasitics.

========================================  ================  ================  ================
Top                                       ``top_route_16``  leg, root wait    ``top_route_18``
========================================  ================  ================  ================
Slice clock pins, SS (ps)                 254.0 to 368.7    323.5 to 364.2    323.4 to 364.6
Top's own registers, SS (ps)              458.2 to 499.0    529.1 to 572.8    529.0 to 572.3
Earliest sink, SS (ps)                    404.4             473.8             473.7
Insertion to any sink, SS (ps)            592.2             588.9             589.4
Die skew, SS (ps)                         187.9             115.1             115.6
Die skew, TT (ps)                         158.0             101.2             101.6
Die skew, FF (ps)                         143.0             93.5              93.9
Setup, sign-off, all corners (ps)         0.0               0.0               0.0
Hold at FF, sign-off (ps)                 +8.2              +9.7              +9.7
Flat setup, SS / TT / FF (ps)             0.0 / 0.0 / 0.0   -0.9 / 0.0 /      0.0 / 0.0 /
                                                            +24.6             +25.5
Flat setup at flip-flops, SS (ps)         +1.7 [2]_         not read          +29.0
Flat hold, SS / TT / FF (ps)              +18.6 / +13.7     +18.6 / +14.7     +18.6 / +14.6
                                          / +8.2            / +9.7            / +9.7
Cells, routed                             105,513           104,652           105,480
========================================  ================  ================  ================

.. [2] On ``top_route_17``, which differs from ``top_route_16`` only in the
   test_mode tree.

At SS the die skew is now set by the spread of the tree's own slices, from
slice 5's SRAMs (pin at 323.5 ps) to slice 6's registers (pin at 364.2 ps).
By the arrivals of the plain-leg layout, any delay at the root between
about 45 and 85 ps gives the same 115 ps there, so the margin of 4.9 ps does
not depend on the count of wait buffers. It can only grow if the trims bring
the tree's slices closer together.

3.1 Output budgets in flat timing
---------------------------------

On the kept layout flat timing missed setup at SS by 0.9 ps at
``m_axis_tdata[51]``, launched by ``u_resolver.out_read``, where sign-off's
slack check passed and the routing stage read +10.8 ps. The top's closing
round was given a setup margin of 15 ps in place of 3 (``top_route_18``,
commit ``e8c06bb``); only that end was under 15 ps in the flow's reading.
Flat timing then read four other result outputs (``m_axis_tdata[62]``,
``[72]``, ``[73]`` and ``[9]``) short by up to 3.1 ps, where the flow read
+36.2 ps on the same ports. The difference is the budget's reference, not
the path: the top's constraints take the register nearest the mean clock
arrival of the registers in the session, and in the flat session that mean
takes in every slice register, so the budget counted from
``u_slice_1/g_bank[3].u_bank.records[339]`` (an arrival of 481 ps at SS)
where sign-off counted from ``u_crossbar.kick_msg[460]``. The hand-off gives
chip integration the budgets of the top as the top resolves them. Flat
timing now reads those constraints, written from the routed top for each
mode as for hand-off, and meets every corner and mode (section 10).

===========================================  ==============  ==============
Flat timing at SS, func                      top's SDC       SDC resolved
                                             read flat       on the top
===========================================  ==============  ==============
Setup WNS, every end                         -3.1 ps         0.0 ps
Setup WNS at flip-flops                      +31.4 ps        +29.0 ps
Hold WNS                                     +18.6 ps        +18.6 ps
===========================================  ==============  ==============

The setup WNS over every end reads 0.0 ps at best, because the scan lockup
latches borrow time. Flat timing now also reports the worst setup slack at
edge-triggered registers.

4. Clock skew in the slice
==========================

The slice's tree starts at the ``clk`` pin in the middle of the south edge.
In ``slice_route_7`` each bank clock gate drove its four SRAMs through one
``BUFx12f`` leaf per macro, and synthesis had put 922 more gates ahead of
register groups. The specification (section 6, clocks, resets and modes)
allows 60 ps of skew within a slice, with SRAM clock pins counted as sinks.
``slice_route_7`` measured 72.3 ps at SS, with the SRAMs clocked about
40 ps before the registers.

4.1 Cause
---------

The tree was built without a skew limit. ``-balance_levels`` does nothing in
the layout tool (its log says so), and the bank gates'
branches were left short. The earliest SRAM clock pin (bank 3, way 1) sits
behind five cells: three buffers, the bank gate (23 ps) and its leaf buffer.
A register sits behind six or seven. The latest register
(``g_bank[3].u_bank.found_record_chunk[9]``) is two ``BUFx4`` deep behind
its leaf. Setup repair added these buffers after the tree was built: five
registers changed their clock net, six clock buffers were added, and the
span of latencies grew by 5.0 ps. The register clock gates did
not set the skew. The earliest registers were on a gated leaf
(``clockgate$_672``, the write buffer of bank 2).

The read cycle (SRAM data into ``way_hit``) had 245 ps of setup slack at SS
on the routed slice, so it can take a later SRAM clock. The slice's thin
setup margin is on its link ports (``req_data`` into ``u_ingress.request``,
and ``kick_data`` and ``kick_valid`` out). Their budgets count from the
register nearest the mean clock arrival, and changes to the tree moved
them by up to 10 ps either way.

4.2 Trial that met it
---------------------

A trial built the tree with a skew limit of 50 ps (a ``clock_max_skew``
setting among the slice's clock settings). The limit includes the tool's reserve for
routing, so it is set below 60 ps. With this limit the tree builder balanced
the SRAM branches itself: latencies of 171.9 to 209.1 ps at the tree stage,
a skew of 37.2 ps, with 18.5 ps more foreseen for routing.

The first routed layout with the limit (``slice_skew_50``) passed setup and
clocks in sign-off. It failed electrical on 12 scan enable pins of bank 3,
at up to 0.340 ns against a 0.32 ns limit. One ``BUFx3`` left by
placement's repair drives 18 of these pins across 47 um of rows. The
placement estimate gave 0.20 ns there, so the shift-mode repair with its
15% slew margin did not catch it. In ``slice_route_7`` the tree stage's
setup repair had moved and upsized that buffer. In the trial the
shift-mode repair of the tree stage had its own slew margin, 40% on the
slice (``scan_slew_margin``), and levels that do not set it keep
``slew_margin``. The scan enable is static in function mode, so the extra
buffering costs no functional timing.

The trial is not taken into this pass. It changes the slice under both
steppings, so the slice's, the top's and the B stepping's layouts and whole
sign-off runs would all have to be made again, and it arrived after the B
slice's whole run had started. Its three settings (the tree's skew limit,
the scan enable's slew margin and the tree stage reading it) are listed
here so that the next pass can take them.

4.3 Results
-----------

The table below compares ``slice_route_7`` with the trial
(``slice_skew_50s``). Skews, arrivals and pin-to-sink times come from the
clock-tree measurement on the flat top. Slack and electrical come from
sign-off's routed checks (parasitics, slack, clocks, electrical).

=====================================  ===============  ===============
Slice                                  slice_route_7    slice_skew_50s 
=====================================  ===============  ===============
Skew with SRAMs, SS                    72.3 ps          27.6 ps
Skew with SRAMs, TT                    56.6 ps          20.7 ps
Skew with SRAMs, FF                    48.6 ps          20.8 ps
Registers from the pin, SS             195.0 to 223.3   187.6 to 215.2
SRAMs from the pin, SS                 150.9 to 164.8   192.5 to 204.3
Pin to sink, SS (limit 230 ps)         222.5 to 224.4   214.4 to 216.3
Setup at SS, sign-off                  +2.9 ps          +3.0 ps
Hold at FF, sign-off                   +10.3 ps         +10.0 ps
Read cycle setup at SS, flow's timer   +245.1 ps        +199.8 ps
SRAM input setup at SS, flow's timer   +161.2 ps        +50.2 ps
Hold buffers                           3,149            4,757
Routed cells, flow's count             29,181           30,702
Cell area, flow's report (um2)         5,089.1          5,215.8
Utilization, flow's report             56.1%            57.5%
SLVT share of cells                    12.1%            14.5%
Tree stage setup, flow's estimate      -93.9 ps         -35.3 ps
=====================================  ===============  ===============

The later SRAM clock is paid for in hold buffers on the SRAM inputs. The
macros ask for 50 ps of hold, and until now the early SRAM clock covered
part of that. Hold buffers in chains that end at an SRAM input went from
348 to 800. The other 1,156 added hold buffers were not traced to their
ends. One address bit of bank 2 now passes twelve hold buffers, and its
setup slack into the macro fell to 50 ps at SS.

The floorplan and placement are byte for byte those of ``slice_route_7``,
so the outline, pins and macros are unchanged. Flat timing across the top
(slices as netlists) found no failing setup or hold end at any corner or
mode. Flat hold at FF stays at +8.2 ps. The die skew fell from 188.0 ps to
143.3 ps at SS and is still a listed miss. At FF it fell to 115.3 ps,
inside the 120 ps limit.

4.4 Other trials
----------------

Each trial ran the tree and routing stages on the same placement. The
flow's routed report was read for every trial, and sign-off was run where
the table says so. The skew is the slice's own measurement at SS, taken on
the routed slice except where marked. The limit is the tree builder's skew limit, and the
scan margin is the 40% slew margin of the shift-mode repair. Setup is
sign-off's figure except where the outcome says flow.

==========================  =========  =========  ===========================
Trial                       Skew, SS   Setup, SS  Outcome
==========================  =========  =========  ===========================
limit 40 ps                 27.0 ps    -4.2 ps    six link outputs fail, flow
limit 45 ps, scan margin    32.2 ps    -0.6 ps    four link inputs fail
limit 50 ps                 33.7 ps    +1.7 ps    electrical fails
limit 55 ps, scan margin    50.6 ps    -5.9 ps    link outputs fail, flow
one ``BUFx4`` an SRAM       35.0 ps    -9.0 ps    link outputs fail, flow
two ``BUFx4`` an SRAM       23.4 ps    -143.4 ps  tree stage only, flow
useful skew allowed         none       none       tree unchanged
==========================  =========  =========  ===========================

At 40, 45 and 55 ps the root buffer was placed so far from the clock pin
that the clock reached its input 19 to 28 ps later than in
``slice_route_7``. At 55 ps the SRAMs stayed ahead of every register. The
buffers at the SRAMs (``insert_buffer -load_pins`` after the tree, then
``dont_touch``) left the tree itself as it was. One stage moved the SRAMs
40 ps later, but the link outputs then missed by 9 ps after routing,
because the output budgets' reference register came out 7 ps earlier.
With two stages the SRAMs moved 62 ps later, and at the tree stage the SRAM
address paths missed by up to 143 ps. Allowing the builder 20 and 25 ps of useful skew built
the same trees as without it, since its trial repair found nothing to gain
by skew.

4.5 Not run or not met
----------------------

The top was not rebuilt on the new slice. The clock-tree measurement and
flat timing above used the current top netlist with the parasitics of
``top_route_16``. That top has a few extra repair and hold buffers, which
left 60 pins without a node in the parasitics (STA-1647). None of them is
on the slices' clock. The slice's views change with its tree, so the top's
tree stage (with its grafted slice pins) and the top's sign-off must be run
again. The B stepping's ECO reads the routed A slice and was not run again.
For the slice, sign-off ran only its parasitics, slack, clocks and
electrical checks. Function checks, DRC, LVS, power and drop were not run,
so the power of the extra 1,600 hold buffers is not known. The flat
timing's setup WNS reads 0.0 ps because the scan lockup latches borrow
time. Only its count of failing ends (none) means anything. The setup
margin at the link ports moved between -5.9 ps and -2.3 ps in the flow
over the skew limits tried, and 45 ps missed sign-off by 0.6 ps. The 50 ps
limit passed sign-off, but the trials do not show that the passing result
holds up if the limit moves a few ps.

5. Unit regions in the west column
==================================

The specification's floorplan puts the chunker, fingerprinter, resolver and
crossbar in the west column. In ``top_route_16`` the placer put them in the
south band between the column and the third slice, and every slice's link
registers (the crossbar's kick and request registers and the resolver's
response registers) stand in the south band between x = 270 and 580 um, so
the north row's links come down to it. Five trials held units in the column
with placement regions. Each was judged at the placement stage's global route
against the placement of ``top_route_16``, which the same make target
reproduced at three layout threads (``place.def`` identical, sha256
``f49c7ba6...``). Every run used ``LAYOUT_THREADS=3``. The slice's views and
the top's netlist were held as built (``make -o``), since the slice's routing
stamp no longer matched the scripts and make would have routed the slice
again.

5.1 Regions
-----------

Each unit held in the column had a region and a group of the same name,
drawn in the floorplan. The floorplan stage swaps every flop for its scan
twin after the floorplan script, and a rebuilt flop is in no group, so the
groups were filled as global placement started. Registers were found by
their unit's instance prefix (``u_chunker.`` and so on). Synthesis numbers
the gates, so a gate joined the unit whose registers it feeds, and a gate
feeding registers of two units stayed free. Repeaters, port buffers and
clock cells were free. The regions were INCLUSIVE. They kept their members
inside and kept every other cell out (trial 3: 0 other cells in any region),
so a lane of 12 um along the west edge and one of 16 um along the east edge
of the column were left outside them.

The unit areas below are the netlist's cells after the scan swap, with each
unit's own gates, as the floorplan summed them.

=================  =========  ==========  ==================  =====================
Unit               Registers  Cells       Cell area (um2)     Region at 0.50 (um)
=================  =========  ==========  ==================  =====================
u_apb_regs         468        1,872       302.2               78.8 x 7.8
u_chunker          1,023      6,687       941.3               78.8 x 24.0
u_fingerprinter    1,946      12,019      1,915.6             78.8 x 48.6
u_resolver         4,251      25,986      3,917.6             78.8 x 99.6
u_crossbar         1,702      9,254       1,413.3             78.8 x 35.9
=================  =========  ==========  ==================  =====================

Gates shared by two units came to about 21 um2, and the rest of the top
(reset synchronizers, ready counters) to 32 um2. The regions were stacked
from y = 14 um, 2 um apart, so that the crossbar stood at y = 203 to 239 um,
next to the central channel. Without its response registers and their gates
the resolver came to 3,532.1 um2 (78.8 x 89.6 um). At 0.40 (trial 5) the
chunker's region was 78.8 x 30.0 um and the APB registers' 78.8 x 9.7 um.

5.2 Link registers
------------------

The kick step has two long hops, from a slice's kick register to the
crossbar's input register and from the crossbar's output register to the
next slice's request register. Both register sets were kept with the
crossbar's arbitration: with either set at its slice's pins, the arbitration
cycle would carry two links, about 1.6 mm. From the column the farthest pin
is about 830 um away (crossbar to slice 7), where from the middle of the
south band it is about 650 um (slice 3 to the resolver).

5.3 Trials
----------

Trial 1 held all five units. Global placement ran each region on its own
(the resolver's region was 49.9% full), and the links to
slices 3 and 7 took up to 40 repeaters and 2 ns:

.. code-block:: text

   u_slice_7/req_data[1] (fpi_slice)     766.5 2038.7 -1272.2 (VIOLATED)
   u_slice_3/req_data[73] (fpi_slice)    768.3 2004.5 -1236.2 (VIOLATED)

Most of the 21,411 tracks over were vertical at the corners of the column
and the bands (x = 100 to 250 um), where the links of both rows turn down
towards the crossbar. Trial 2 left the crossbar and the resolver's response
registers free. The crossbar went back to the middle of the south band, the
response registers stood about 600 um from slices 3 and 7, and the resolver's
region at 50% overflowed. Trial 3 held the chunker, fingerprinter and APB
registers only, and trials 4 and 5 the chunker and APB registers, at 0.50
and 0.40. The freed resolver and crossbar moved west after the units in the
column, and their links failed first (trial 3: the responses of slices 2, 3,
6 and 7 and the kicks of slice 0, down to -135.5 ps on the second global
route; trial 4: the responses of slice 2).

The table gives the placement stage's figures at global route. The longest
link is the delay from a register to a slice pin, or from a slice pin to a
register, on a second global route of the saved placement by the same
settings, which read top_route_16's placement at -56.7 ps where the stage's
own report read -0.0 ps.

====================================  =======  =========  ==========  ===========  ==============
Placement                             Cells    WNS (ps)   TNS (ps)    Tracks over  Longest link
====================================  =======  =========  ==========  ===========  ==============
top_route_16                          107,861  -0.0       0.0         773          742 ps
1: all five units                     144,023  -1,272.2   -313,321.9  21,411       about 1,990 ps
2: all but the link stages            126,210  -218.8     -16,967.3   18,345       930 ps
3: chunker, fingerprinter, APB        112,100  -142.7     -20,094.9   6,162        809 ps
4: chunker, APB at 0.50               108,294  -150.2     -445.5      293          812 ps
5: chunker, APB at 0.40               109,814  -23.1      -146.8      323          708 ps
====================================  =======  =========  ==========  ===========  ==============

The longest link of trial 1 is the arrival at the slice pin less the
register's clock to output, from the stage's path report, since its
database was overwritten. Trials 4 and 5 differ only in the size of two
small regions, yet their worst slack differs by 127 ps, so a difference of
that size between these placements is not a result of the regions alone.

Trial 5 was not better on the stage's WNS and TNS. It was the only trial
with less overflow and a shorter longest link than top_route_16, and on the
second global route its WNS was better too (-23.1 ps against -56.7 ps), so
it was routed and checked. The tree stage read it worse, and routing closed
it to one end 1.4 ps short. The current build is top_route_16 with its
closing repairs, and its sign-off figures are those of top_route_16
(``top_signoff_16``).

===================================  ================  ================
Top                                  Current build     Trial 5
===================================  ================  ================
Tree stage, global route WNS         -108.6 ps         -383.5 ps
Tree stage, global route TNS         -2,821.5 ps       -22,886.8 ps
Tree stage, tracks over              189               872
Routed setup WNS at SS, flow         -0.0 ps           -1.4 ps
Routed hold WNS, flow                +8.2 ps           +6.9 ps
Routed cells                         105,513           110,893
Routed cell area                     11,990.1 um2      12,448.0 um2
Routing violations                   0                 0
Sign-off setup, func at SS           0.0 ps            -1.18 ps (1 end)
Sign-off hold, func at FF            +8.2 ps           +6.9 ps
Sign-off slew and capacitance        2 pins over       0 pins over
Sign-off clocks                      pass              pass
Mean register clock at SS, sign-off  453.3 ps          497.0 ps
Clock skew, sign-off figure          49.3 ps           54.7 ps
===================================  ================  ================

Sign-off ran parasitics, slack, clocks and electrical (``--only``, 3 jobs,
31 minutes). The failing end is the same in the flow and in sign-off:

.. code-block:: text

   fail setup/func/SS: -0.00118 ns (at least 0), u_slice_3/rsp_valid to
        u_resolver.response[312]$_DFFE_PP_/D; 1 of 19574 endpoints miss

The two slew faults of top_route_16 are the repeaters that the current
build's closing round repairs (section 1). Trial 5 has none, so sign-off's
electrical check failed on the pending row that then still listed them.

No trial is better than the current build, and the floorplan is unchanged.
Every unit held in the column pulls the resolver and the crossbar west, and
the links that lengthen fail first. In the placement pictures the column of
top_route_16 holds only a scatter of link repeaters at its north end, and
trial 5 adds the chunker and APB block at its foot.

5.4 Not done
------------

Each placement was run once, and no seed or second draw was compared,
although trials 4 and 5 show a spread of over 100 ps. Soft (SUGGESTED)
regions and bounds smaller than a unit were not tried. Regions for the link
registers in the south band were not tried, since an INCLUSIVE region there
would keep the link repeaters out of the band. Flat timing, the clock-tree
measurements and the sign-off checks other than parasitics, slack, clocks and
electrical were not run on trial 5. The pictures of the trials are
placement views only, and no routed picture of trial 5 was drawn. The
database of trial 1 was overwritten by trial 2 before its links were
measured on a second global route.

6. The B slice's ECO netlist against the patched RTL
=====================================================

The direct equivalence run of the B slice's ECO netlist
(``build/fpi_slice_b/final.v``) against the patched RTL still ends with no
answer. Every run below was made on copies outside the build tree, with the
job of ``equiv-eco-fpi_slice_b`` (mode replace, ``scan_en`` and ``test_mode``
at 0, ``scan_out`` removed, two threads, 900 s wall budget) and one change at
a time.

The clock gates are not the cause. The ECO netlist holds exactly the gates of
the B synthesis, by name and by the registers behind each (922 of 922), since
the B synthesis numbered them as A's did. None of the hint stages holds an
inferred gate (only the four bank gates of the RTL), and A's routed netlist
proves against A's RTL with A's hints in 7 s all the same. The checker's
diagnosis names 173 gates without a partner and finds no relation between the
registers, and its staged comparison leaves 48,268 compare points undecided
after about 130 s in every variant without a reset, well inside the wall
budget. With the reset named, the search for a relation used up its share at
696 s without an answer.

The table lists the runs on the ECO netlist.

======================================  ==========  ======  ================================
Change to the job                       Verdict     Time    Note
======================================  ==========  ======  ================================
none (the target's run of 25 December)  no answer   137 s   staged budget spent
clock gates taken as enables            no answer   132 s   as the hints ask
A's hints beside B's                    no answer   129 s   A's stages refused (names)
B synthesis netlist as a fourth stage   no answer   135 s   same 48,268 open points
numbered names prefixed in the copy     no answer   135 s   same suspects
a longer search for relations           no answer   131 s   no change
reset ``rst_n`` low for 4 cycles        no answer   697 s   relation search used its share
======================================  ==========  ======  ================================

The same checker proves each link of the chain that sign-off relies on. The
last row was run netlist against netlist, with no hints and no x of the
reference in play.

=========================================  ==========  ======
Run                                        Verdict     Time
=========================================  ==========  ======
B synthesis against the patched RTL        equivalent  6 s
the same with the scan inputs held at 0    equivalent  6 s
A routed netlist against A's RTL           equivalent  7 s
ECO netlist against the B synthesis        equivalent  14 s
=========================================  ==========  ======

The combinational numbers of the ECO netlist are A's (``_20947_`` is an OR2 on
``_09974_`` there and in A's synthesis, an inverter in B's), so B's hints name
other gates there. Prefixing those names in the compared copy did not change
the result, so the mismatch of names alone does not explain it. The cause
stays open and ``slice_b_eco_equivalence`` stays listed. The altered-gate
check was not run, because no variant proved the netlist.

Note that ``make equiv-eco-fpi_slice_b`` first rebuilds the ECO, because A's
``route.odb`` was rewritten at 01:21 (byte for byte the same as the ECO's
``base.odb``). No run of the make target itself was made.

7. The top's placement estimate
===============================

The top's placement stage read setup -229.8 ps at SS on its own estimate
(``wns_ps`` in ``place_summary.rpt``). The global route of the same
placement read -0.0 ps, and the routed top 0.0 ps. All eleven worst ends
were crossbar kick registers fed by links from ``u_slice_3``. The worst
path ran through one unbuffered wire from the north band to the south band:

.. code-block:: text

   1   92.0   31.9   36.2  114.3 v rebuffer5732/Y (BUFx24_ASAP7_75t_SL)
   1    0.6   93.3  761.9  876.2 v rebuffer5733/Y (BUFx6f_ASAP7_75t_SL)
                           -229.8   slack (VIOLATED)

The two buffers are placed at (728, 329) and (472, 62) um. The wire is
523 um long, and 267 um of it crosses the slice row and the central
channel. While this stage places, no repeater can go on that part of the
wire, because the channels between slice columns have no rows and the
central channel stays a hard blockage until the stage is saved. The global
route puts the net on M4 to M7 and reads 82 fF of wire. The placement
estimate uses the kit's default for every signal wire (32.3 ohm/um and
0.173 fF/um), which puts about 760 ps of wire delay on this net.

The kit's default suits short nets but not the top's links. The routed top
(``top_route_18``) was extracted from its routed DEF by the flow. The table
below lists the extracted wire values by routed length.

==================  =======  ===========  ============
Routed length (um)  Nets     R (ohm/um)   C (fF/um)
==================  =======  ===========  ============
under 20            72,602   60.3         0.172
20 to 50            14,143   34.9         0.171
50 to 100           4,838    24.0         0.144
100 to 150          2,149    15.0         0.125
150 to 300          105      15.1         0.122
==================  =======  ===========  ============

A trial then had the top's placement stage estimate signal wires with the
values of M4 and M5 (``estimate_layers`` in the top's settings, applied by the placement
script through ``set_wire_rc -signal -layers``). These are about 20 ohm/um
and 0.18 fF/um, which lies between the kit's default and the values that the
long wires extract at. The slice would not set ``estimate_layers`` and
keep the default, as would the later stages.

The first build with this change failed sign-off's port buffer check at
``m_axis_tready``. With the new wire values, timing-driven global placement
put its own buffers at 40 ports. Because those ports already had buffers,
``buffer_ports`` added none there, and the name match that keeps port
buffers (``input*``, ``output*``) did not cover the placement's buffers.
The routing stage's repair then merged one of them into logic. The
placement script now also keeps every buffer on a port's net (292 buffers
against 250).

Three other changes were tried at the placement stage, and so were two other
ways of setting the wire values. Each run started from the same floorplan
and used three threads. The table gives the placement stage's figures for
each run.

==========================================  =========  ==========  ==========  =========
Placement stage, setup at SS                Estimate   Global      Overflow    Cells
                                            (ps)       route (ps)  (tracks)
==========================================  =========  ==========  ==========  =========
Before                                      -229.8     -0.0        773         107,861
Wire length repaired after the last repair  -229.8     -118.2      898         108,516
Setup repaired on the estimate at the end   -176.4     -56.6       163         99,882
Central channel open to repair              -267.9     -261.6      2,355       110,402
M4 and M5 after global placement only       -66.7      -42.1       3,396       107,707
M6 and M7 from the start                    -0.0       -116.3      259         107,805
M4 and M5 from the start                    -38.0      -0.0        3,561       109,723
M4 and M5, placed port buffers kept         -70.9      -0.0        3,503       108,851
==========================================  =========  ==========  ==========  =========

Running ``repair_design -max_wire_length 150`` again after the last setup
repair did not change the 523 um net, because no row is free to take a
repeater. It cost the global route 118 ps. A setup repair on the placement
estimate after the global-route repair chased the pessimistic reading, and
the global route ended at -56.6 ps. Opening the central channel to repair
buffers (the keep-outs made soft again after global placement) made both
readings more than 30 ps worse. With M6 and M7 the disagreement reversed:
the estimate read 0 ps and the global route -116.3 ps.

The whole top was built again with both changes, from the same floorplan,
at three threads. The routed WNS comes from the scan lockup latches, which
borrow, so the table also gives the slack of the worst register. The table
compares the new build with ``top_route_18``.

=====================================  ==============  ==============
Top                                    Before          After
=====================================  ==============  ==============
Placement estimate, WNS (ps)           -229.8          -70.9
Placement estimate, TNS (ps)           -3,002.7        -146.5
Placement, global route WNS (ps)       -0.0            -0.0
Placement, overflowing tracks          773             3,503
Tree stage estimate, WNS (ps)          -14.8           -0.0
Tree stage, global route WNS (ps)      -129.0          -31.5
Tree stage, overflowing tracks         433             295
Routed, WNS at SS (ps)                 -0.0            -0.0
Routed, worst register at SS (ps)      +29.7           +25.3
Routed, hold WNS (ps)                  +9.7            +7.3
Routed, router violations              0               0
Routed cells                           105,480         105,927
Routed cell area (um2)                 11,906.7        12,104.2
=====================================  ==============  ==============

Sign-off's parasitics, slack and electrical checks passed on the new
layout (3 of 3, 36 of 36 and 13 of 13 items). The first build, without the
kept port buffers, had failed the electrical check on ``m_axis_tready``.
The table compares sign-off's timing figures with those of ``top_route_18``.

==============================  ==============  ==============
Sign-off, func mode             Before          After
==============================  ==============  ==============
Setup at SS (ps)                0               0
Setup at FF (ps)                +27.0           +37.9
Hold at SS (ps)                 +22.1           +21.4
Hold at FF (ps)                 +9.7            +7.3
==============================  ==============  ==============

Sign-off's clocks check on this layout was stopped unfinished after 22
minutes, so it has no verdict. On the first build it passed 16 of 16 items
after 32 minutes.

Some things were not checked or were left open. The whole sign-off, the
clock-tree measurements and flat timing were not run on the new layout.
After placement the global route reports 3,503 overflowing tracks in the
south band, against 773 before. All of them are within the free tracks, the
tree stage and the router absorbed them in this run, and they were not
examined further. The M4 and M5 values are still about 1.6 times the
resistance of the top's long routed wires, so the estimate still reads the
remaining repeated links up to 71 ps slower than the global route. The
estimate also moved by 33 ps between two builds that differed only in the
kept port buffers, so a single build does not settle small differences.
The placement script is shared. Its stamp therefore changes for the slice
as well, although the slice sets no ``estimate_layers`` and its 284 port
buffers all match the name pattern. The slice was not rebuilt here.

The trial is not taken into this pass. It changes the top under both
steppings' sign-off, and its placement overflow and smaller margins need a
look of their own; ``top_placed_setup`` stays listed with these trials.

8. Review of the top's placement
================================

The west column trials showed that the placer's arrangement, with the link
stages where the slices' links meet, is the better one, so the
specification's section 8.2 now describes it and keeps no regions. One
reviewer, given only the requirements, the specification and the change,
worked cases through it. The reviewer found no requirement contradicted (the
requirements fix the outline, rows, clock pin and pin edges, not where the
units stand), and that both long hops of the kick step fit from the middle
of the south band. Eight findings (DR-26 to DR-33) are in the design review
document, section 2. Three were closed by changes to the specification in
this pass (the links of sections 2 and 5.2, the reason for keeping the
crossbar's registers with its arbitration, and the slices' numbering), one by
the clock leg of section 3 (DR-30), and four stay open with the run that
would settle each: the route of the north row's links (DR-26), a floorplan
check of where the link stages stand (DR-27), the margins of the result
ports (DR-29) and the routing demand by region (DR-31).

9. Whole sign-off runs
======================

Each level ran whole once on its final layout, with ``--record``, from a
clean clone of the commit named. The slices ran first, since the top's
levels check reads the slice's run.

=====================  ================  =========  ============  ===============  ==========  ==========
Run                    Layout            Commit     Result        Setup at SS      Hold at FF  Power (mW)
=====================  ================  =========  ============  ===============  ==========  ==========
``fpi_slice-a``        slice_route_7     66e9bfc    PASS, 28      +2.9 ps          +10.3 ps    36.8
``fpi_slice-b``        slice_b_eco_3     cddc320    PASS, 29      +2.6 ps          +7.0 ps     37.0
``fpi_top-a``          top_route_18      febe740    PASS, 29      0.0 ps [1]_      +9.7 ps     323.1
``fpi_top-b``          top_route_18 +    955429d    PASS, 29      0.0 ps [1]_      +9.7 ps     324.3
                       slice_b_eco_3
=====================  ================  =========  ============  ===============  ==========  ==========

.. [1] The scan lockup latches, which borrow time (see below).

The slice's run used the bench of this pass and the previous one's layout;
its figures equal the fifth pass's run except the bench's (6.62 cycles a
fingerprint, where the bench before its wait-state and reset cases read
6.35). The B slice's first whole run was stopped after its slack check failed
on the pending row of the victim path, which nothing failed under any more;
the row was removed and the run made again. Its bench, coverage, mutants and
gate simulation ran on the B RTL for the first time in a whole run, and
passed. The top's run of A took 77 minutes, and its levels check read the
slice's run. A first run of the B top failed at once on its frozen table:
its layout is A's own DEF, and sign-off refuses to freeze a layout against
an identical one, also when it is given a copy. The table was removed, and
the B top is A's layout by construction (the same DEF, with the B slice's
GDS merged in). Its mutants check caught 28 of 30: besides the top's known
survivor, bit 0 of B's skip increment inverted (``way_ahead <=
pointer_next + 1`` in the victim select) survived. For an even pointer that
mutant refills the way that the chain filled on its previous visit, which
shows in an eviction record, so it is a gap of the bench. Why the
chain-return case misses it was not traced, and it is listed.

The top's setup of 0.0 ps in sign-off and in the flow is the scan lockup
latches, which borrow time. The worst edge-triggered register end of
``top_route_18`` reads +29.7 ps in the flow and +29.0 ps in flat timing at
SS.

The top's own cells on ``top_route_18`` (92,715, fill, taps and the slices
aside) break down as below, by instance name in the routed DEF. Synthesis
gave 56,425 cells. Most of the rest are buffers on the links: repair put
19,009 buffers for slew and load and 14,695 for timing, against the 14,300
repeaters that the specification's section 2 plans. They were not trimmed in
this pass.

=======================================  ========
Top's own cells, ``top_route_18``        Cells
=======================================  ========
Synthesis cells (logic and registers)    54,511
Repair buffers for slew and load         19,009
Repair buffers for timing                14,695
Hold buffers                             1,881
Logic rebuilt by repair                  1,483
Clock tree                               783
Port buffers                             283
Tie cells                                35
Scan lockup latches                      16
=======================================  ========

10. The project's own checks
============================

On the final layouts (``slice_route_7``, ``top_route_18``, with the
parasitics of the whole runs):

=====================================  ==============  =============================
Check                                  Result          Figures
=====================================  ==============  =============================
``make flat-timing``                   pass, 6 of 6    setup at flip-flops SS +29.0,
                                                       TT +141.9, FF +200.9 ps; hold
                                                       SS +18.6, TT +14.6, FF +9.7 ps
``make check-clock-tree``              miss at SS      die skew 115.6 / 101.6 / 93.9 ps;
                                                       insertion 589.4 ps; slice pins
                                                       323.4 to 364.6 ps; in a slice
                                                       221.8 to 224.7 ps; skew in a
                                                       slice 72.3 ps at SS (listed)
``make scan-shift-fpi_top``            pass            17 chains, 195 s
``make check-targets``                 miss            utilization 56.1% (listed); SLVT
                                                       13.5% and 18.4%; drop 0.81% plus
                                                       0.39%, 1.20% in all
``make measure-self-test``             pass            every check missed its perturbed
                                                       input
=====================================  ==============  =============================

11. Not run or not met
======================

The slice's skew with its SRAMs stays a listed miss (section 4), and so does
the direct equivalence proof of the B slice's ECO netlist (section 6). The
equivalence script does not pass on the job settings that the synthesis
hints ask for (clock gates as enables); the proofs that pass run without
them. The B top was not timed flat: the flat measurement reads the A
slice's netlist only. The design review's findings DR-26, DR-27, DR-29 and
DR-31 are open. The west column trials each ran once, with no second draw.
The trials' own scripts (regions, the skew sweep) are not in the
repository; only the kept changes are.

A single ``make signoff`` from a clean checkout was not run: the four whole
runs were made one at a time from clones at the commits named above. A CI
trial on a clean clone of ``2042315`` passed 24 of 24 steps in 67 minutes
and rebuilt ``slice_route_7``, ``top_route_18`` and ``slice_b_eco_3`` byte
for byte (their routed DEFs and the top's GDS by md5). A second trial, by
``.ci/run`` itself on a clean clone of ``337f6ee``, passed 24 of 24 steps in
50 minutes.
