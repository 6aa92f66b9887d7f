.. ------------------------------------------------------------
.. integration.rst
.. Integration notes of the index for chip assembly
.. ------------------------------------------------------------

===================================
Fingerprint Index Integration Notes
===================================

1. Design
=========

The fingerprint index is the deduplication cache of an all-flash array
controller. It takes object data on a 64-bit AXI4-Stream, cuts it into chunks,
fingerprints each chunk, looks the fingerprint up in a cuckoo table of 32,768
entries and returns one 96-bit result per chunk on a valid/ready stream.
Software programs it over APB. The block is one hard macro in ASAP7 of
784 x 392 um, on a 1.2 GHz main clock (``clk``) and a 100 MHz APB clock
(``pclk``). ``fpi_top`` holds the stream pipeline, the crossbar, the APB
registers and eight copies of the hardened ``fpi_slice``, each with 16 SRAM
macros (``fakeram_256x64``). Its ports and behaviour are given in the
Fingerprint Index Interface Specification and its plan in the Fingerprint
Index Block Specification. The A and B steppings share the outline, the pins
and the top's layout.

2. Outline and pins
===================

The die is 784 x 392 um with its origin at the south-west corner. The slices
stand in two rows of four at x = 106.848, 279.072, 451.296 and 623.520 um. The
north row (``u_slice_0`` to ``u_slice_3``) is placed R0 at y = 201.888 um and
the south row (``u_slice_4`` to ``u_slice_7``) MX at y = 63.264 um. The top
routes on M1 to M7 and leaves M8 and above free over the whole die. The north
and east edges carry no pins.

The pins of ``fpi_top`` are listed below by edge and layer, from the routed
DEF of ``top_route_20``. Positions are pin centres along the edge. The stream
and result pins are interleaved on the west edge.

=====  =====  ===============================================  =====  ===============================
Edge   Layer  Pins                                             Count  Position (um)
=====  =====  ===============================================  =====  ===============================
West   M4     ``s_axis_*``                                     77     y = 2.0 to 57.1
West   M4     ``m_axis_*``                                     98     y = 11.3 to 47.3
South  M5     ``clk``                                          1      x = 1.98
South  M5     ``scan_in[16]``                                  1      x = 10.1
South  M5     ``test_mode``, ``rst_n``, ``presetn``, ``pclk``  4      x = 94.5 to 94.8
South  M5     ``apb_*``                                        81     x = 94.9 to 104.8
South  M5     ``scan_en``                                      1      x = 251.1
South  M5     ``scan_in[0]`` to ``scan_in[15]``                16     Four at each of x = 259.7,
                                                                      432.3, 604.5 and 776.7
South  M5     ``scan_out[0]`` to ``scan_out[16]``              17     x = 383.7 to 391.1
Area   M7     ``VDD``, ``VSS``                                 290    Straps (section 4)
=====  =====  ===============================================  =====  ===============================

The slice abstract (``fpi_slice.lef``) is 160.326 x 126.63 um and obstructs
M1 to M6 over its whole area, and the top crosses a slice only on M7. Its pins
are listed below.

=====  ======  ======================================================  =====  ==================
Edge   Layer   Pins                                                    Count  Position (um)
=====  ======  ======================================================  =====  ==================
North  M3, M5  ``kick_*``, ``rsp_*``, ``req_*``, ``rst_n``,            290    x = 91.2 to 159.3
               ``slice_id``, ``scan_*``, ``test_mode``
South  M5      ``clk``                                                 1      x = 80.17
Area   M6      ``VDD``, ``VSS``                                        48     Straps (section 4)
=====  ======  ======================================================  =====  ==================

3. Clocks
=========

3.1 Clock pin and tree
----------------------

``clk`` enters on M5 at the south edge, 2 um from the south-west corner and
next to the chip's clock generator. ``pclk`` enters at x = 94.76 um and clocks
only the APB side of the registers. The constraints assume a ``BUFx4`` driver
at both clock pins. The ``clk`` tree starts with a trunk of buffers every
100 um up the west column to the central channel between the slice rows.
Branches run east along that channel to the clock pins of six slices and to
the top's own registers. The east slices (``u_slice_3`` and ``u_slice_7``) are
fed by a leg of their own, eight ``BUFx16f`` buffers every 100 um along the
channel, which taps the trunk ahead of its last buffer. Buffers in front of
the leg's head (three on ``top_route_20``), or between that tap and the
trunk's last buffer, hold back whichever arrives first, so that all slice
pins arrive together. Inside a slice the tree feeds the
register leaves and one clock gate per bank for its four macros.

The table gives late arrivals from the ``clk`` pin, measured by
``make check-clock-tree`` on ``top_route_20`` with ``slice_route_7`` in
function, flat, on the extracted wires of both levels.

===================================  =======  ================  ================  ================
Figure                               Limit    SS (ps)           TT (ps)           FF (ps)
===================================  =======  ================  ================  ================
Insertion to any sink                650 ps   645.5             512.6             448.7
Slice clock pins                     420 ps   405.7 to 423.5    318.0 to 338.1    270.3 to 298.6
Slice pin to its sinks               230 ps   221.8 to 222.3    174.4 to 174.6    150.0 to 150.1
Top's own registers                           596.8 to 639.1    466.0 to 509.7    395.1 to 442.0
Skew in a slice, with SRAM pins      60 ps    72.3              56.6              48.6
Skew over the die                    120 ps   90.2              76.7              77.1
===================================  =======  ================  ================  ================

At SS the SRAM clock pins of a slice arrive about 44 ps before its registers,
which the skew in a slice shows (section 10). The pins of the east slices
arrive at 410.3 and 410.4 ps at SS, within the spread of the others, and
``u_slice_6``'s pin is 3.5 ps over the 420 ps split (section 10).

3.2 Latency for the neighbours
------------------------------

The port budgets count from the mean clock arrival at the top's registers,
not from the ``clk`` pin, because the adjacent DMA is clocked from the same
balanced tree. Every input and output delay in the hand-off SDC therefore
names as reference the clock pin of one top register whose arrival is near
that mean, on ``clk`` or on ``pclk``. Sign-off holds every port register within
41.65 ps (5% of the period) of the mean.

An integrator must clock the DMA registers that launch and capture the stream
and result ports at that mean arrival. The DMA then has 375 ps from its clock
edge to the index's input pins and 330 ps from the index's output pins to its
own setup. The minimum delays are 0, and the DMA's shortest paths must cover
its own hold time. Any offset between the DMA's clock and the mean comes out
of these budgets, for setup and hold alike, since the block's own checks
already take the 25 ps setup and 8 ps hold uncertainty. The APB master follows
the same rule on ``pclk`` with 4 ns each way.

The mean is sign-off's mean clock arrival at the top's port registers in
its timing of each corner. The table gives it for ``top_route_20``.

==========  ==========  ==========  ==========
Clock       SS (ps)     TT (ps)     FF (ps)
==========  ==========  ==========  ==========
``clk``     584.8       463.4       399.5
``pclk``    71.7        55.3        46.9
==========  ==========  ==========  ==========

4. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, with no power switch. The
supply pins of the top are its M7 straps, 145 of each net, 0.288 um wide and
the full die height, in pairs every 5.4 um (``VSS`` at x = 1.0 um, ``VDD``
0.384 um east of it, up to x = 778.984 um). The chip's grid lands on them from
M8. The DEF also lists the west ends of the M1 and M2 rails as pin shapes,
which need no connection. The M7 straps feed the rails through stacked vias
and join the supply pins of each slice, 24 M6 straps of each net, 0.288 um
wide, every 5.4 um across the slice.

Static IR drop is limited to 3% per rail, split between the levels because
their drops add. The table gives each share and the last measured figure,
from sign-off's static analysis with 1.5 mW per SRAM macro and ideal supplies
at the pins of the level.

========  ======  =============================  ===============
Level     Limit   Measured                       Layout
========  ======  =============================  ===============
Slice, A  2.0%    0.81% on VDD, 0.75% on VSS     slice_route_7
Slice, B  2.0%    0.81% on VDD, 0.75% on VSS     slice_b_eco_5
Top       1.0%    0.41% on VDD, 0.38% on VSS     top_route_20
Both      3.0%    1.22%
========  ======  =============================  ===============

The 3% is counted from the top's M7 straps. Drop in the chip's own
grid above M7 is outside this budget and must be added by the integrator.

Sign-off's power analysis of the workload at TT gives 36.8 mW for a slice in A
and 37.0 mW in B. The top's run of A gives 323.3 mW.

5. Resets
=========

Both resets are asynchronous, active low, and enter on M5 at the south edge.
Each is synchronized to its own clock on assertion as well as release, and
every output changes only after an edge of its own clock. The constraints
bound each reset from its pin by 833 ps in function and 6 ns in shift, and ask
for no timing relation outside the block. Both clocks must run during either
reset. The minimum lengths are those of the Fingerprint Index Interface
Specification, section 9.2.

===========  ==================  ==============================================
Reset        Minimum length      Effect of this reset alone
===========  ==================  ==============================================
``rst_n``    8 ``clk`` cycles    The whole ``clk`` domain. An init sweep of
                                 256 cycles follows the release, and
                                 ``STATUS`` bit 0 rises when it ends. A
                                 register write that it meets is written
                                 again after the sweep.
``presetn``  4 ``pclk`` cycles   The APB interface only. The index keeps
                                 running and keeps its configuration.
===========  ==================  ==============================================

The logic behind each reset sees it from the third rising edge after the
input falls. ``s_axis_tready`` and ``m_axis_tvalid`` fall just after the
second ``clk`` edge after ``rst_n`` falls and stay low until the init sweep
ends. In shift, ``test_mode`` bypasses both synchronizers and the tester must
hold both resets inactive while the chains shift.

6. Modes and constraints
========================

The block has two modes. The table gives the strap values, the clock periods
and the hand-off SDC of the top that times each mode. The slice's SDCs are
named alike (``fpi_slice_func.sdc`` and ``fpi_slice_shift.sdc``).

=====  =============  ====================  =======  ========  ======================
Mode   ``test_mode``  ``scan_en``           ``clk``  ``pclk``  SDC
=====  =============  ====================  =======  ========  ======================
func   0              0                     833 ps   10 ns     ``fpi_top_func.sdc``
shift  1              Timed as an input     10 ns    10 ns     ``fpi_top_shift.sdc``
=====  =============  ====================  =======  ========  ======================

The port budgets of the top in each mode are given below. Every input is
assumed driven by a ``BUFx2`` and every output loaded with 10 fF.

==========================  ======================  ==========================
Ports                       func                    shift
==========================  ======================  ==========================
``s_axis_*``, ``m_axis_*``  In 375 ps, out 330 ps   In 375 ps, out 330 ps
``apb_*``                   4 ns on ``pclk``        4 ns on ``pclk``
``scan_*``                  100 ps, static          4 ns, chain 16 on ``pclk``
==========================  ======================  ==========================

The SDCs carry 5% derates on cells and wires, the slice's also 10% on the
SRAMs, and 25 ps setup and 8 ps hold uncertainty. Setup is signed off at SS,
and hold at SS and FF. The shift SDC covers shifting and a capture at
100 MHz. No at-speed capture is constrained.

``make flat-timing`` times ``top_route_20`` flat with eight ``slice_route_7``
netlists, on the extracted wires of both levels and with the top's hand-off
SDCs. It meets setup and hold at every corner in both modes, with the worst
slacks below. At SS and TT the scan lockup latches borrow time and hold the
setup slack at 0.0 ps, so the worst setup slack at flip-flops is given as
well. The B top has not been timed flat.

======  ============  ===============  ==========  ============  ==========
Corner  Setup, func   Setup at flops,  Hold, func  Setup, shift  Hold,
        (ps)          func (ps)        (ps)        (ps)          shift (ps)
======  ============  ===============  ==========  ============  ==========
SS      0.0           12.8             18.6        1,828.5       18.6
TT      0.0           144.9            15.0        1,882.0       15.0
FF      0.0           204.1            8.7         1,912.1       8.7
======  ============  ===============  ==========  ============  ==========

7. Scan chains
==============

Every flop is a scan flop except the reset synchronizers. The top has 17
chains. Chain *k* (0 to 15) enters at ``scan_in[k]``, runs through chain
*k* mod 2 of slice *k*/2, passes a lockup latch into a segment of the top's
own flops and leaves at ``scan_out[k]``. Chain 16 holds the 77 flops on
``pclk`` and no chain changes clock. The lengths below were traced on the
routed netlists: A's on ``top_route_20`` with ``slice_route_7``, B's on
``top_route_20`` with ``slice_b_eco_5`` inside.

==================================  ============  ============
Chain                               A stepping    B stepping
==================================  ============  ============
Top chains 0, 2, 4, 8, 10, 14       4,386 flops   4,393 flops
Top chains 6, 12                    4,387 flops   4,394 flops
Top chains 1, 5, 7, 11, 13          4,386 flops   4,407 flops
Top chains 3, 9, 15                 4,387 flops   4,408 flops
Top chain 16                        77 flops      77 flops
Slice chain 0                       3,799 flops   3,806 flops
Slice chain 1                       3,799 flops   3,820 flops
==================================  ============  ============

The longest chain takes 4,387 shift cycles in A and 4,408 in B. Patterns do
not carry over between the steppings, because every chain through a slice is
7 or 21 flops longer in B and changes between inverting and non-inverting.
``make scan-shift-fpi_top`` shifts every chain of the routed top, and
``make scan-shift-fpi_top_b`` every chain of the B top.

8. Hand-off files
=================

``make handoff`` builds whatever is out of date and fills one directory per
stepping and level, ``build/handoff/<stepping>/<level>/``, with
``<stepping>`` ``a`` or ``b`` and ``<level>`` ``fpi_slice`` or ``fpi_top``.
Each directory is cleared before it is filled, and the command lists the
files when it finishes. A directory holds the files below.

=============================================  ===============================================
File                                           Content
=============================================  ===============================================
``<level>.odb``                                Routed database
``<level>.def``                                Routed DEF with pins, cells, wiring and straps
``<level>.v``                                  Routed netlist with scan chains and clock tree
``<level>.gds``                                Layout with the kit's cells merged, and in the
                                               top also the slices'
``<level>_SS.spef``, ``_TT``, ``_FF``          Parasitics of the routed level
``<level>_func.sdc``, ``<level>_shift.sdc``    Constraints of each mode
``fpi_slice.lef``                              Slice abstract (slice only)
``fpi_slice_SS.lib``, ``_TT``, ``_FF``         Slice timing views (slice only)
=============================================  ===============================================

The SPEF files hold the routing stage's extraction of the DEF, made with
sign-off's extractor and rules. The kit has one set of RC rules, and the three
files of a level are the same extraction. The slice's Liberty views are timed
at each corner on the extracted wires. The layout tool writes the SDC files
from the routed database, reading each mode of the committed constraints.

The top has no abstract of its own. Its netlist instantiates ``fpi_slice``
without a body, and chip timing takes either the slice's Liberty views or its
netlist and SPEF. Each ``fakeram_256x64`` is an empty cell in the GDS, since
the kit gives the macro no layout, and chip assembly must supply it. The macro
has a typical timing view only, and figures on its paths are estimates.

9. A and B steppings
====================

Both steppings ship. In A a bank evicts the way that a rotating pointer names.
In B it skips the way that it filled on the same chain's previous visit
(Fingerprint Index Block Specification, section 10.1). Only the victim select
of each bank changes. At the ports this changes which entry moves on as a kick
and which entry an eviction record carries, and nothing else (Fingerprint
Index Interface Specification, section 7.1). ``VERSION`` reads the same in
both, and software cannot tell the steppings apart by register.

B is an ECO on the routed A slice (``slice_b_eco_5``). It added 281 cells, 28
of them flops (seven a bank), removed 65, resized or changed the threshold of
123 patch cells and moved one. The new flops sit on existing clock leaves and
scan chains. The outline, the pins and the clock tree of the slice are frozen,
and the top's layout is A's.

In the hand-off, the slice abstract is the same in both steppings. The slice's
database, DEF, netlist, GDS, SPEF and Liberty views differ, and its SDC files
hold the same constraints written from the B layout. Of the top's files only
the GDS differs, with the B slice merged in. The others are copies of the one
top layout.

10. Known misses
================

Both slices are signed off. The whole sign-off run passes on
``slice_route_7`` (28 checks, setup +2.9 ps at SS, hold +10.3 ps) and on
``slice_b_eco_5`` (29 checks, setup +2.6 ps, hold +7.0 ps). The top's whole
runs pass on ``top_route_20`` in both steppings (29 checks each, hold
+8.7 ps at FF in A and +8.7 ps in B), from one build of a clean checkout
(run record of the ninth pass). Three of the project's own checks miss on
the items below, so the design is not signed off in full. Each open miss
stands in ``signoff/pending`` with its figure and the layout it was read on.
The misses that matter for integration are summarized here.

The skew inside a slice, SRAM clock pins included, is 72.3 ps at SS against
60 ps and meets at TT and FF (section 3.1). The slice's tree is built with no
skew limit, so the short SRAM branches behind the bank gates clock the macros
ahead of the registers. A skew limit of 50 ps on the slice's tree, with a
wider slew margin on the scan enable's repair, met the target in a trial
(27.6 ps). That change rebuilds the slice under both steppings and is not in
the current layouts.

The skew over the die measures 90.2 ps at SS on ``top_route_20`` and meets
the 120 ps limit at every corner. ``u_slice_6``'s clock pin arrives at
423.5 ps at SS, 3.5 ps over the 420 ps share of the insertion, while every
sink stays within 645.5 ps of the 650 ps limit (section 3.1).

The B slice's ECO netlist is proved equal to the patched RTL in two steps.
Sign-off proves it equal to the patched RTL's synthesis, and the equivalence
checker proves that synthesis equal to the patched RTL. The checker's direct
comparison of the ECO netlist with the patched RTL ends without an answer.

One mutant of the top survives that no legal stimulus shows. It drops the
``presetn`` reset from the second stage of the ready synchronizer and differs
only on the first edge of the synchronized reset, while ``apb_pready`` is held
low. It stays hidden as long as ``presetn`` lasts the four ``pclk`` cycles of
section 5.

The top's own logic is left to the placer and does not stand in the west
column that the plan gives it. The crossbar and the resolver are placed in the
middle of the south band, where the links of the slices meet (Fingerprint
Index Block Specification, section 8.2). Held in the column by placement
regions, the units lengthened the links and failed setup. Nothing holds them
where they stand: on ``top_route_20`` 46 crossbar registers and 275
response registers stand west of the band's middle, and slice 0's kick
links route up to 1,029 um, against the 748 um that ``make check-units``
allows. Every link meets setup in sign-off.

The remaining misses concern the flow's own readings and the slice's fill.
The routing stage reads the slice's setup as -0.2 ps at SS where sign-off
reads +2.9 ps on the same layout (-0.1 ps against +2.6 ps on the B slice), and the top's placement stage estimates
-99.0 ps on ``top_place_20`` where its global route reads -1.0 ps. The slice
fills 56.1% of its frozen outline against the planned 60 to 64%, because
clock gating removed cells.
