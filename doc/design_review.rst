.. ------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their cover
.. ------------------------------------------------------------

=============
Design Review
=============

1. Findings
===========

The plan was reviewed by reviewers who were given only the requirements and
the plan. Each finding below has a failing case worked
through the plan, the fix that was made to it, and the test or run that covers
it. Findings DR-18 to DR-21 come from a second reading of the plan against the
requirements and changed the interface (chunk ID ranges, the first-beat flag
and resets synchronized on assertion) and the top floorplan (62 um bands).
Findings DR-22 to DR-25 and DR-34 came from the project's own runs after the
RTL freeze, and DR-26 to DR-33 from the review of the top's placement in
section 2.

The table gives the status of each cover at the commit that the README names.
A cover marked *planned* is added by the milestone named in it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - An insert and a kick reach a bucket with one free way one cycle apart.
       The second reads before the first has formed its entry, both take the
       way, and the first entry is lost without an eviction record. A probe one
       cycle behind a kick misses in the same way.
     - Serious
     - A message that follows another to the same bank and row by one cycle
       is held one cycle at dispatch.
     - Pipeline model (``make model``). Testbench run ``test=review``: insert
       then kick into one free way, kick then probe.
   * - DR-02
     - With ``H`` forced nonzero only as a whole, one tag in eight gives both
       buckets in one slice. The two probe copies, or a kick and its release,
       then need one link in one cycle, and a split lets a probe fall between
       kick and release.
     - Serious
     - The slice field of ``H`` is forced nonzero.
     - Message model. RTL assertion in the resolver on every issued probe.
       Testbench run ``test=review``: tags whose folded slice field is zero.
   * - DR-03
     - One bank receives a message every cycle, each reading all four macros,
       so write-backs never get a cycle and overflow the bypass.
     - Serious
     - A write-back takes its macro ahead of the next read, which waits one
       cycle, so the buffer holds at most two entries.
     - Pipeline model. Testbench run ``test=review``: one bank driven every
       cycle.
   * - DR-04
     - With results stalled, a chain slot ends at 32 kicks with its record
       waiting, the slot is reused, that chain also ends at 32 kicks, and its
       record has no place.
     - Serious
     - The chain slot of an eviction is freed only once its record has left
       on the results stream.
     - Testbench run ``test=chains``: results stalled for 600 cycles, two
       32-kick chains on one slot.
   * - DR-05
     - Each band brings 1,120 link wires down the west column. A 30 um column
       has fewer tracks than that before power.
     - Serious
     - The west column is at least 62 um wide, and 143 um on the 784 x 392 um
       outline.
     - The top's first global route, with its overflow and congestion map in
       ``runs/``.
   * - DR-06
     - The message model with two-way buckets and two fingerprints never fills
       both buckets, so no eviction, record or release occurs.
     - Moderate
     - One way a bucket, four fingerprints, two chains, kick bound 3.
     - ``make model-faults``: a false invariant that no eviction record ever
       happens is seen to fail.
   * - DR-07
     - A beat holds a mask match and ``tlast``, or the 8 KB limit and
       ``tlast``, so two chunks end in one beat.
     - Moderate
     - The beat is taken in two passes with ``s_axis_tready`` low one cycle,
       and each CRC keeps two states.
     - Testbench run ``test=stream``: a match in the ``tlast`` beat, the 8 KB
       limit then ``tlast`` in one beat.
   * - DR-08
     - A beat is taken at the edge where ``rst_n`` is asserted and then
       dropped.
     - Moderate
     - Superseded by DR-20: ``s_axis_tready`` falls at a clock edge after the
       synchronized assertion, and the interface specification says that a
       beat accepted before then is lost and its packet sent again.
     - Testbench run ``test=resets``: ``rst_n`` asserted with
       ``s_axis_tvalid`` high in every phase of a transfer.
   * - DR-09
     - Software sets the chunk mask, ``rst_n`` pulses alone, and chunking
       resumes on the default mask while the register reads the new one.
     - Moderate
     - The configuration is held in the ``clk`` domain and reached through the
       handshake, so ``rst_n`` resets both together.
     - Testbench run ``test=resets``: ``rst_n`` alone after a mask write,
       ``presetn`` alone in mid-traffic.
   * - DR-10
     - A data chunk with fingerprint F is followed at once by a record of F.
       If the record's path is shorter it inserts first.
     - Moderate
     - Records join at the fingerprinter's output, so stream order is lookup
       order.
     - Testbench run ``test=review``: a data packet followed by a record of
       the same fingerprint.
   * - DR-11
     - About 1 mm of clock wire to slice 3 on RVT buffers, a gate and two
       stages give about 655 ps of insertion.
     - Moderate
     - At most 400 ps to every slice clock pin on SLVT buffers and 220 ps
       inside a slice.
     - Planned: the insertion and skew script on each routed level and flat
       (first full pass).
   * - DR-12
     - The reset from the west column to slice 3's flops is about 856 ps at SS.
     - Moderate
     - The reset is registered once more in the top for each slice, at the
       slice input and again in each bank, and the sweep starts after the last
       stage.
     - Placed timing at SS (``runs/``). Testbench run ``test=resets`` at the
       minimum length.
   * - DR-13
     - F and F' share a tag with swapped roles. While F's departure record is
       pending, a probe of F' matches it on tag and row.
     - Minor
     - The record keeps the hash-select bit and is compared by role.
     - Pipeline model. Testbench run ``test=review``: swapped-role
       fingerprints with a record pending.
   * - DR-14
     - Chains that change clock through lockup latches are cut by the
       asynchronous clock groups in ``shift``.
     - Minor
     - No chain changes clock. The ``pclk`` flops form chain 16.
     - Planned: the scan shift simulation through all 17 chains (first full
       pass).
   * - DR-15
     - SRAM read data lasts one cycle, and the kit model ORs writes, so the
       init sweep leaves words unknown in a four-state run.
     - Minor
     - Cycle 2 registers all four ways. The project's simulations use a macro
       model that overwrites on a write.
     - Planned: the four-state simulation and gate-level simulation (first
       full pass).
   * - DR-16
     - 161 x 128 um leaves 9,372 um2 beside the macros, which needs 5,811 um2
       of cells for 62% against about 4,900 planned.
     - Minor
     - The slice is sized from trial synthesis and first placement before the
       outline is frozen.
     - The floorplan check on the placed slice (``runs/``), and on the routed
       slice in the first full pass.
   * - DR-17
     - The macro view charges every clock edge, about 3.4 mW a macro at
       1.2 GHz, against the 1.5 mW that the drop target takes.
     - Minor
     - Each bank's macro clocks pass one clock gate, enabled for an access, a
       write-back or the sweep.
     - Planned: sign-off power and drop on the workload (first full pass).
   * - DR-18
     - Chunk IDs generated inside the block wrap within minutes (2^28 chunks
       of 256 bytes pass in 7.2 s), so an ID is reused while its chunk is
       still stored, and a later copy reports the wrong candidate. A reset
       restarts generation at once.
     - Serious
     - Software supplies ranges of free IDs through ``ID_BASE`` and
       ``ID_COUNT``. A data chunk waits while no ID is left, which is the
       state after ``rst_n``.
     - Testbench run ``test=apb``: no ID after reset stalls data until a range
       is written, IDs follow the ranges and never repeat.
   * - DR-19
     - ``rst_n`` pulses after the first beat of a two-beat record. The source
       then sends the second beat, which the index takes as a first beat and
       pairs with the next record's first beat, inserting false entries up to
       ``tlast``.
     - Serious
     - ``s_axis_tuser[1]`` marks a packet's first beat. After ``rst_n`` the
       index discards beats up to the next first beat, and the interrupted
       packet is sent again.
     - Testbench run ``test=resets``: ``rst_n`` in mid-packet, the rest
       discarded and counted in ``CNT_DROPPED``.
   * - DR-20
     - The stream handshakes were gated by the asynchronously asserted reset,
       so ``s_axis_tready`` or ``m_axis_tvalid`` could fall inside the
       adjacent DMA's setup window and corrupt its pointers. Static timing
       does not see it and RTL simulation shows a clean change.
     - Serious
     - Each reset is synchronized to its clock on assertion as well as
       release, and the port gates and synchronous resets come from the
       registered signal. The synchronizer's two cycles are part of the
       minimum reset length.
     - Testbench run ``test=resets``: ``rst_n`` falling between clock edges,
       with a check that the handshake outputs change only after an edge.
   * - DR-21
     - At the west end of a 40 um band, 1,120 link wires need 77% of the M4
       and M6 tracks before power and repeaters, against the half-track rule
       used for the west column.
     - Serious
     - Bands of 62 um by the same rule. The outline becomes 784 x 392 um, and
       the clock trunk and long hops are derived again on it.
     - The top's first global route, with its overflow and congestion map in
       ``runs/``.
   * - DR-22
     - A ``CHUNK_MASK`` read whose access meets ``rst_n`` 47 to 56 ``clk``
       cycles after its setup phase completes without ``apb_pslverr`` and
       returns 0, which is neither the value from before the reset nor the
       default after it (interface specification, section 9.2). Found by a
       probe of the testbench, not by the design review.
     - Minor
     - The ``clk`` side's response word and error flag are no longer
       cleared by ``rst_n`` (specification, section 1).
     - The mask-read sweep at the end of the testbench run ``test=resets``
       (96 offsets, each read ends with an error, the value from before the
       reset or the default); it fails on the earlier RTL at offset 47.
   * - DR-23
     - The slice's timing views were written with no wire inside the slice,
       so the top was timed against a slice clock tree 55 to 70 ps shorter
       than the routed one. Flat timing missed hold by 38 ps at FF and setup
       by 77 ps at SS where sign-off on the views passed. Found by the flat
       timing script, not by the design review.
     - Serious
     - The view session reads the extraction back as SPEF and is timed by
       the library's tables alone.
     - Flat timing (``make flat-timing``) against sign-off of the top on the
       views, each run in ``runs/2026-12-25_fourth_pass.rst``.
   * - DR-24
     - B's rule chooses the way to evict with a chain compare in front of the
       victim multiplexer. On the routed A slice the pointer's path through
       that multiplexer to the response and kick registers kept -30 to
       +15 ps at SS in the flow's reading, so the compare would have missed
       by about 150 ps. Found by timing the routed A slice, not by the design
       review.
     - Serious
     - B chooses the way a cycle ahead from the next message's chain, which
       A passes to the victim select unused (specification, sections 1 and
       10).
     - The B slice's sign-off slack check, and the testbench's chain-return
       case on both steppings (``test=review``).
   * - DR-25
     - The flow's extraction read long straight links up to 34 ps faster
       than sign-off's, and its repair stopped short: the routed top failed
       setup at two slice-to-resolver links in sign-off while the flow read
       them met. Found by comparing the two extractions, not by the design
       review.
     - Serious
     - The routed reports and the slice's views take sign-off's extraction of
       the routed DEF, and the routing stage ends with a closing round on it.
     - ``scripts/compare_parasitics.py`` and the comparison in
       ``runs/2026-12-25_fifth_pass.rst``; the top's setup in sign-off.

2. Review of the top's placement
================================

The specification's section 8.2 was changed in the sixth pass: the top's
logic keeps no placement regions, and the link stages (crossbar and resolver)
stand in the middle of the south band where the slices' links meet, where
the plan had held the units in the west column. One reviewer, given only the
requirements, the specification and the change, worked concrete cases
through it. The reviewer found that the change contradicts no requirement
(the requirements fix the outline, the two rows, the clock pin at the
south-west corner and the pin edges, not where the units stand) and that
both long hops of the kick step fit in the period from the middle of the
band. The findings below are open unless the fix column says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - The north row's links must reach the south band. Straight across
       both rows and the central channel they run about 265 um over slices
       on M7 with repeaters only in the 12 um channel; down the west column
       they make slice 3's kick hop 1.3 to 1.4 mm (525 to 568 ps against
       575 ps). The specification does not say which.
     - Should fix
     - Section 8.2 names the routes as built. The routed top carries both. The kick links of slices 1 to 3 descend over the north
       row on M7, run west along the central channel, which holds 372 to 668
       of their 531 to 856 repeaters a slice, and cross the south row on M7
       between x = 390 and 580 um, over slices 5 and 6 and the channel
       between them (274 to 621 um routed). The links of slice 0 run west
       along the north band, down the west column on M7 and M5 and east
       along the south band (618 to 973 um, 1.44 times their Manhattan
       length at the median). No kick link comes near the 1.3 mm of the
       failing case. The worst kick ends in sign-off are slice 0's at
       +62.8 ps and slice 3's at +69.2 ps.
     - The routed DEF read link by link for slices 0 to 3 (length, layers,
       crossings, repeaters), and the kick paths timed at SS with the slices'
       netlists and sign-off's extraction of both levels. Slice 3's worst
       path (``kick_data[68]`` to ``u_crossbar.kick_msg[344]``) takes
       297.9 ps inside the slice from its clock pin, 508.8 ps in 15
       repeaters and 516 um of wire, and 54.5 ps in the crossbar's input
       multiplexer, and meets setup by 69.2 ps.
   * - DR-27
     - With no regions, nothing holds the units where section 8.2 puts them:
       a rebuild or a tool change can place them elsewhere, and the
       floorplan check cannot test a position that nothing sets.
     - Should fix
     - Open. A floorplan check now holds the registers of the crossbar and
       the resolver's response registers to the middle of the south band
       (x = 358 to 623 um, y = 0 to 63.3 um). That is the range from which a
       register at the band's upper edge reaches every link pin within the
       650 um of section 8.2, widened by one repeater gap of 40 um. The
       longest routed link is held to 748 um, the 650 um and 15% for
       routing. All three miss on the routed top. The
       crossbar register ``kick_msg[305]`` (slice 3's ``kick_data[29]``)
       stands in the north band at slice 3's port, 327 of the 728 response
       registers stand up to 86 um west of the region, and the links of
       slice 0 route up to 1,021 um. The link stages need placement regions
       or guides, or section 8.2 must give the positions as built.
     - ``make check-units``, which misses on ``top_route_18`` on all three
       and is listed (``top_link_stage_positions``), so it stays outside CI
       and ``make signoff``. Its self-test (``make check-units-selftest``)
       moves the link stages 300 um west and cuts the bound to a quarter,
       and passes only on a miss.
   * - DR-28
     - Sections 2 and 5.2 still gave the links of the west column (0.8 mm,
       640 um east and 165 um north of the crossbar), and section 8.2 still
       sized the column for links that descend it.
     - Should fix
     - Sections 2 and 5.2 give the links from the middle of the south band
       and the measured worst link; the column's width is kept with its
       derivation, since the outline is frozen.
     - Document change in this pass.
   * - DR-29
     - The result pins stand on the west edge between y = 11 and 47 um and
       the result queue in the south band at x = 198 to 359 um, so the path
       from the queue's read register to the farthest result pin is about
       300 um, not 805 um.
     - Should fix
     - None needed. In sign-off the result outputs keep +49.5 ps
       (``m_axis_tdata[62]``), ``m_axis_tvalid`` +115.2 ps and
       ``m_axis_tready`` +76.5 ps. The stream keeps +30.1 ps at
       ``s_axis_tvalid`` and +135.8 ps at ``s_axis_tready``. The result
       margin is close to the 50 ps feared, but the queue's read select sets
       it (433 ps from the register's clock pin to the port, through a buffer
       tree to 96 multiplexers), not the distance.
     - Sign-off's slack check of ``top_route_18``, and the port paths timed
       again at SS on the routed top with the slices' timing views and
       sign-off's extraction. That reading gives the outputs about 23 ps less
       than sign-off (``m_axis_tdata`` +25.4 ps) and the inputs the same
       within 0.3 ps.
   * - DR-30
     - The clock branches to the top's own registers in the south band must
       cross the south row, pass a gap between slices or come back down the
       column. The die skew already uses 115.7 of 120 ps from the slices'
       sinks alone, so any top register earlier than about 472 ps breaks it.
     - Should fix
     - The east slices take a clock leg of their own and the tree's root
       waits for it (specification, section 8.2). The top's registers now
       arrive at 529.0 to 572.3 ps at SS, after the slices' earliest sinks.
     - ``make check-clock-tree`` on ``top_route_18``: die skew 115.6 ps at
       SS, 101.6 ps at TT and 93.9 ps at FF.
   * - DR-31
     - Both rows' links and the top's logic crowd the south band near the
       crossbar (about 48% of the M4 and M6 tracks for links alone), while
       the north band carries no logic.
     - Should fix
     - None needed. All the global route overflow lies in the south band,
       548 of the 773 tracks after placement between x = 200 and 350 um,
       where the resolver's response registers and the result queue stand.
       The north band, the central channel and the west column carry none,
       apart from one track in the central channel after the clock tree. The
       router clears it, with no overflow after routing and no violations.
     - The flow's congestion reports of ``top_route_18`` after placement,
       clock tree and routing, with each congested edge placed in a region
       by its centre. The reports give no layer, so the M4 and
       M6 shares of the failing case were not measured.
   * - DR-32
     - The reason given for keeping the crossbar's input and output
       registers with its arbitration was off: with the output registers at
       the slices the cycle carries arbitration and one link (about 654 ps
       against 575 ps), not two links.
     - Note
     - Section 8.2 gives that reason.
     - Document change in this pass.
   * - DR-33
     - The specification did not say which slice stands where, though its
       link table and the scan chains depend on it.
     - Note
     - Section 8.2 numbers the slices: 0 to 3 in the north row and 4 to 7
       in the south row, each from west to east.
     - Document change in this pass. ``check-floorplan`` checks the rows,
       orientations and channels, not the numbering.
   * - DR-34
     - A write to ``CHUNK_MASK``, ``ID_BASE`` or ``ID_COUNT`` whose
       ``rst_n`` falls 48 to 72 ``clk`` cycles after its setup phase, after
       the ``clk`` side has served it and before ``apb_pready``, completes
       without ``apb_pslverr``, and after the sweep the register holds its
       reset value. After a short ``rst_n`` the ``clk`` side serves a read
       a second time and rewrites the response that ``pclk`` is taking
       (interface specification, section 9.2). Found by a probe of the
       design after release, not by the design review.
     - Serious
     - The ``clk`` half of the handshake is reset by ``presetn`` alone, and
       a write that ``rst_n`` meets is written again after the sweep
       (specification, sections 1 and 6).
     - Testbench run ``test=reset_access``: ``rst_n`` at its minimum length
       at each of the last 25 ``clk`` cycles of a write to each writable
       register, with the register read back, and ``rst_n`` swept in
       sub-cycle steps across a read while the response is checked to hold
       whenever the synchronized acknowledge is high. It fails on the
       earlier RTL.
