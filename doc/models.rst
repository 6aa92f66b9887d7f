.. ------------------------------------------------------------
.. models.rst
.. Model checks of the index protocol and bank pipeline
.. ------------------------------------------------------------

==============================================
Fingerprint Index Protocol and Pipeline Models
==============================================

1. Overview
===========

The ordering of the index rests on two mechanisms that are checked with the
Murphi model checker before their RTL is written. The message model covers the
resolver, the crossbar and the slices as they exchange probes, inserts, kicks,
releases and responses. The pipeline model covers one bank cycle by cycle,
with its request FIFO, dispatch holds, SRAM read, compare, write-back buffer
and departure records. Both run under ``make model`` outside CI, and each
finding below is part of the specification.

The A and B steppings differ only in the way that a bank evicts from a full
bucket (specification, section 10). The reference model ``model/fpi_ref.py``
places entries with the victim select of either stepping, and its self-check
compares the two. The Murphi models hold for both steppings without a B
option, for the reasons given in section 4.2.

``make model`` translates each model with ``rumur``, compiles the verifier
with ``cc -O2 -mcx16``, runs it with four threads and fails unless the
verifier exits 0 and reports no error. ``make model-faults`` switches on one
deliberately wrong rule at a time in a copy under ``build/model`` and passes
only when the verifier fails on the property that the fault breaks. It also
edits three wrong B victim selects into copies of the reference model, each of
which must fail its self-check. ``make model`` runs that self-check too, with
the stepping that ``STEPPING`` names (A by default).

2. Message model
================

2.1 Contents
------------

The model ``model/protocol.m`` holds the resolver, the crossbar and two
slices, each with one bank of one bucket of one way. Four fingerprints are
used. Fingerprints 0 and 1 share a tag with their bucket roles swapped, so a
compare that ignores the role is seen. Every fingerprint has one bucket in
each slice, and the model sizes are listed below.

=====================  =====  ===============================================
Parameter              Value  Full design
=====================  =====  ===============================================
Slices                 2      8
Buckets a slice        1      1,024
Ways a bucket          1      4
Fingerprints           4      2^47
Lookups issued         5      Unbounded
Window                 2      16
Chains                 2      8
Kick limit             3      32
Request FIFO           6      20
=====================  =====  ===============================================

The resolver issues lookups in order. A lookup whose fingerprint is already in
the window is answered from it and sends nothing. Any other lookup takes a
window slot and sends one PROBE to each slice through one step of the
crossbar. When both results show a miss, the lookup waits for a free chain
and sends its INSERT to the bucket with more free ways (``b1`` on a tie), as
seen by its probes. A bank takes the messages of its request FIFO in order.
An insert or kick that finds its bucket full keeps a departure record for its
chain and puts the victim in the slice kick queue. The crossbar forwards a
kick and its release in one step. The third kick of a chain that finds its
bucket full installs its entry, and the displaced entry leaves as an eviction
record. The chain slot of an eviction is freed when its record leaves on the
results stream, which can happen at any later step.

2.2 Checks
----------

The properties below are checked in every reachable state. A message that
arrives where its receiver does not expect it is an ``error`` statement in the
model, so it stops the run with a trace.

====================================  ==========================================
Property                              Rule
====================================  ==========================================
Ownership                             An inserted entry is in exactly one
                                      bucket or kick message until it is
                                      evicted, and in none afterwards
Records                               A departure record names an entry that is
                                      held or evicted. A second record for one
                                      chain in one bank is an error
Data                                  A probe that hits returns an ID that was
                                      inserted for its fingerprint
Order                                 A probe that hits returns the last insert
                                      of its fingerprint issued before it. A
                                      probe that misses has no earlier insert,
                                      or that insert has been evicted
Unexpected messages                   A result for an operation or chain in
                                      another phase, a release without a
                                      record, and an overflow of a request
                                      FIFO or kick queue are errors
Progress                              From every state, a state can be reached
                                      in which all lookups are done and every
                                      queue and chain slot is empty
====================================  ==========================================

2.3 Left out
------------

The model leaves out the results stream and its order, the operation credits
(the request FIFO is sized from the window and the chains instead, and an
overflow is an error), chunk IDs from software ranges, resets, the hash
function and buckets of several ways, so a full bucket has one victim in
either stepping. Each bank takes one message in one step, so its pipeline is
left to the pipeline model. A response reaches the resolver in the step in
which the bank sends it. Delaying it only delays the resolver, which issues in
order.

3. Pipeline model
=================

3.1 Contents
------------

The model ``model/pipeline.m`` holds one bank with two rows of two ways,
three chains and a source of five messages, and advances one clock cycle per
step. Each step may add one message to the request FIFO. The stages follow
the kick step budget of the specification.

=====  ==========  ===========================================================
Cycle  Stage       Work in the model
=====  ==========  ===========================================================
0      FIFO        Message arrives
1      Dispatch    Holds are applied, SRAM read is issued
2      Read        Read data is bypassed from the write-back buffer, ways and
                   departure records are compared, a release clears its record
3      Finish      Victim select, write-back entry, departure record
=====  ==========  ===========================================================

Two holds apply at dispatch. A message is held one cycle when the message
ahead of it in dispatch has the same row. No message is dispatched in a
cycle in which the write-back buffer holds an entry, because that entry takes
its macro in that cycle. A row with a free way takes the lowest one, and a
full row the way that the rotating pointer names, as in the A stepping. The
source sends probes, inserts, kicks (with or without the kick limit reached)
and releases. A chain sends again only when its record is cleared or its
release is ahead in the FIFO, and a release is sent at any time after its
record exists.

3.2 Checks
----------

Each message is judged in the finish stage against a reference table that
applies the messages one at a time in FIFO order.

====================================  ==========================================
Property                              Rule
====================================  ==========================================
Read sees the latest write            The ways that a message compares equal
                                      the reference row
Record compare                        Each record match of a probe equals the
                                      reference match, by tag, row and role
Ownership                             The SRAM with the write-back buffer laid
                                      over it equals the reference table
Buffer bound                          The write-back buffer holds at most two
                                      entries
Unexpected messages                   A release without a record, a second
                                      record for one chain and a write in a
                                      read cycle are errors
Progress                              Every run can drain the FIFO, the stages
                                      and the buffer
====================================  ==========================================

3.3 Left out
------------

The model leaves out the kick queue and its backpressure, the response port,
the init sweep and reset, and the one-cycle life of the macro read data (the
read stage registers all ways). Rows, ways, chains and the message count are
far below the design, so a case that needs more than five messages to one
bank is not covered. The B stepping's record of a chain and a way is left out
(section 4.2).

4. Steppings
============

4.1 Reference model
-------------------

The reference model places entries as the banks do, with four ways a bucket
and one victim select for each of the 32 banks. ``VictimSelect`` and
``CuckooTable`` take the stepping as a parameter, A by default, so every
earlier use of the model is unchanged. In A the victim select evicts the way
that its pointer names. In B it also keeps a record of one chain and one way,
and a chain that finds the pointer on the way of its own record evicts the next
way instead. ``lookup`` runs each chain to completion on chain slot 0, which
the resolver takes when no other chain is in flight, and ``insert`` and
``kick`` let a check interleave chains on other slots. On the command line
the stepping is given as ``fpi_ref.py --stepping b``, which ``make model-ref
STEPPING=b`` runs.

The self-check compares the two victim selects on every run and runs its table
checks with the stepping named. Each case below starts from ``rst_n``, where
the pointer names way 0 and the record names chain 0 and way 0.

=======================  ==============================================  ==============================
Case                     Sequence                                        Outcome
=======================  ==============================================  ==============================
Return to the            Chain *c* (1 to 7) evicts ways 0 to *p*, three  A evicts way *p*, B way
recorded way             other chains evict the next three ways, and     *p* + 1. Earlier evictions
                         *c* evicts again (9,604 sequences)              agree
Return of a chain        Chain 1 moves between the buckets of a full     A displaces the entry that
                         pair. Three other chains evict in its first     chain 1 placed there, B the
                         bank while it is in the other, after its 1st    entry in the next way. After
                         or its 31st kick                                the 31st, this is the entry
                                                                         of the eviction record
First visits             Every order of the eight chains, one eviction   Same ways, unless chain 0
                         each (40,320 orders)                            evicts first
Chain 0 after rst_n      One eviction by chain 0                         A way 0, B way 1
Two chains alternating   Chains *c* (1 to 7) and *d*, 16 evictions       Same ways, and *c* keeps the
                         (49 pairs)                                      record
Record taken by another  Chain 0 evicts once, chain 2 four times, the    In B chain 0 evicts the way
chain                    last on chain 0's way, chain 3 three times,     it filled, because chain 2
                         and chain 0 again                               now holds the record
One chain between two    Nine fingerprints in one bucket pair, a chain   Chain 1 gives the same table
banks                    of 32 kicks                                     and eviction record. Chain 0
                                                                         gives different records
=======================  ==============================================  ==============================

The rest of the self-check does not depend on the stepping. It compares the
CRCs with polynomial long division, checks the bucket hash and the chunk
lengths, and checks that the nine fingerprints of one pair give 32 kicks, one
eviction record and eight held entries.

4.2 Murphi models
-----------------

The victim select is read and written in the finish stage alone, by the
message in that stage, in the cycle of its eviction. This holds for the A
pointer and for the B pointer and record. Each eviction therefore sees the
state that every earlier message left and none that a later one wrote, which
is the order of a bank that takes one message at a time. No hold or bypass
depends on this state, and neither a release nor the end of a chain changes
it. The B rule changes only which way of a full row is written, and every way
of a full row is a legal victim. The pipeline model's reference table takes
the pipeline's own choice, its write-back buffer, bypass and departure records
treat every way alike, and its pointer already reaches every way. B therefore
adds no order of reads, writes, departure records or releases that the A model
leaves out. The message model has one way a bucket and makes no choice.

This argument needs ``fpi_victim_select`` to choose from its current state in
the finish stage and to update that state at the end of the same cycle. A
choice moved a stage earlier, for example to shorten the path through the new
chain compare, would read a state that the eviction ahead of it has not yet
written. The record would then have to be added to the pipeline model.

5. Results
==========

The figures below are from one run of ``make model`` with four threads. The
time includes the progress proof and excludes translation and compilation,
which take about 20 s a model.

=========  ==========  ==========  ========
Model      States      Rules       Time
=========  ==========  ==========  ========
protocol   6,119,293   13,545,184  114 s
pipeline   3,252,325   7,899,123   96 s
=========  ==========  ==========  ========

Each fault run below switched on one wrong rule and was seen to fail on the
property given. Faults 5 run at three lookups or two messages, because a
progress failure is reported only after the whole state space is explored.
The faults ref 1 to 3 are edited into copies of the reference model, whose
self-check runs with ``--stepping b``.

========  ==============================================  =========================================
Fault     Wrong rule                                      Failure
========  ==============================================  =========================================
proto 1   Probe copies forwarded in separate steps        Probe missed an earlier insert
proto 2   Release forwarded ahead of its kick             Probe missed an earlier insert
proto 3   Records compared without the role               ID not inserted for the fingerprint
proto 4   No eviction record ever happens                 Invariant fails, so evictions are reached
proto 5   Eviction record never leaves                    Progress
proto 6   Insert overwrites a full bucket                 Ownership
pipe 1    No hold for a message one cycle behind          Read missed an earlier write
pipe 2    Records compared without the role               Record compare
pipe 3    Write-back waits for a cycle without a read     Buffer bound
pipe 4    Release clears its record in the finish stage   Record compare
pipe 5    Write-back never takes its macro                Progress
pipe 6    Write-back drops its entry                      Ownership
ref 1     B never moves past the recorded way             Return to the recorded way
ref 2     B moves past the recorded way for any chain     First visits
ref 3     Only the record's own chain takes the record    Two chains alternating
========  ==============================================  =========================================

Neither Murphi model changed for the B stepping. A later run of ``make model
STEPPING=b`` with two threads gave the states and rules of the table above,
in 144 s for the protocol model and 113 s for the pipeline model. The
reference model's self-check passed with ``--stepping a`` and ``--stepping
b``, in about 0.5 s each, and each of the faults ref 1 to 3 made it fail. The
A stepping was also compared once with the reference model as it was before
the B rule was added. On 107,000 random lookups into three empty tables
(413,641 kicks and 11,071 eviction records) both gave the same tables,
eviction records, kick counts and pointers. The committed test vectors are
unchanged, because they depend on chunking and fingerprints alone.

6. Decisions and findings
=========================

6.1 Release stage
-----------------

A release carries no row, so the row hold never applies to it. With the
release clearing its record in the finish stage, where records are written,
a probe of another row one cycle behind the release still saw the record in
the read stage (fault pipe 4 keeps this case). The release therefore clears
its record in the read stage, where probes compare records. A probe ahead of
the release still sees the record and a probe behind it does not, with no
extra hold. Records are written in the finish stage, and a probe of the same
row one cycle behind is held.

6.2 Last kick
-------------

The model follows the interface specification: the last kick installs its
entry and the entry that it displaces leaves as the eviction record. The
architecture's section on operations and ordering instead sends the kicked
entry itself to software. Both keep ownership, but the bench and the RTL must
follow the interface specification.

6.3 Write-back buffer
---------------------

With the write-back taking its macro in the cycle after it is formed, the
buffer never held more than one entry at a clock edge. The two-entry bound
holds with margin. A buffer that keeps an entry until the edge after its write
needs both places.

6.4 Other choices
-----------------

The writer also settled the points below.

* A probe that hits may return the ID of an entry evicted near it, as long as
  that ID is the last earlier insert of its fingerprint. This is the free
  order around an eviction.
* A departure record is a shadow of an entry that is in a kick or already
  installed elsewhere, so ownership counts buckets and kicks only.
* The source of the pipeline model sends a release as early as one cycle
  after its record, which is earlier than a kick step allows.
* With two chains the pipeline model could not show fault pipe 3, because at
  most two messages that write were in flight. It uses three chains.

6.5 B record
------------

The B record holds a chain and a way but no row. An eviction of the recorded
way by another chain in any row of the bank takes the record, even when the
entry that the recorded chain placed is still in its bucket. That chain can
then evict its own entry on its next visit, as in A. Only the chain that holds
the record is protected, and the reference model follows the rule as written.

7. Bench cases
==============

Each counterexample becomes a testbench case at full size, as listed below.

========  ===================================================================
Trace     Bench case
========  ===================================================================
proto 1   Lookup of a fingerprint whose tag has an ``H`` slice field of 1,
          issued while a kick leaves one of its buckets
proto 2   Lookup of a fingerprint issued in the cycle its entry is kicked
          from one slice to the other
proto 3   Swapped-role fingerprints with a departure record pending in the
          bucket that both use
proto 4   Chain of 32 kicks ending in an eviction record
proto 5   Results held off while two 32-kick chains end on one chain slot
proto 6   Inserts into full buckets of one bucket pair until chains start
pipe 1    Insert and probe of one row one cycle apart, and insert then kick
          into the last free way of one row
pipe 2    Probe with the swapped role of a pending record in one row
pipe 3    A message to one bank every cycle, alternating rows
pipe 4    Release followed one cycle later by a probe of the released entry
          in a row other than 0
========  ===================================================================
