.. ------------------------------------------------------------
.. specification.rst
.. Fingerprint index block specification and plan
.. ------------------------------------------------------------

=====================================
Fingerprint Index Block Specification
=====================================

1. Design
=========

The fingerprint index is the deduplication cache of an all-flash array
controller. Object data enters on a 64-bit AXI4-Stream at 8 bytes a cycle. A
chunker cuts it into chunks of 256 bytes to 8 KB by a 32-bit gear rolling hash,
a fingerprinter computes two 64-bit CRCs of each chunk, and a resolver looks the
fingerprint up in a cuckoo table of 32,768 entries held in 128 SRAM macros of
256 x 64 bits. A fingerprint that is found is reported as a duplicate
candidate, which software confirms by byte compare. One that is not found is
inserted and reported as new. Results leave on a 96-bit valid/ready stream.
Software keeps the full index in DRAM, so an entry that the table cannot hold
is handed to software as an eviction record.

The block is built in ASAP7 at 1.2 GHz (833 ps) and has two levels.
``fpi_slice`` is a hardened partition placed eight times. ``fpi_top`` holds the
stream pipeline, the crossbar, the APB registers and the eight slices. What is
seen at the ports and registers is given in the Fingerprint Index Interface
Specification, which is part of this specification.

The RTL is frozen since the first full pass, which routed both levels to GDS
and ran the whole sign-off on each. The slice and die outlines of section 8
are derived from that routed slice. A later change to the RTL needs a reason
from a report, a review or a failing test, and is recorded with it.

Changes since the freeze, each with the report that called for it:

===========================  ==================================================
Unit                         Change and reason
===========================  ==================================================
``fpi_slice_egress``         ``kick_ready`` reaches only the kick register and
                             the queue's read side, never its writes: the
                             routed slice's timing put the kick queue's write
                             enables behind the late ``kick_ready`` input.
``fpi_resolver``             A two-entry result queue replaces the output and
                             skid registers, so ``m_axis_tready`` moves a read
                             pointer and two valid bits, not 192 data enables:
                             it was the routed top's worst path (-129.6 ps at
                             SS). Capacity, order and latency are unchanged.
``fpi_chunker``              While ``s_axis_tready`` is high the entry at the
                             write pointer is free, so it takes the port's
                             beat whether or not ``s_axis_tvalid`` is high;
                             only the pointer and count wait for the valid.
                             ``s_axis_tvalid`` enabled the 154 flops of the
                             input buffer, 148 of the routed top's 176 failing
                             ends at SS (-117.4 ps). Behaviour at the ports is
                             unchanged.
``fpi_crossbar``             The resolver's message is held in an input
                             register until granted, as a kick is, so
                             ``issue_ready`` comes from a flop; the issue port
                             takes a message every other cycle. The order in
                             which the nine inputs rank is registered for the
                             coming turn. The arbitration took 400 ps of the
                             routed top's path to the request registers
                             (-101.4 ps at SS), and the grant to the issue
                             port closed a loop through both units. The
                             issue rate stays above the need (two messages a
                             fingerprint against one fingerprint in 32
                             cycles); a message waits one cycle more.
``fpi_apb_regs``             The ``clk`` half of the register handshake is
                             reset by ``presetn`` alone, through a
                             synchronizer of its own on ``clk``, and the
                             response word is written only where the
                             acknowledge rises. A write that ``rst_n`` meets
                             before its handshake closes is kept and written
                             again when the sweep ends. Cleared by ``rst_n``,
                             the handshake lost writes that it had already
                             acknowledged and served a read a second time
                             while ``pclk`` took its response, against the
                             Interface Specification, section 9.2 (testbench
                             runs ``reset_access`` and ``mask_read``, design
                             review items DR-22 and DR-34).
``fpi_slice`` (synthesis)    Registers that share an enable are clock gated,
                             which the requirements ask for and the frozen
                             slice lacked. The routed slice's cells fell from
                             37,912 to about 29,600 (section 3).
``fpi_victim_select``        The chain of the message in the read stage
                             (``next_chain``) is an input, unused in A. The B
                             stepping chooses its way a cycle ahead from it,
                             because A's victim path from the pointer to the
                             response register had 0 to 15 ps to spare at SS
                             and B's chain compare in that path would have
                             missed by about 150 ps.
===========================  ==================================================

2. Units
========

The table below lists the RTL modules, one per file. The requirements
estimated about 35,000 cells a slice and about 34,000 cells of the top's own,
315,000 placed cells in all. The built split differs, and the planned size is
taken from the routed layouts (``slice_route_7`` and ``top_route_16``, fill,
taps and decoupling cells aside):

=====================  ========  ========  =========================================
Part                   Cells     Count     Reason for the difference
=====================  ========  ========  =========================================
Slice                  29,200    8         Clock gates replace about three cells a
                                           register behind an enable (37,900
                                           cells without them)
Top, logic             63,900    1         Repair sizes and rebuilds the stream
                                           pipeline's logic for the period
Top, registers         9,400     1         Link registers at both ends of every
                                           slice link and the resolver's window
Top, repeaters         14,300    1         Links of up to 0.65 mm to the far slices
Top, hold buffers      1,500     1         Link inputs of the slices take a 50 ps
                                           hold allowance
Top, clock and ports   1,100     1         Clock tree, port buffers, scan lockups
                                           and ties
In all                 323,700             Eight slices and the top's own cells
=====================  ========  ========  =========================================


======================  ========  ============================================
Module                  Level     Function
======================  ========  ============================================
``fpi_chunker``         top       Packet framing, gear hash over 8 byte lanes,
                                  chunk boundaries
``fpi_fingerprinter``   top       CRC-A and CRC-B with two states each, chunk
                                  ID ranges, records joined in stream order
``fpi_resolver``        top       16-entry in-flight window, probe and insert
                                  issue, chain slots, result ordering
``fpi_crossbar``        top       Registered 9 x 8 crossbar with dual
                                  forwarding
``fpi_apb_regs``        top       APB slave, configuration, status, counters
``fpi_slice_ingress``   slice     Request FIFO and dispatch to the banks
``fpi_bank``            slice     SRAM access, 4-way compare, write-back buffer
                                  with bypass, departure records
``fpi_victim_select``   slice     Way to evict on a full bucket
``fpi_slice_egress``    slice     Kick queue and response port
``fpi_sram_256x64``     both      Wrapper of the kit macro ``fakeram_256x64``
``fpi_clock_gate``      both      Wrapper of the ``ICGx1`` clock gate cell
``fpi_sync``            both      Two-flop synchronizer
``fpi_reset_sync``      both      Reset synchronizer, both edges
======================  ========  ============================================

The number of banks per slice is ``BANKS`` in ``fpi_pkg``, planned at 4 and
legal at 2 or 4, because the alternate bucket is formed by exclusive-OR and the
bucket count must be a power of two. With 2 banks the table holds 16,384
entries in 64 macros, the design falls to about 200,000 cells, and kick
bandwidth halves. The slice takes no parameter and reads its position from the
strap ``slice_id``.

3. Index organization
=====================

An entry is one SRAM word with a valid bit, a hash-select bit, a 28-bit chunk
ID and a 34-bit tag. A bucket is one row across the four macros of a bank, and
way *w* is macro *w*. With four banks there are 8,192 buckets and a bucket
number has 13 bits (slice, bank, row).

The primary bucket ``b1`` is taken from CRC-A and the tag from CRC-B. The
alternate bucket is ``b2 = b1 ^ H(tag)``, where ``H`` folds the tag to the
bucket width and forces its slice field nonzero, so the two buckets of a
fingerprint always lie in different slices. The hash-select bit of an entry is
its role in the bucket that holds it, and a way matches a lookup only when its
role equals the role of that bucket for the lookup. Two fingerprints with the
same tag and swapped buckets therefore never match each other. The primary
bucket of any stored entry follows from its location, tag and hash-select bit,
which is what an eviction record carries.

4. Operations and ordering
==========================

4.1 Lookups
-----------

Every chunk and every fingerprint record is one lookup, issued in stream
order. Records join the chunk stream at the fingerprinter's output, so a record
never overtakes the chunk ahead of it. The resolver compares each lookup with
the 16 lookups still in its window. On a match the lookup is answered from the
newest earlier one and never reaches a slice. Otherwise it takes two passes
through the crossbar.

1. Probe. One copy goes to the slice of ``b1`` and one to the slice of ``b2``
   in the same cycle. Each bank answers hit or miss, the chunk ID of a hit and
   the number of free ways.
2. Insert. On a miss in both buckets the resolver takes one of eight chain
   slots and sends the insert to the bucket with more free ways (``b1`` on a
   tie). The bank installs the entry in a free way or, when the bucket is
   full, in the way that ``fpi_victim_select`` names, and the old entry
   becomes the victim of a new chain.

A victim travels as a kick to its other bucket, which is always in another
slice, where it is installed or evicts the next victim. A chain makes at most
32 kicks. When the 32nd kick finds its bucket full, the kicked entry is
installed and the displaced entry goes to the resolver as an eviction record.
The resolver frees the chain slot when the chain ends, and for an eviction only
once its record has left on the results stream.

4.2 Ordering
------------

A probe sees every earlier insert of its fingerprint, whether the entry is in a
bucket, a write-back buffer or a chain, and no later one. Four mechanisms keep
this rule.

* The resolver issues in order, and a later lookup of a fingerprint in its
  window never reaches the slices.
* The resolver's messages pass the crossbar in order, each crossbar output keeps
  its order, and each slice dispatches its request FIFO in order. A message
  that follows another to the same bank and row by one cycle is held one cycle
  at dispatch, so that it reads after the earlier entry is in the write-back
  buffer, and every read bypasses the bank's pending write-backs. A write-back
  takes its macro ahead of the next read of that bank, which waits one cycle,
  so the buffer never holds more than two entries.
* A bank that evicts a victim keeps a departure record (tag, hash-select bit,
  row, chunk ID) for that chain, and a probe compares the records at the same
  stage as the ways, by the same rule. When the crossbar forwards a kick it
  sends a release to the source bank in the same cycle, and the release clears
  the record in pipeline order. A release carries no row, so the same-row hold
  cannot order it. It therefore clears its record at the compare stage, where
  a probe one cycle behind it no longer sees the record. The pipeline model
  found this case.
* A probe that passes the crossbar before a kick is forwarded reaches the
  source bank ahead of the release and finds the record or the bucket. One that
  passes after it reaches the destination after the kick and finds the entry,
  its write-back or a new record there.

An eviction record removes its entry from the table. The Fingerprint Index
Interface Specification, section 7.3, gives the outcome wherever requests meet.

4.3 Flow control
----------------

Nothing inside the index waits for space. Each slice request FIFO holds 20
messages: four operations, whose credits the resolver tracks, and one kick and
one release for each of the eight chains. A chain has at most one kick and one
release in any slice's FIFO, because a release to a slice is always forwarded
before the kick that brings the chain back to it. The kick queue of a slice
holds 8, and the resolver holds a result place for every lookup in its window
and an eviction place for every chain. The only backpressure points are
``s_axis_tready``, ``m_axis_tready``, the resolver's credits, the crossbar's
arbitration and the holds at bank dispatch.

5. Pipelines and budgets
========================

5.1 Kick step
-------------

A kick step takes at most 7 cycles from one slice's request register to the
next slice's request register, without contention.

=====  ========================  ===============================================
Cycle  Place                     Work
=====  ========================  ===============================================
0      Slice request register    Message arrives, FIFO bypassed when empty
1      Ingress                   Dispatch, SRAM address and enables
2      Bank                      SRAM read, bypass, 4-way and record compare,
                                 all four ways registered
3      Bank                      Victim select, write-back entry, departure
                                 record, kick message
4      Slice kick register       Kick leaves the slice
5      Crossbar input register   Long hop from the slice port
6      Crossbar output register  Arbitration, dual forwarding
7      Slice request register    Long hop to the destination slice
=====  ========================  ===============================================

5.2 Timing budgets
------------------

The macro's read data is valid for one cycle only, so cycle 2 registers all
four ways (256 flops a bank). Its path is the macro's clock-to-output, 218 ps
with the 10% derate, then the bypass multiplexer and a 34-bit compare, which
leaves about 240 ps of the 833 ps period.

Every slice link is registered at both ends, so each side keeps 683 ps of
the period and the top's repeated wire takes the rest. ``kick_ready`` is the
one exception. It comes from the crossbar's ``kick_held`` register through an
inverter, and inside the slice it enables the 93-bit kick register and the
kick queue's read side without a register at the port, because a register
there would add a cycle to every kick. Its input budget is therefore 500 ps,
which leaves the slice 308 ps after the 25 ps of uncertainty for a buffer
tree to about 100 enables and the register's setup. On the top's side a
register, an inverter and 0.65 mm of repeated wire take about 60 + 20 + 260 =
340 ps, within the 500 ps. Sign-off checks both sides.

The two long hops are the top's critical paths. With the crossbar in the
middle of the south band (section 8.2) the farthest slice port, slice 3's,
lies about 340 um east and 300 um north of it, or about 0.65 mm of wire. The
period less 25 ps of uncertainty, 120 ps of skew and about 80 ps of register
overhead leaves about 600 ps, and 5% derate brings it to about 575 ps.
Repeated wire on M6 and M7 costs about 40 ps per 100 um, so 0.65 mm needs
about 260 ps. The routed links take far longer than this estimate: on
``top_route_17`` the worst register end at SS was slice 0's kick link into
the crossbar, with 306 ps inside the slice to its pin and 620 ps of repeaters
and wire to the register, which met setup by 1.3 ps in the flow. Since
``top_route_18`` the top's registers are clocked later than the slices'
(section 8.2), and on ``top_route_20`` the worst flip-flop end keeps
+12.8 ps at SS in flat timing. If placement misses, registers move along
the links and the cycle count stays at 7.

The chunker's loop is one 32-bit add per byte position, since the gear values
of a beat are summed one stage ahead. Each CRC update is one 64-bit matrix of
about seven levels of exclusive-OR. A chunk's last beat is taken with its
trailing lanes zeroed, and a pipelined correction by fixed powers of x^-8
after the loop removes them.

5.3 Rate
--------

The index must take one fingerprint per 32 cycles at 90% occupancy (29,492 of
32,768 entries), which is the rate of 256-byte chunks at 8 bytes a cycle. The
resolver can issue a lookup every cycle, so the bound is the eight chain slots.
A chain of *k* kicks holds its slot for about 25 + 7\ *k* cycles, so the target
holds while the mean chain at 90% stays under about 33 kicks.

6. Clocks, resets and modes
===========================

The names below are used in the RTL, the constraints, the limits and the flow.

============  =====================  ==============================================
Name          Kind                   Value
============  =====================  ==============================================
``clk``       Main clock             833 ps in ``func``, 10 ns in ``shift``, pin at
                                     the south-west corner
``pclk``      APB clock              10 ns in both modes, asynchronous to ``clk``
``rst_n``     Main reset             Active low, synchronized to ``clk`` on both
                                     edges, then an init sweep of 256 cycles
``presetn``   APB reset              Active low, synchronized to ``pclk`` on both
                                     edges, resets the APB interface only
``func``      Mode                   ``scan_en`` = 0, ``test_mode`` = 0
``shift``     Mode                   ``test_mode`` = 1, ``scan_en`` timed as an
                                     input
============  =====================  ==============================================

Uncertainty is 25 ps for setup and 8 ps for hold. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF, with 5% OCV and 10% on the SRAMs, whose
view is typical only. Clock insertion is at most 650 ps from the ``clk`` pin to
any sink, and skew at most 120 ps over the die and 60 ps within a slice, with
SRAM clock pins counted as sinks. The insertion is shared as at most 420 ps
from the pin to every slice clock pin, on SLVT clock buffers, and at most 230 ps
inside a slice. The split was first 400 and 220 ps. The clock-gated slice
measures 221.8 to 222.3 ps from its pin to its sinks at SS (``slice_route_7``
in ``top_route_20``), one gate level more than before, so the slice's share
is 230 ps and the pins keep the remaining 420 ps. The slice pins measure 405.7
to 423.5 ps, one of them over its share, and the latest sink 645.5 ps, 4.5 ps
inside the 650 ps. The
four macro clocks of a bank pass one clock gate, enabled
for a read, a write-back or the init sweep, because the macro's view charges
every clock edge.

Inside the slice, registers that share an enable are clock gated by synthesis
(922 ``ICGx1`` gates for 5,385 register bits in ``slice_route_7``), and each
gate's test enable is ``scan_en``, so that shift clocks every flop. The victim
select keeps its hold multiplexers, so that the B stepping's registers join an
existing clock leaf. The top's registers are not gated. Synthesis refuses to
gate behind the resets while they are bounded as asynchronous inputs, and with
the resets timed it gave 1,293 gates, whose branches the tree builder does not
balance below the top's clock trunk: the top's mean register arrival rose from
582 ps to 746 ps at SS and its placement from -65.7 ps to -153.7 ps.

A reset of one domain affects only that domain. The configuration that the
index uses is held in the ``clk`` domain, so ``rst_n`` returns it to its
defaults and ``presetn`` leaves it alone. Each reset is synchronized to its own
clock on assertion as well as release, so ``s_axis_tready``, ``m_axis_tvalid``
and ``apb_pready`` change only after a clock edge and never inside the adjacent
logic's setup window. The synchronized main reset is registered once more in
the top for each slice, again at the slice input and again in each bank, and
the init sweep starts after the last stage. The minimum lengths (8 ``clk``
cycles for ``rst_n``, 4 ``pclk`` cycles for ``presetn``) cover the synchronizer
and every stage. The register handshake between the clocks is four-phase and
belongs to the APB interface: its ``clk`` half is reset by ``presetn``,
synchronized to ``clk``, so ``rst_n`` never reopens a request that has been
answered. Once served, a request completes on the ``clk`` side's response,
which ``rst_n`` leaves alone. The request is held up to the edge that
completes the APB transfer, so a ``rst_n`` that meets the access finds the
handshake still open, and an access that follows another at once has one wait
state more. A write that ``rst_n`` meets before its acknowledge has fallen is
kept in the ``clk`` half, with the ``ID_BASE`` of an ``ID_COUNT`` write, and
written again at the first edge after the sweep. Requests served before then
complete with ``apb_pslverr``.

Every flop is a scan flop with a synchronous reset, except the reset
synchronizers, which ``test_mode`` bypasses and which are on no chain. The
slice has two chains and the top 17 chain ports. Top chain *k* (0 to 15) runs
through chain *k* mod 2 of slice *k*/2 and then a top segment, with a lockup
latch where it leaves the slice. Chain 16 holds the ``pclk`` flops, so no chain
changes clock.

7. Ports
========

The ports are listed in the Fingerprint Index Interface Specification. Their
edges and budgets are given below.

=================  ==========================  ==============  ==================
Interface          Prefix                      Edge            Budget
=================  ==========================  ==============  ==================
Stream in          ``s_axis_``                 West            In 375 ps, out
                                                               330 ps
Results            ``m_axis_``                 West            Out 330 ps, in
                                                               375 ps
APB                ``apb_``                    South           4 ns on ``pclk``
Clocks, resets     ``clk``, ``rst_n``,         South-west      Resets
                   ``pclk``, ``presetn``       corner, south   asynchronous
Test               ``scan_``, ``test_mode``    South           4 ns in ``shift``
=================  ==========================  ==============  ==================

The stream budgets count from the mean clock arrival at the port registers,
because the adjacent DMA is on the same balanced clock. The slice's request,
kick and response ports lie on its north edge and its clock pin in the middle
of its south edge.

8. Floorplan and power
======================

8.1 Slice
---------

The slice is arranged from its macro pin rows. A ``fakeram_256x64`` is 16.72 x
42.0 um with all 139 signal pins on one vertical edge on M4, so every macro
faces a bank channel with that edge and is placed R0 (pins west) or MY (pins
east). Six macro columns form three facing pairs around channels A, B and C,
in three tiers of 42 um. Banks 0, 1 and 2 are 2 x 2 tiles in tiers 0 and 1
around channels A, B and C. Bank 3 fills tier 2 of columns 0 to 3, with ways 0
and 1 on channel A and ways 2 and 3 on channel B. The slice control fills tier
2 above channel C, next to the port edge. Back-to-back macros abut, and macros
are flush with the core edge, so that no row narrower than 14 um is left.
Stacked tiers stand six M4 tracks (0.288 um) apart, since a macro's pin next
to its tier edge could not be reached cleanly beside an abutting macro. The
gaps are blocked to placement.

The outline follows from the channel width *c*. The core is 6 x 16.72 + 3\ *c*
um wide and 3 x 42 + 2 x 0.288 um high, rounded up to whole rows, and the
macros cover 16 x 702.2 = 11,236 um2. The first routed slice, at *c* = 19 um,
came out at 64.8% utilization (standard cells and taps over the core less the
macros), so the channels are 20 um. The slice is then 160.33 x 126.63 um, and
the routed slice held 61.4% (run ``slice_route_3`` in ``runs/``), below the
62% aimed at. With clock gating it holds 56.1% (``slice_route_7``). The
outline stays frozen. The global route's overflow after placement (111
tracks, ``slice_place_7``) lies on M6 over the back-to-back SRAM columns,
not in the channels, since the macros block M1 to M4 for wires between
channels A and B. Narrower channels alone raised it after the clock tree,
and only a routing corridor across the SRAM columns under bank 3 brought the
slice near 62% with less overflow (run record of the seventh pass, section
4). That corridor changes the outline and the top's positions, and it is not
taken in.

The link, strap and test pins stand on the north edge on M3 and M5, above
the slice control and bank 3's last column, and clear of the M5 straps. The
clock pin is in the middle of the south edge. Each bank's victim logic is
kept in one cluster, with free sites beside it for the B stepping.

8.2 Top
-------

The slices stand in two rows of four with 12 um channels between them,
``u_slice_0`` to ``u_slice_3`` in the north row and ``u_slice_4`` to
``u_slice_7`` in the south row, each from west to east. The north row is
placed R0 and the south row MX, so every data port faces the die's outer
edge and every clock pin faces the central channel. A band along the
north and south edges carries the links and their repeaters. The west column
holds the clock trunk and the buffers of the stream, result and APB pins.

At the west end of a band the links of four slices run side by side, 1,120
wires on the horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch). Keeping
them within half of the tracks needs a band of 1,120 / (0.5 x (1/0.048 +
1/0.064)) = 61.4 um, so each band is at least 62 um. The same rule for the
1,120 wires that were to descend the west column on M5 and M7 gave it at
least 62 um, and the column keeps that width in the frozen outline. With the
160.33 x 126.63 um slice the die is 2 x 126.63 + 12 + 2 x 62 = 389.3 um high, which rounds to 392 um, and a 2:1 outline is 784 x 392 um. The
slices then take 4 x 160.33 + 3 x 12 = 677.3 um of the width, the west column
is 106.7 um wide, and each band is 63.3 um.

The top's own logic is placed without regions. The crossbar and the resolver
are the link stages of the top, and they stand where the links of the eight
slices meet, in the middle of the south band. The chunker, the fingerprinter
and the APB registers stand between them and the west column.

The kick step of 7 cycles has two long hops, from the slice's kick register
to the crossbar's input register and from the crossbar's output register to
the next slice's request register. Each hop carries one link and nothing else,
so the crossbar's input and output registers stand with its arbitration.
With the input registers at the slices, the request and grant loop would
carry two links, about 1.3 mm. With the output registers there, the cycle
would carry the arbitration (about 400 ps) and one link (about 260 ps),
against about 575 ps. The resolver's response registers likewise stand with
the resolver.

The link lengths follow from where these registers stand. The slices' link
pins lie on their outer edges between x = 198 and 783 um. The lengths below
are Manhattan distances from the registers to the farthest pin of their link.

=====================================  ===============  =====================
Link registers                         Longest link     Link
=====================================  ===============  =====================
West column, from y = 203 to 239 um    about 830 um     Crossbar to slice 7
Middle of the south band               about 650 um     Slice 3 to resolver
=====================================  ===============  =====================

Held in the west column by placement regions, the units took longer links
and failed more setup at the placement stage's global route than in the
placer's own arrangement. The link stages are the crossbar and the
resolver's response registers. The figures are from the west column trials
of the sixth pass's run record, against the placement of ``top_route_16``.

=====================================  ==========  ============  ===========
Units held in the west column          WNS (ps)    TNS (ps)      Tracks over
=====================================  ==========  ============  ===========
None (``top_route_16``)                -0.0        0.0           773
All five                               -1,272.2    -313,321.9    21,411
All but the link stages                -218.8      -16,967.3     18,345
Chunker, fingerprinter, APB            -142.7      -20,094.9     6,162
Chunker and APB                        -23.1       -146.8        323
=====================================  ==========  ============  ===========

With the chunker and the APB registers held in the column, the top routed to
-1.4 ps at SS against 0.0 ps without regions, and its overflow after the
clock tree rose from 189 to 872 tracks. The top's logic therefore keeps no
regions.

The links reached the south band by two routes on ``top_route_18``. The kick
links of slices 1 to 3 descend over the north row on M7, run west along the
central channel, where most of their repeaters stand, and cross the south
row on M7 between x = 390 and 580 um (274 to 621 um routed). Slice 0's links
run west along the north band, down the west column on M7 and M5, and east
along the south band (618 to 973 um, 1.44 times their Manhattan length at
the median). Nothing holds the link stages to the middle of the band. On
``top_route_20``, 46 of the crossbar's 1,702 cells and 275 of the 728
response registers stand west of it, up to 115 um, and slice 0's kick links
route up to 1,029 um (``make check-units``, design review DR-27). Every
link meets setup in sign-off.

The top's clock trunk runs from the south-west pin up the west column to the
central channel. The tree starts at the trunk's head, and its branches run east
along the central channel to each slice's clock pin and out to the top's own
registers, balanced to the slices' internal insertion as their timing views
give it. A trunk that ran on east to the middle of the die made the tree's
upper levels come back west and put the slice pins about 250 ps later. Once
the tree is built, each slice pin is brought, where its branch allows, within 10 ps
of the top's mean register arrival less the slice's insertion: a late branch loses buffers from
the chain that serves its pin alone, and an early pin gets buffers in front of
it. A register of the top's own that arrives more than 10 ps after their mean
likewise loses buffers from a chain that serves it alone.

The east slices (``u_slice_3`` and ``u_slice_7``) have their clock pins about
700 um from the trunk's head, and the tree reached them about 100 ps after the
other six. They are taken off the built tree and fed by a leg of their own,
``BUFx16f`` buffers every 100 um along the central channel, tapped ahead of the
trunk's last buffer. The leg cannot bring them earlier than about 340 ps at SS.
Where the tree's slice target is earlier than the leg, the tree's root waits
behind buffers in front of the trunk's last buffer; where it is later, the leg
waits behind buffers in front of its head. On ``top_route_20`` the tree came
out late (a slice target of 461.0 ps at placement), the leg waits behind
three buffers, and the die skew is 90.2 ps at SS against 120 ps.

8.3 Power and layers
--------------------

Slices route on M1 to M6 and the top on M1 to M7, so the top crosses a slice
only on M7. The slice grid has M1 and M2 rails, M5 straps over everything,
which join the macros' M4 supply stripes, and M6 straps that are its supply
pins. The top adds M7 straps over the whole die, which are its supply pins.
Static IR drop is 3% per rail in total, shared as 2.0% in the slice and 1.0%
in the top, with 1.5 mW per macro. SLVT cells are at most 32% of the cells at
each level.

9. Verification
===============

The ordering protocol and the bank pipeline are model-checked in Murphi
(`Protocol and Pipeline Models`_ in the models document). A reference model in
``model/`` writes the testbench's vectors. The self-checking top-level
testbench is written from the interface specification by a different author
from the RTL. It keeps a scoreboard of the entries that the index holds, checks
every result against it, and checks ordering with the one- and two-address
tests of *Verification of Coherence Protocols against Shared Memory Consistency
Models using Test Model-Checking* (Gopalakrishnan, University of Utah), by
equality compares alone. The workload run fills the table to 90% with
fingerprint records, measures the rate with records offered back to back and
then streams 256-byte chunks as the power window.

The project's simulations use a macro model that overwrites on a write, where
the kit's model ORs. The project's own scripts cover a scan shift through every
chain, a four-state simulation in which no control output is unknown after
reset, flat timing of the top with all eight slices, and the targets that the
sign-off command does not measure (utilization, insertion, skew, SLVT share,
channel widths, pin sides, macro orientation, routing layers).

.. _Protocol and Pipeline Models: models.rst

10. B stepping
==============

In the A stepping a bank evicts the way that a rotating pointer names. In the B
stepping it skips the way that it filled on the same chain's previous visit,
which costs about 45 gates and seven flops a bank (the record's chain ID and
way, and the way for the next eviction, chosen a cycle ahead so that the
victim's read starts from a register as in A). B is a
script on the routed A slice, with the RTL change as a patch in ``eco/`` on
``fpi_victim_select.sv``, and it is proved equivalent to the patched RTL. The
clock tree, macros, pins and top stay frozen, and at most 300 cells a slice are
added or moved. Each bank's victim logic therefore sits in one cluster with
free sites beside it, its clock leaf keeps room for five more sinks, and its
flops lie together on one scan chain. Both steppings are signed off at both
levels as variants of the same configurations (``-D stepping=a`` or ``b``).

10.1 Victim rule
----------------

Each bank keeps its victim pointer and, in B, one record of a chain ID and a
way. The rule below decides which way of a full bucket is evicted.

=====================  ================================  ==================================
Event                  A stepping                        B stepping
=====================  ================================  ==================================
``rst_n``              Pointer at way 0                  Pointer at way 0, record holds
                                                         chain 0 and way 0
Eviction by chain c    Way at the pointer                Way after the pointer if c is the
                                                         record's chain and the pointer
                                                         names the record's way, else the
                                                         way at the pointer
After the eviction     Pointer to the way after the      Pointer to the way after the
                       evicted one                       evicted one
Record update          None                              Record takes c and the evicted way
                                                         if c is the record's chain or the
                                                         evicted way is the record's way
=====================  ================================  ==================================

The record protects the entry that its chain placed last in the bank until
that chain comes back or another chain evicts that entry. The cases that the
rule leaves open are decided as follows.

* A chain's first visit to a bank evicts as in A. The chain takes the record
  only if it evicts the recorded way.
* The record is not cleared when its chain ends. A later chain with the same
  ID skips the recorded way once, if the pointer names it.
* After ``rst_n`` chain 0's first eviction in a bank takes way 1 where A
  takes way 0, because the record starts at chain 0 and way 0.
* When two chains alternate on one bank, only the record's chain is
  protected. The other takes the record when it evicts the recorded way.

A chain that evicts way p of a bank, followed by three evictions of other
chains in that bank, finds the pointer at way p again. A then evicts the
entry that the chain placed there, and B evicts way p + 1. The entry that
travels on as the next kick differs, and so does the entry that a 32nd kick
displaces into an eviction record. Results, duplicate detection and the
order of records are otherwise the same in both steppings.
