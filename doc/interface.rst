.. ------------------------------------------------------------
.. interface.rst
.. Ports, registers, messages and results of the index
.. ------------------------------------------------------------

==========================================
Fingerprint Index Interface Specification
==========================================

1. Overview
===========

The fingerprint index takes a 64-bit AXI4-Stream of object data or of
fingerprint records, cuts the data into chunks, computes a 128-bit fingerprint
of each chunk and looks it up in an on-chip cuckoo table of 32,768 entries.
Every chunk and every fingerprint record gives exactly one result on the
96-bit results stream, in stream order. A fingerprint that is found gives a
duplicate candidate, which software confirms by byte compare. One that is not
found is inserted and reported as new. An entry that the table cannot hold
leaves as an eviction record. Registers on APB set the chunking mask, supply
chunk IDs and count events.

This document gives everything that is seen at the ports, fully enough to
write a testbench from. Figures in it are for ``BANKS`` = 4.

2. Top-level ports
==================

The ports of ``fpi_top`` are listed below. All signals are active high unless
the name ends in ``_n``. The stream and results ports are on ``clk``, the APB
ports on ``pclk``.

=====================  =====  ======  ==========================================
Port                   Width  Dir     Function
=====================  =====  ======  ==========================================
``clk``                1      in      Main clock, 1.2 GHz (833 ps)
``rst_n``              1      in      Main reset, active low, asynchronous
``pclk``               1      in      APB clock, 100 MHz, asynchronous to clk
``presetn``            1      in      APB reset, active low, asynchronous
``s_axis_tdata``       64     in      Stream data, byte lane 0 in bits 7:0
``s_axis_tkeep``       8      in      Byte enables, contiguous from lane 0
``s_axis_tlast``       1      in      Last beat of a packet
``s_axis_tuser``       2      in      Bit 1 first beat, bit 0 packet kind
``s_axis_tvalid``      1      in      Beat valid
``s_axis_tready``      1      out     Beat accepted when valid and ready
``m_axis_tdata``       96     out     Result record (section 6)
``m_axis_tvalid``      1      out     Result valid
``m_axis_tready``      1      in      Result accepted when valid and ready
``apb_psel``           1      in      APB select
``apb_penable``        1      in      APB enable
``apb_pwrite``         1      in      APB write
``apb_paddr``          12     in      APB byte address
``apb_pwdata``         32     in      APB write data
``apb_prdata``         32     out     APB read data, valid with pready
``apb_pready``         1      out     APB transfer done
``apb_pslverr``        1      out     APB error, valid with pready
``scan_en``            1      in      Scan shift enable
``test_mode``          1      in      Test mode, bypasses reset synchronizers
``scan_in``            17     in      Scan chain inputs
``scan_out``           17     out     Scan chain outputs
=====================  =====  ======  ==========================================

The stream ports follow AXI4-Stream: a beat moves when ``tvalid`` and
``tready`` are both high at a rising edge of ``clk``, and a source never drops
``tvalid`` or changes the beat while ``tready`` is low. Every output of the
block changes only after a rising edge of its own clock, including when a reset
is asserted.

3. Stream input
===============

3.1 Packets
-----------

The stream is a sequence of packets. The first beat of each packet has
``s_axis_tuser[1]`` set, and the last has ``s_axis_tlast`` set (a packet of one
beat has both). ``s_axis_tuser[0]`` on the first beat gives the kind of the
packet, 0 for object data and 1 for fingerprint records. Bit 0 is ignored on
other beats, and a beat with bit 1 set always starts a packet.

The index discards beats in two cases, and counts each discarded beat in
``CNT_DROPPED``.

* A beat without the first-beat flag arrives while no packet is open. This is
  the state after ``rst_n``, so the rest of a packet that a reset interrupted
  is discarded up to the next first beat. Software must send that packet again.
* A record packet ends with an odd beat. The unpaired beat is discarded.

A first beat that arrives while a packet is still open abandons the open
packet: a chunk in progress gives no result and takes no chunk ID, a half
record is discarded, and ``CNT_ABORTED`` counts the abandoned packet. Beats of an abandoned packet are not counted in
``CNT_DROPPED``.

3.2 Object data
---------------

Object data is a byte stream. Byte lane *i* of a beat is ``s_axis_tdata[8i+7:8i]``
and lanes are taken in increasing order. ``s_axis_tkeep`` must be all ones
except on the last beat, where it must be nonzero and contiguous from lane 0.
A data packet may be any length from 1 byte.

3.3 Fingerprint records
-----------------------

A record packet carries whole records of two beats each. ``s_axis_tkeep`` is
ignored.

====  ============  ==========================================
Beat  Bits          Field
====  ============  ==========================================
1     12:0          Primary bucket ``b1``
1     46:13         Tag
1     63:47         Reserved, ignored
2     27:0          Chunk ID of the record
2     63:28         Reserved, ignored
====  ============  ==========================================

A record is looked up exactly as the fingerprint of a chunk with that primary
bucket and tag, and is inserted with its own chunk ID when it is not found.
Records let software reload the table after a reset and look up fingerprints
computed elsewhere.

4. Chunks and fingerprints
==========================

4.1 Chunk boundaries
--------------------

A chunk ends after a byte when one of the following holds, with *L* the number
of bytes in the chunk so far, counting this byte, and *h* the gear hash after
this byte.

* *L* is at least 256 and ``h & CHUNK_MASK`` is zero.
* *L* is 8,192.
* The byte is the last valid byte of a beat with ``tlast``.

The gear hash is 32 bits wide, is zero at the start of every chunk, and is
updated for every byte *b* as ``h = (h << 1) + gear(b)``, modulo 2^32. The gear
function is the constant ``0x5A17C3E9`` exclusive-ORed with constant *K_i* for
every bit *i* of *b* that is set.

===  ==============  ===  ==============
i    K_i             i    K_i
===  ==============  ===  ==============
0    ``0x9E3779B9``  4    ``0x1082276B``
1    ``0x7F4A7C15``  5    ``0xF3A27251``
2    ``0xF39CC060``  6    ``0xE3B0C442``
3    ``0x5CEDC834``  7    ``0x98FC1C14``
===  ==============  ===  ==============

The chunker samples ``CHUNK_MASK`` when it takes the beat that holds a chunk's
first byte, at the latest before ``s_axis`` accepts the fourth beat after it. A
chunk that it starts while the write is in progress may use either value. With
``CHUNK_MASK`` = 0 every chunk of a long packet is exactly 256 bytes.

4.2 Fingerprint
---------------

The fingerprint of a chunk is two 64-bit CRCs over its bytes. Each is the
remainder of *M*\(x) · x^64 divided by the polynomial, where *M*\(x) has the most
significant bit of the first byte as its highest coefficient. The initial value
is zero, no bits are reflected and nothing is exclusive-ORed at the end.

=======  ===========================  ==========================
CRC      Polynomial (x^64 implied)    Use
=======  ===========================  ==========================
CRC-A    ``0x42F0E1EBA9EA3693``       Primary bucket
CRC-B    ``0xAD93D23594C935A9``       Tag
=======  ===========================  ==========================

The index uses 47 bits of the fingerprint. The primary bucket is
``b1 = CRC-A[12:0]`` and the tag is ``CRC-B[33:0] ^ L``, where *L* is the chunk
length in bytes. The length is folded into the tag because leading zero bytes
do not change a CRC with a zero initial value.

4.3 Buckets
-----------

A bucket number has 13 bits. Bits 2:0 are the slice, bits 4:3 the bank and
bits 12:5 the row. A bucket holds four ways, one entry each. The alternate
bucket of a fingerprint is ``b2 = b1 ^ H(tag)``. ``H`` folds the tag to 13 bits,
bit *j* being the exclusive-OR of every tag bit *i* with *i* mod 13 = *j*, and
then forces its slice field to 1 where it is zero. The two buckets of a
fingerprint therefore always lie in different slices, and ``b1 = b2 ^ H(tag)``.

An entry is one 64-bit word.

======  ==========  ===========================================================
Bits    Field       Meaning
======  ==========  ===========================================================
63      valid       Entry holds a fingerprint
62      hsel        0 in the fingerprint's primary bucket, 1 in its alternate
61:34   chunk ID    ID given with the insert
33:0    tag         Tag of the fingerprint
======  ==========  ===========================================================

A way matches a lookup when it is valid, its tag equals the lookup's tag and
its hash-select bit equals the role of the bucket for the lookup (0 in ``b1``,
1 in ``b2``).

5. Chunk IDs
============

The chunk ID of a data chunk is taken from ranges that software supplies, so
that an ID stays unique while software still uses the chunk that holds it.
Software writes ``ID_BASE`` and then ``ID_COUNT``, which queues the range
``ID_BASE`` to ``ID_BASE + ID_COUNT - 1``, modulo 2^28. The queue holds four
ranges, including the one in use. A range leaves the queue when its last ID is
taken. Every data chunk takes the next ID, in stream order, whether it turns
out new or a duplicate. Fingerprint records carry their own IDs and take none.

While no ID is left, the next data chunk waits at the fingerprinter and the
stream stalls (``s_axis_tready`` low once the pipeline is full). The queue is
empty after ``rst_n``, so software must supply a range before it sends data.

6. Results
==========

Each result is one beat of ``m_axis_tdata``. Results of chunks and records
leave in stream order. Eviction records can leave between any two of them.
How long a result takes to leave is free, apart from the bound in section 7.1.

=======  ==============  ======================================================
Bits     Field           Meaning
=======  ==============  ======================================================
95:93    kind            0 new, 1 duplicate candidate, 2 eviction record
92       source          0 data chunk, 1 fingerprint record (kinds 0 and 1)
91:78    length          Chunk length in bytes, 1 to 8,192; 0 for records and
                         evictions
77:75    reserved        0
74:41    tag             Kinds 0 and 2: tag of the fingerprint
40:28    bucket          Kinds 0 and 2: primary bucket ``b1``
55:28    candidate       Kind 1: chunk ID of the entry found (bits 74:56 are 0)
27:0     chunk ID        Kinds 0 and 1: the lookup's own ID; kind 2: the ID of
                         the evicted entry
=======  ==============  ======================================================

Fields that a kind does not use are zero, and the source bit of an eviction
record is 0. A new result means the fingerprint was inserted with the lookup's own chunk ID.
A duplicate candidate gives the chunk ID of the entry that holds the same
fingerprint. An eviction record gives the fingerprint and chunk ID of an entry
that has left the table, which software keeps in its full index.

7. Index semantics
==================

7.1 Normal operation
--------------------

Every chunk or record is one lookup, issued in stream order. The lookup probes
``b1`` and ``b2``. If either holds a matching entry, the result is a duplicate
candidate with that entry's chunk ID. Otherwise the fingerprint is inserted in
the bucket with more free ways (``b1`` on a tie), and the result is new. An
insert or kick into a bucket with a free way takes its lowest-numbered free
way.

An insert into a full bucket evicts the way that the bank's victim pointer
names (A stepping). Each bank has one pointer, which is way 0 after ``rst_n``
and advances by one way, modulo 4, after every eviction in that bank, whether
an insert or a kick caused it. In the B stepping each bank also keeps a record
of one chain ID and one way, which is chain 0 and way 0 after ``rst_n``. An
eviction by the record's chain, with the pointer at the record's way, takes the
way after it instead. The pointer then moves to the way after the evicted one,
and the record takes the chain and the evicted way if the chain is the
record's or the evicted way is the record's. B therefore changes which entry
moves on as a kick and which entry an ``EVICTED`` record carries, and nothing
else at the ports (Fingerprint Index Block Specification, section 10.1). The
victim moves as a kick to its other bucket, where it is
installed or evicts the next victim, and so on. A chain makes at most 32 kicks.
When the 32nd kick finds its bucket full, the kicked entry is installed and the
entry it displaces leaves as an eviction record. Eight chains can be in flight.
Each insert takes the lowest-numbered free chain slot when it is issued, and
its chain keeps that chain ID. Without contention, a chain's eviction record
leaves at most 240 cycles after the new result of the insert that started it.

The table holds 32,768 entries. Its contents are lost at ``rst_n``, so software
reloads them with fingerprint records.

7.2 Ordering
------------

A probe sees every insert of its fingerprint that is earlier in stream order,
whether the entry sits in a bucket, in a bank's write-back buffer or in a
chain, and no later insert. Consequently, with no eviction record and no reset
in between:

* Two lookups of one fingerprint give new for the first and a duplicate
  candidate with the first one's ID for the second, however close together
  they are in the stream.
* A lookup never gives an ID that was not inserted for its fingerprint.
* Once a lookup has found an ID, every later lookup of that fingerprint finds
  the same ID.

7.3 Where requests meet
-----------------------

The outcomes below are fixed, unless the table says that the order is free.

==============================================  ==============================================
Case                                            Outcome
==============================================  ==============================================
Same fingerprint twice in flight                The later lookup is answered from the earlier
                                                one, even if that entry has since been
                                                evicted. It gives a duplicate of the earlier
                                                one's ID when that one inserted, or of the ID
                                                it found, and never reaches a slice.
Probe against a kick and its release            The probe finds the entry: at the source bank's
                                                departure record before the release, at the
                                                destination after the kick.
Probe against an eviction record                A lookup issued after the eviction left its
                                                bank misses and inserts anew. One issued
                                                earlier finds the entry. Which of these a
                                                lookup near the eviction gets is free, and the
                                                eviction record and that lookup's result may
                                                leave in either order.
Two chains on one bucket                        Served in the order their kicks reach the
                                                bank. Each kick installs into a free way or
                                                evicts, so no entry is lost and no entry is
                                                held twice when both chains have ended.
Back-to-back messages to one row                The second message sees the first one's
                                                write. The bank holds it one cycle.
Lookup and insert of different fingerprints     Free order inside the index. Results keep
                                                stream order.
CHUNK_MASK written during traffic               A chunk that starts while the write is in
                                                progress may use either value, and later
                                                chunks use the new one (section 4.1).
ID range written during traffic                 Queued behind the ranges already held.
Eviction record against later results           Free: an eviction record may leave between
                                                any two results.
==============================================  ==============================================

8. Registers
============

The registers are 32 bits wide on APB (APB3, with wait states).
``apb_prdata`` and ``apb_pslverr`` are zero except while ``apb_pready`` is
high, and for one ``pclk`` cycle as the synchronized ``presetn`` takes effect,
when they may hold a completion that it cancelled. ``VERSION`` is held in the
``pclk`` domain. All other registers are held in the ``clk`` domain and are
reached through a four-phase handshake between the clocks, in which an access
to a ``clk`` domain register has four wait states, or five when its setup
phase directly follows the completion of another such access. An access completes with
``apb_pslverr`` set when the address is not in the table or not a multiple of
4, when it writes a read-only register, when it writes ``ID_COUNT`` while the
range queue is full, when the ``clk`` domain is in reset or in its init sweep,
or when it reaches a register other than ``VERSION`` in the first ``pclk``
cycle after ``presetn``'s synchronized release. Such an access changes nothing.

=======  ================  ====  ==============  ======================================
Offset   Name              Type  Reset           Function
=======  ================  ====  ==============  ======================================
0x000    ``VERSION``       RO    ``0x46500100``  Block identity and revision
0x004    ``STATUS``        RO    0x3 after the   Bit 0 ready, bit 1 no chunk ID left,
                                 sweep           bits 12:8 lookups in flight (0 to 16),
                                                 bits 19:16 chains in flight (0 to 8)
0x008    ``CHUNK_MASK``    RW    ``0xFFE00000``  Gear hash mask
0x010    ``ID_BASE``       RW    0               First ID of the next range, bits 27:0.
                                                 An ``ID_COUNT`` write leaves it
                                                 unchanged
0x014    ``ID_COUNT``      RW    0               Write: queue a range of this many IDs
                                                 (bits 27:0, 0 queues nothing). Read:
                                                 IDs left in all queued ranges
0x018    ``ID_NEXT``       RO    0               Next ID to be taken, bits 27:0
0x020    ``CNT_CHUNKS``    RO    0               Data chunks fingerprinted
0x024    ``CNT_RECORDS``   RO    0               Fingerprint records taken
0x028    ``CNT_DUPS``      RO    0               Duplicate candidate results
0x02C    ``CNT_NEW``       RO    0               New results
0x030    ``CNT_KICKS``     RO    0               Kicks forwarded between slices
0x034    ``CNT_EVICT``     RO    0               Eviction records
0x038    ``CNT_DROPPED``   RO    0               Stream beats discarded (section 3.1)
0x03C    ``CNT_ABORTED``   RO    0               Packets abandoned (section 3.1)
=======  ================  ====  ==============  ======================================

Counters wrap at 2^32. ``CNT_DUPS``, ``CNT_NEW`` and ``CNT_EVICT`` count
results as they are transferred on ``m_axis``. Reserved bits read 0.
``STATUS`` bit 0 is set once the init sweep after ``rst_n`` has finished. With
the range queue empty, ``ID_NEXT`` reads the ID after the last one taken (0
after ``rst_n``).

9. Clocks and resets
====================

9.1 Clocks
----------

``clk`` runs at 1.2 GHz in function and 100 MHz in scan shift. ``pclk`` runs
at 100 MHz and has no phase relation to ``clk``. Both clocks must run during
either reset.

9.2 Resets
----------

Both resets are asynchronous inputs. Each is synchronized to its own clock on
assertion as well as release, so every output changes only after a clock edge,
and the logic behind it sees the reset from the third rising edge after the
input falls. ``test_mode`` bypasses both synchronizers.

===========  ================  ===================================================
Reset        Minimum length    Effect of this reset alone
===========  ================  ===================================================
``rst_n``    8 ``clk`` cycles  The whole ``clk`` domain: stream, index, chains,
                               results, configuration, chunk ID queue and
                               counters. The table is cleared by an init sweep of
                               256 cycles after release. ``s_axis_tready`` is
                               high from the 268th rising ``clk`` edge after
                               ``rst_n`` rises, and ``STATUS`` bit 0 a cycle
                               earlier. Until ``STATUS`` bit 0 is set,
                               ``m_axis_tvalid`` is low and accesses that
                               reach the ``clk`` domain complete with
                               ``apb_pslverr``.
``presetn``  4 ``pclk``        The APB interface only. A transfer in progress is
             cycles            abandoned, and a write that has already been
                               passed to the ``clk`` domain takes effect. The
                               index, its configuration and its counters keep
                               running and keep their values.
===========  ================  ===================================================

With ``rst_n`` low, beats already accepted and lookups, chains and results in
flight are lost. ``s_axis_tready`` and ``m_axis_tvalid`` fall just after
the second ``clk`` edge after ``rst_n`` falls, so a beat may still be accepted
or a result delivered at the first two edges. After the sweep the index discards beats up to
the next first beat (section 3.1). A register access that meets a ``rst_n``
either completes with ``apb_pslverr`` or is carried out after the sweep, and a
read that completes without error as the reset arrives may return the value
from before or after the reset. A write that the ``clk`` domain has taken when
``rst_n`` arrives completes without an error and is written again when the
sweep ends, unless ``presetn`` arrives before then. An ``ID_COUNT`` write queues
its range from the ``ID_BASE`` that it was written with, which ``ID_BASE``
reads again. A write that completes less than two ``clk`` cycles before
``rst_n`` falls may be written again in the same way. With
both resets together, each domain behaves as with its own reset alone.

The first cycle after either reset's synchronized release may carry a transfer:
a beat on the stream once ``s_axis_tready`` is high, and an APB access to
``VERSION`` at once and to the other registers from the next cycle.

10. Slice interface
===================

10.1 Ports
----------

Each of the eight ``fpi_slice`` copies has the ports below. The link ports are
on the north edge of the slice, the clock pin in the middle of its south edge.

===============  =====  ====  ===============================================
Port             Width  Dir   Function
===============  =====  ====  ===============================================
``clk``          1      in    Main clock
``rst_n``        1      in    Synchronous reset from the top, active low
``slice_id``     3      in    Position strap, 0 to 7
``req_valid``    1      in    Request message valid, no backpressure
``req_data``     92     in    Request message (10.2)
``kick_valid``   1      out   Kick message valid
``kick_data``    92     out   Kick message (10.2)
``kick_ready``   1      in    Kick accepted when valid and ready
``rsp_valid``    1      out   Response message valid, no backpressure
``rsp_data``     92     out   Response message (10.3)
``scan_en``      1      in    Scan shift enable
``test_mode``    1      in    Test mode
``scan_in``      2      in    Scan chain inputs
``scan_out``     2      out   Scan chain outputs
===============  =====  ====  ===============================================

10.2 Request and kick messages
------------------------------

Request and kick messages share one layout. A kick message leaves a slice as a
request of kind KICK, and the crossbar forwards it unchanged.

=======  ==========  ==========================================================
Bits     Field       Use
=======  ==========  ==========================================================
91:90    kind        0 PROBE, 1 INSERT, 2 KICK, 3 RELEASE
89:77    bucket      Target bucket. RELEASE: bank in bits 4:3, the rest 0
76       role        Hash-select bit in the target bucket
75:42    tag         Tag
41:14    chunk ID    INSERT and KICK
13:11    chain       INSERT, KICK and RELEASE
10:5     kicks       KICK: number of this kick, 1 to 32; otherwise 0
4:1      op          PROBE and INSERT: window slot of the lookup.
                     KICK: bits 4:3 the source bank, bits 2:1 zero
0        reserved    0
=======  ==========  ==========================================================

Fields that a kind does not use are zero. Bits 4:3 of the message are bits
3:2 of the op field. The resolver sends one PROBE to each bucket of a lookup in the same cycle, and
later one INSERT to the chosen bucket. When the crossbar forwards a KICK from
slice *s*, it sends in the same cycle a RELEASE to slice *s* with the source
bank and the chain, which clears that chain's departure record there.

10.3 Response messages
----------------------

=======  ==========  ==========================================================
Bits     Field       Use
=======  ==========  ==========================================================
91:89    kind        0 PROBE_RESULT, 1 INSERT_DONE, 2 INSERT_KICKED,
                     3 CHAIN_DONE, 4 EVICTED
88       hit         PROBE_RESULT: a way or departure record matched
87:85    free        PROBE_RESULT: free ways in the bucket, 0 to 4
84       role        PROBE_RESULT: role of the probed bucket
83:80    op          PROBE_RESULT, INSERT_DONE, INSERT_KICKED: window slot
79:77    chain       INSERT_DONE, INSERT_KICKED, CHAIN_DONE, EVICTED
76:49    chunk ID    PROBE_RESULT with hit: ID found. EVICTED: ID of the victim
48:15    tag         EVICTED: tag of the victim
14:2     bucket      EVICTED: primary bucket of the victim
1:0      reserved    0
=======  ==========  ==========================================================

INSERT_DONE means the insert found a free way, INSERT_KICKED that it displaced
a victim and started a chain. CHAIN_DONE ends a chain whose kick was installed.
EVICTED ends a chain at its 32nd kick and carries the entry that left.

The slice clears its table after its own reset: ``rst_n`` is registered at the
slice input and again in each bank, and each bank then writes zero to its 256
rows. The slice takes requests from the 258th rising edge after ``rst_n`` is
seen high at its input. Response fields that a kind does not use are zero.

10.4 Flow control
------------------

Nothing inside the index waits for space. The resolver holds four operation
credits for each slice, one taken by every PROBE or INSERT that goes to the
slice and returned by its response. The slice request FIFO holds 20 messages:
4 operations, and one KICK and one RELEASE for each of the eight chains. The
slice kick queue holds 8 kicks, one for each chain.
