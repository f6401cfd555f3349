Planet-PPE model checking
=========================

The home coherence protocol that the engine's microcode runs, and the directory pipeline that reads and writes
the protocol's state, are checked with two Murphi models before their RTL. The models are in
``formal/murphi`` and run on rumur (Debian package ``rumur``). We compile its generated verifier with
``cc -O2 -mcx16`` and run it on four threads, or on one thread for a run that is expected to fail, so that its
trace is the same every time. ``make model`` runs both models and their variants outside CI and writes
everything under ``build/model``. The formats and ordering rules that the models rely on are those of
*Planet-PPE interface*, and the pipeline is that of *Planet-PPE design specification*, section *Directory
pipeline*.

Each model is run at the smallest size at which requests meet on one line, one set or one pending entry. Idle
fields (empty queue slots, the value of an invalid copy, the set of an idle context, an empty stage) are
undefined in Murphi, so that states that differ only in dead data are one state.

Protocol model
--------------

``protocol.m`` holds one directory set of the engine, the nodes that cache its lines, the engine's inbound and
egress queues, and the receiver of ``out_header``.

================================  ==========================  ===================================
Item                              Model                       Design
================================  ==========================  ===================================
Caching nodes                     2                           24
Lines                             2, both in the one set      any
Ways in the set                   1                           4
Line values                       2                           data moved by the data mover
Inbound queue and window          2 headers                   128 + 4
Egress queue                      2 headers                   128 + 2
Handlers running                  1 (one set)                 one per set
Configuration packets             one control packet          any
================================  ==========================  ===================================

With one way and two lines, a request for the second line evicts the first. Two nodes are the fewest at which
a writer meets a reader or a second writer.

Protocol
~~~~~~~~

The protocol is a home-centred MSI. All data and all invalidation acknowledgements pass through the home, so
there is no forwarding between nodes and a node never needs more than one transient state per line.

=============  ============  ==========================================================================
Message        Direction     Meaning
=============  ============  ==========================================================================
GetS           to home       read miss
GetM           to home       write miss, or upgrade of a shared copy
PutM           to home       write-back of a modified line, with its data
InvAck         to home       copy invalidated, no data
InvAckData     to home       modified copy invalidated, with its data
DataS          to node       line data, shared
DataM          to node       line data, modified
Inv            to node       invalidate the line
PutAck         to node       write-back finished
Retry          to node       request not served, send it again later
refused        to node       hardware header 0x3e while the enable bit is clear, send it again later
=============  ============  ==========================================================================

The directory entry holds only a tag, a state and the sharer vector. We use these state codes.

====  ============  ======================================================================
Code  State         Sharer vector
====  ============  ======================================================================
0     invalid       zero, the way is free
1     shared        the nodes that may hold a copy
2     modified      the owner alone
3     invalidating  the nodes whose InvAck is still due
4     recalling     the owner, whose InvAckData is still due
====  ============  ======================================================================

A handler of a request (GetS or GetM from node n for line L) does the following:

- Way free: the entry takes L. GetS makes it shared {n} and answers DataS. GetM makes it modified {n} and
  answers DataM.
- Entry holds L, shared: GetS adds n and answers DataS. GetM with no other sharer makes it modified {n} and
  answers DataM. GetM with other sharers sends Inv to every sharer, n included, goes to invalidating and
  answers Retry.
- Entry holds L, modified by another node: sends Inv to the owner, goes to recalling and answers Retry.
- Entry holds another line, shared or modified: the same invalidation or recall, which evicts the line, and
  Retry.
- Entry invalidating or recalling, for any line: Retry.

A PutM from the owner of a modified entry writes memory, frees the way and is answered PutAck. Any other PutM
has crossed an Inv. It is answered PutAck and its data is dropped, because the node has sent or will send the
same data with InvAckData. An acknowledgement clears its node's bit in an invalidating or recalling entry of
its line, InvAckData also writes memory, and the last acknowledgement frees the way. The retried request then
finds the way free.

A node drops a shared copy without telling the home, and so it acknowledges an Inv for a line that it does not
hold. A node that has sent PutM (state MI_A) answers an Inv with InvAckData and then waits for PutAck in II_A.
Retry and refused return a request to the stable state that it came from (SM_D to S, IS_D and IM_D to I).

Channels
~~~~~~~~

- Each node has one request slot and one response slot per line. The engine takes them in any order, also
  across one node's request and responses, into its inbound queue, and only while the queue has room
  (``in_ready``).
- The inbound queue is a FIFO. A handler starts only when no handler holds the set and every header of the
  previous one has been pushed. Its directory update is one step, and each Inv and its reply are pushed as
  separate steps in any order, each only while the egress queue has room.
- The egress queue is a FIFO, and its head is delivered to its destination node.
- The receiver keeps accepting while its own sends wait (*Planet-PPE interface*, section *Ordering*). An
  answer to an Inv goes into the node's response slot for that line, and the model asserts that the slot is
  free. At most one Inv per node and line is outstanding, because the entry stays transient until that node
  has answered.
- A control packet sets the enable bit once, at any time. While the bit is clear every ordinary message is
  taken in arrival order and pushed back as refused.

Checks
~~~~~~

- Ownership: single writer or multiple readers per line, and an owner is the only sharer of a modified or
  recalling entry of its line.
- Data: every readable copy (S, SM_D, M) holds the last written value, DataS and DataM carry the last written
  value, and memory is current whenever no node owns the line and no InvAckData is on its way.
- Order: a message that its receiver's state does not expect is an error, at the home and at the nodes. So is
  a PutM from a node that is neither the owner nor a node whose Inv crossed it.
- Deadlock: no state without an enabled rule (rumur's deadlock check), and from every state the model can
  return to rest, with both queues empty, no handler running, no send waiting and every line stable (rumur
  liveness).
- Covers show that an eviction of a shared line and of a modified line, a PutM crossing an Inv, an upgrade
  overtaken by an Inv, an upgrade granted at once and a refusal all happen.

Variants
~~~~~~~~

========================  ===============================================================  ========
Switch                    Changed to                                                       Expected
========================  ===============================================================  ========
``INBOUND_IN_ORDER``      handlers of the set start in any order                           pass
``RECEIVER_RULE``         receiver refuses headers while its own send to the engine waits  deadlock
``REFUSE_WHEN_DISABLED``  disabled engine holds messages in the window                     deadlock
``OUTBOUND_IN_ORDER``     headers reach a node in any order                                error
========================  ===============================================================  ========

The first variant shows that the protocol does not need the arrival order of messages to one set. The engine
keeps that order anyway. The protocol does need the order of the headers sent to one node.

What it leaves out
~~~~~~~~~~~~~~~~~~

- More than one set, so handlers of different sets never interleave here. The protocol state of one line does
  not depend on other sets, and the pipeline model covers the interleaving.
- Four ways and 24 nodes. With three nodes the search reaches about 16.6 million states without an error in
  157 s, but the liveness pass does not finish within the five-minute limit, so ``make model`` runs two.
- Fairness. A request can be retried for ever. The liveness check shows only that rest can always be reached.
- The data mover. The line value travels with the header, and the transaction field is not modelled.
- Configuration packets other than the control packet, clearing the enable bit, raw entries and ECC.
- The size of the receiver's buffering at design size, which the specification derives (section *Outbound
  receiver rule*).

Pipeline model
--------------

``pipeline.m`` advances the directory pipeline by one core cycle per rule: S0 select, S1 fetch, S2 read, S3
execute and S4 write, with the contexts, the dispatcher, the four-entry pending-write buffer, the ways, the
reset sweep and configuration packets. It contains only the stalls and bypasses that the specification states.

- Each rule is one cycle. Its inputs are egress back-pressure (S0 stalled or not) and, optionally, one grant of
  a message of any free set to any idle context. Configuration packets arrive between cycles, one at a time.
- A context issues in the cycle after its previous instruction's S3. S0 takes the next ready context after the
  last one to issue, round robin. It has no limit for the pending buffer.
- The end bit is decoded in S1, and the context and its set are free from the next cycle. A grant then loads
  the context, whose first instruction issues once the previous handler's last instruction has left S3.
- A read sends its set to every way in S2, and the ways sample it at the end of the cycle. In S3 each way's
  data is replaced by a pending entry of the same set and way, including the entry that drains in that cycle.
- A write enters the pending buffer at the end of S4. It merges into an entry of the same set and way, except
  into the entry that drains in that cycle, and otherwise takes a new entry. A new entry never reuses the slot
  that drains in the same cycle.
- The oldest entry drains in a cycle with no read in S2 and no raw access.
- The sweep writes one set, every way, per step after reset, in any set order, and no message is granted
  before it ends.
- A configuration packet stops every grant. It acts when every context is idle, S1 to S4 are empty, the
  pending buffer is empty and the sweep has finished. A raw write or raw read goes straight to the array.

Each handler is one of three programs, on the set and way of its message: Lookup (one read), Update (a read,
then a write of the read way) and Reply (one instruction with no directory operation).

The value of an entry is reduced to one bit per copy, which says whether it is the latest write to that set
and way. A write in S4 (or a raw write) makes every other copy of its entry stale, in the array, in the pending
buffer and in reads in flight. This ghost replaces a copy of the directory contents and catches every stale
read, also one whose stale value happens to equal the new one.

=====================  ====================  ==============================  ==============
Item                   Base size             Stress size                     Design
=====================  ====================  ==============================  ==============
Sets                   2                     3                               256
Ways                   2                     1                               4
Contexts               3                     4                               6 (2 to 6)
Pending buffer         4 entries             4 entries                       4
Configuration packets  raw read and write    none                            all
Deadlock check         liveness              stuck states only
=====================  ====================  ==============================  ==============

The base size has two ways, so it checks the per-way merge, and two sets, so that a set can change hands
while another runs. The stress size has four contexts and three sets, the fewest at which reads fill S2 while
three writes are pending.

Checks
~~~~~~

- Data: every read's merged data in S3, for every way, is the latest write, and a raw read returns the latest
  write. A read of an array entry before the sweep has written it is an error (it is undefined in the model).
- Order: no read is in S3 while an older write to its set is in S4, so the compare never misses a write of the
  same cycle.
- Ownership: at most one running handler per set, at most one pending entry per set and way, no
  pending-write buffer overflow, and at most three pending entries (see below).
- Deadlock: at the base size, from every state the pipeline can become idle with every configuration packet
  acted (rumur liveness). At the stress size only rumur's check for stuck states runs.

Pending buffer bound
~~~~~~~~~~~~~~~~~~~~

The buffer never has more than three slots in use, counting the slot that drains in the cycle, whatever the
issue order. This is what lets S0 issue without a limit for the buffer. The models check it as an invariant at
both sizes, and the reason is general. Take a cycle t in which a write enters the buffer, and let u be the last
cycle up to t that started with the buffer empty. Every cycle from u + 1 to t starts with an entry, so each of
them whose S2 holds no read drains one entry. A write that enters at the end of cycle c was in S2 in cycle
c - 2, which therefore held no read. The writes that enter from u + 3 to t are matched one for one by drains
from u + 1 to t - 2, and only those that enter at the end of u, u + 1 and u + 2 are left. Raw accesses never
take the port from a drain, because they act only with the buffer empty, and no handler runs during the sweep.

Three slots are reached (``pipeline_witness_three_pending``), so four entries leave one spare, and two entries
overflow (``pipeline_two_entries_without_issue_rule``). The issue rule that the plan once had (pending count,
plus writes in S2 to S4, plus valid instructions in S1, plus one, at most the buffer size) is kept as the
switch ``ISSUE_RULE``. With four entries it held a ready context back for three cycles in a row
(``pipeline_four_entries_hold_issue``), which is the loss of issue slots that the full-load workload measured.
With eight entries its count is at most 3 + 3 + 1 + 1 = 8, so it never holds back an issue, and
``pipeline_stress_eight_entries_with_issue_rule`` passes with no hold allowed. Its state count is that of the
design, because the rule never acts there.

A merge, or a write beside a draining entry, needs an entry that stays pending, because reads hold S2, until a
later handler of the same set writes it again. Both are reached in the design (the two witness runs), so the
RTL's merge path and the new entry beside a drain are live logic that the testbench must reach. With four
entries and the issue rule neither was reached at the stress size.

Variants and witnesses
~~~~~~~~~~~~~~~~~~~~~~

A witness turns one event into an error, so a failing run shows that the event can happen at that size.

======================================================  ============================================  ================
Run                                                     Changed from the design                       Expected
======================================================  ============================================  ================
``pipeline_drain_not_forwarded``                        S3 compare ignores the entry draining in      stale read
                                                        its cycle
``pipeline_compare_in_s4``                              compare moves to S4                           stale read
``pipeline_barrier_ignores_buffer``                     configuration packet acts with entries        stale raw read
                                                        pending
``pipeline_barrier_ignores_sweep``                      configuration packet acts during the sweep    stale raw read
``pipeline_stress_eight_entries_with_issue_rule``       eight entries and the issue rule, no hold     pass
                                                        allowed
``pipeline_two_entries_without_issue_rule``             two entries                                   overflow
``pipeline_four_entries_hold_issue``                    issue rule, hold of at most two cycles        hold too long
``pipeline_witness_three_pending``                      none, witness on three slots in use           reached
``pipeline_witness_merge``                              none, witness on a merge                      reached
``pipeline_witness_beside_drain``                       none, witness on a write beside the drain     reached
======================================================  ============================================  ================

The first four run at the base size and the others at the stress size.

What it leaves out
~~~~~~~~~~~~~~~~~~

- 256 sets and four ways, six contexts, handlers longer than two instructions, branches, ALUs, registers, the
  tag compare, way selection and ECC. A read names its way, as directory operation 3 does.
- Configuration packets at the stress size. With them the stress size passes with 11,077,697 states in 208 s,
  too close to the five-minute limit on a shared machine, so ``make model`` checks configuration packets at
  the base size only. A packet acts only with the pipeline and the buffer empty, so it cannot meet the three
  pending entries that the stress size adds.
- Liveness at the stress size. It passes with 1,582,807 states in 235 s, again too close to the limit, so
  ``make model`` leaves it to the base size.
- The order of the barrier's two conditions. The model tests an empty pipeline and an empty buffer in the same
  cycle, and its ghost calls a write the latest when it reaches S4, so a barrier that acted with a write still
  in S2 to S4 would not be seen as an error here.
- The egress queue, whose issue condition is the stall input, and the refusal and raw-answer pushes.
- The early first issue of a handler. The model issues a handler's first instruction four cycles after the
  previous handler's last, and the RTL issues it one cycle earlier.
- The dispatch window and its order. The grant takes any idle context and any free set, where the RTL takes the
  lowest idle context and the oldest message, so the model covers more schedules than the RTL has.

Decisions
---------

These are the choices that the models had to make. They belong in the specification.

Protocol:

- Home-centred MSI with the messages and the state codes above. A recall invalidates the owner rather than
  downgrading it.
- A request that finds its line invalidating or recalling, or that needs invalidations first (a GetM with other
  sharers, a request to a line modified by another node, a request whose way holds another line), starts the
  invalidations and is answered Retry, because the 64-bit entry has no room to park the requester.
- An invalidation of a shared line also invalidates the requester when it is a sharer.
- A directory eviction reuses the way only after every acknowledgement, and the retried request then
  allocates it.
- A PutM changes memory only when its sender owns a modified entry of its line. Every PutM gets a PutAck.
- A node answers Inv in every state except II_A, with data from M and MI_A.
- The network outside the block must deliver the headers sent to one node in the order in which they left the
  egress queue. It may reorder a node's requests and responses to the engine. Handlers of one set keep arrival
  order in the engine, but the protocol does not depend on it.
- The receiver of ``out_header`` keeps accepting while its sends to the engine wait, and a disabled engine
  refuses ordinary messages.

Pipeline:

- The S3 compare includes the entry that drains in that cycle, and a write never merges into it.
- A new pending entry never reuses the slot that drains in the same cycle. This is why three slots can be in
  use, and why two entries overflow.
- The pending buffer has four entries and S0 has no limit for it, because at most three slots are ever in use.
  The RTL's room assertion stays.
- The configuration barrier waits for the pipeline, then for an empty buffer and the end of the sweep. Raw
  accesses go straight to the array.

Results
-------

The figures are from one run of ``make model`` from the repository root, on the 15-core build machine with
other jobs running. Times are wall clock and vary by about 20 % with the load (the base pipeline took 150 s
here and 187 s in an earlier run of the same state space). Runs expected to fail use one thread, except the
hold and witness runs, which use four and whose state counts therefore change from run to run.

======================================================  ====================  ==========  ======  =============================
Run                                                     Result                States      Time    Error
======================================================  ====================  ==========  ======  =============================
``protocol``                                            pass                  368,799     7 s
``protocol_inbound_any_order``                          pass                  736,189     13 s
``protocol_no_receiver_rule``                           fails as expected     88,997      2 s     deadlock
``protocol_disabled_holds``                             fails as expected     196         0 s     deadlock
``protocol_outbound_reordered``                         fails as expected     11,164      0 s     recall answered without data
``pipeline``                                            pass                  1,223,522   150 s
``pipeline_stress``                                     pass                  1,582,807   53 s
``pipeline_stress_eight_entries_with_issue_rule``       pass                  1,582,807   71 s
``pipeline_drain_not_forwarded``                        fails as expected     672,134     21 s    read missed the latest
                                                                                                  directory write
``pipeline_compare_in_s4``                              fails as expected     978,026     32 s    read missed the latest
                                                                                                  directory write
``pipeline_barrier_ignores_buffer``                     fails as expected     672,135     21 s    raw read missed the latest
                                                                                                  directory write
``pipeline_barrier_ignores_sweep``                      fails as expected     11          0 s     raw read missed the latest
                                                                                                  directory write
``pipeline_two_entries_without_issue_rule``             fails as expected     837,658     80 s    pending-write buffer overflow
``pipeline_four_entries_hold_issue``                    fails as expected     593,249     13 s    issue rule holds back a ready
                                                                                                  context too long
``pipeline_witness_three_pending``                      fails as expected     822,288     19 s    witness event reached
``pipeline_witness_merge``                              fails as expected     1,281,131   35 s    witness event reached
``pipeline_witness_beside_drain``                       fails as expected     1,542,649   48 s    witness event reached
======================================================  ====================  ==========  ======  =============================

No run of the models as designed found an error, so every counterexample below comes from a variant. The whole
target took 11 minutes.

The pipeline model first ran with the plan's four entries and issue rule. The table compares that with the
design as it stands.

=====================================  ==============================  ==============================
Run                                    Four entries, issue rule        Four entries, no rule
=====================================  ==============================  ==============================
Base size, liveness                    970,694 states, 117 s           1,223,522 states, 150 s
Stress size, configuration packets     5,770,269 states, 103 s         11,077,697 states, 208 s, not
                                                                       in ``make model``
Stress size                            824,515 states, 27 s            1,582,807 states, 53 s
Longest hold of a ready context        three cycles (stress size)      none
Merge and write beside a drain         not reached at stress size      reached
=====================================  ==============================  ==============================

Counterexamples as bench cases
------------------------------

Each failing run gives a trace at model size. The cases below restate them for the testbench at design size.
Unless stated, ``out_ready`` is high and the block has been configured and enabled. Cycles are core cycles,
and a handler's instruction is issued in its S0 cycle.

Receiver rule (``protocol_no_receiver_rule``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: nodes 0 and 1 both read line B, and node 1 then reads line A of the same set, which evicts B (Inv to
both, Retry to node 1). Node 0 receives its DataS and asks to upgrade B, which fills the inbound queue. Node 1
receives its DataS and also asks to upgrade B, but its GetM waits for ``in_ready``. The egress queue now holds
the two Inv headers, so the handler cannot push its Retry and keeps the set, and node 1 refuses the Inv at the
head of the egress queue while its own send waits. Nothing can move again.

- Stimulus: hold ``out_ready`` low and send messages whose handlers each push a header, until the egress queue
  is full, the inbound queue is full and ``in_ready`` is low, with one more header offered on ``in_valid``.
  Keep ``out_ready`` low for 1,000 cycles, then raise it and keep it high without withdrawing the offered
  header.
- Expected: while ``out_ready`` is low, ``in_ready`` stays low, ``out_valid`` stays high with the same header
  and nothing is lost. Once ``out_ready`` is high, the offered header is taken, every header leaves exactly
  once, each handler's headers in program order and each set's handlers in arrival order, and every message
  completes.

Disabled engine (``protocol_disabled_holds``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: before the control packet arrives, two requests fill the inbound queue. A disabled engine that held
them could never take the control packet, and nothing moves again.

- Stimulus: after core reset, with the enable bit clear, send 140 ordinary messages (more than the inbound
  queue and the window hold), then the control packet that sets the enable bit, then more ordinary messages.
- Expected: each of the first 140 comes back as a refused header (type 0x3e, bits [61:56] its type, every
  other bit unchanged), in arrival order, and ``in_ready`` never stays low while ``out_ready`` is high. The
  control packet then acts and the later messages run their handlers.

Outbound order (``protocol_outbound_reordered``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: node 0 writes line A and is sent DataM. Node 1 then reads line B of the same set, so A is recalled and
node 0 is sent Inv. Delivered ahead of the DataM, the Inv finds node 0 still waiting for its data, node 0
acknowledges without data, and the home loses the line's value.

- Stimulus: two messages to one set, offered on consecutive cycles, whose handlers each push a header to the
  same destination node (with the protocol's handlers, a GetM of line A from node 0, then a GetS of line B of
  the same set from node 1). Repeat with ``out_ready`` random.
- Expected: on ``out_header`` every header of the first handler leaves before any header of the second, at
  any ``out_ready`` pattern. Order outside the block is the integrator's part (*Planet-PPE integration
  notes*).

Forwarding from a draining entry (``pipeline_drain_not_forwarded``, ``pipeline_compare_in_s4``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace, in cycles from the S0 of handler A's last instruction (cycle 0), which writes set s, way w: A's context
is free after cycle 1, and handler B (a read of s, w) is granted to another context in cycle 2 and issues its
read in cycle 3. A's write enters the buffer at the end of cycle 4. B's read is in S2 in cycle 5, so the entry
does not drain, and in S3 in cycle 6, when S2 holds no read and the entry drains. A compare that ignores the
draining entry, or one that runs in S4 after the drain, returns the old entry. This is item O2 of *Planet-PPE
design review*.

- Stimulus: two messages to one set back to back. The first handler reads the entry and writes it back
  changed as its last instruction. The second reads the entry and pushes it. Because the RTL grants the
  second message to the lowest idle context, which may be the first handler's own, add read-only handlers on
  other sets so that a read holds S2 in the cycle after the write enters the buffer, and sweep their offset
  over 0 to 7 cycles and their contexts.
- Expected: the second handler pushes the entry that the first wrote, at every offset.

Barrier after a write (``pipeline_barrier_ignores_buffer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: handler A reads and then writes set s, way w, and its write enters the buffer at the end of its S4. An
entry-read packet of s and w arrives next. With every context idle and the pipeline empty but the entry still
pending, a barrier that did not wait for the buffer reads the old entry from the array.

- Stimulus: one message whose handler writes an entry as its last instruction, followed at once by an
  entry-read packet of that set and way. Repeat with an entry-write packet of that entry in place of the read,
  followed by a message whose handler reads the entry and pushes it.
- Expected: the raw-entry answer holds the handler's write with its fresh check bits. The later handler reads
  the raw value, which no drain overwrites.

Barrier during the sweep (``pipeline_barrier_ignores_sweep``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: an entry-read packet arrives right after reset and acts before the sweep has written its set.

- Stimulus: an entry-read packet at the first edge at which ``in_ready`` is high after core reset. Separately,
  an entry-write packet at that edge, followed by an entry-read packet of the same entry.
- Expected: the first answer has bits [63:0] all zero and leaves no earlier than 256 cycles after the reset
  ends. The second answer holds the raw value written, which the sweep has not overwritten.

Three pending entries (``pipeline_two_entries_without_issue_rule``, ``pipeline_witness_three_pending``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: handlers that read and then write their entry are granted to contexts 0, 1 and 2 on three sets in
consecutive cycles, so their writes reach S4 in consecutive cycles t, t + 1 and t + 2. A read-only handler
granted to context 3 has its read in S2 in cycle t + 1, so the first entry cannot drain there. In cycle t + 2
it drains, and the third write needs a new slot, so three slots are in use. With two entries that write
overflows. The design reaches the same three slots (``pipeline_witness_three_pending``), and with the plan's
issue rule the same schedule held a ready context back for three cycles in a row
(``pipeline_four_entries_hold_issue``).

- Stimulus: at least four contexts, messages to three sets offered back to back, each handler reading and
  then writing its entry, followed by a stream of read-only handlers, with ``out_ready`` high. Sweep the
  offset of the read-only stream over 0 to 7 cycles.
- Expected: every read returns the latest write, the RTL's room assertion never fires, and in the full-load
  workload the engine completes one message per 8.0 cycles, so the buffer costs no issue slot.

Merge and write beside a drain (``pipeline_witness_merge``, ``pipeline_witness_beside_drain``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are not faults but events that the design reaches, and that the plan's issue rule kept out of reach at
the stress size. In both traces reads from the other contexts hold S2 for several cycles in a row, so an entry
of set s, way w stays pending until a later handler of the same set writes that entry again. The write merges
into the pending entry, or, when it reaches S4 in the very cycle in which that entry drains, takes a new entry
beside it.

- Stimulus: two handlers of one set back to back, each writing the same way, with read-only handlers on other
  sets offered on every free issue slot so that the drain is starved between the two writes. Sweep the roles
  over the contexts and the offset of the second write over the cycles around the first entry's drain.
- Expected: every later read of the entry, by a handler or by an entry-read packet, returns the second write,
  and the room assertion never fires.

Bench runs
~~~~~~~~~~

Each case is a directed part of one bench run, named below by its plusargs as in ``design.json``. The
scoreboard's checks (every header exactly once, each handler's headers in program order, each set's handlers
in arrival order, values from the reference model) apply in every run. The RTL's assertions, among them those
on the pending-write buffer, are built into every run and stop it when they fire.

================================  ==================================  ====================================================
Counterexample                    Bench run                           Check
================================  ==================================  ====================================================
Receiver rule                     ``test=backpressure``               Once ``in_ready`` has been low for 200 cycles with
                                                                      ``out_ready`` low, it stays low for 1,000 more
                                                                      cycles, while ``out_valid`` stays high with the
                                                                      same header and the offered header stays offered.
                                                                      That header is the next one taken after
                                                                      ``out_ready`` rises, and every message completes.
Disabled engine                   ``test=reset_core``, both seeds     After a core reset, 200 ordinary messages offered
                                                                      from the first edge, ahead of the control packet,
                                                                      come back as refused headers in arrival order, and
                                                                      at least 200 refused headers must be counted.
                                                                      ``in_ready`` must not be low for more than 16 cycles
                                                                      in a row while ``out_ready`` is high and a message
                                                                      is offered (0 seen). After the control packet, 20
                                                                      messages start at address 0 and 40 run the home
                                                                      handlers once the dispatch entries are sent.
Outbound order                    ``test=backpressure``               64 pairs to one set, 32 with ``out_ready`` high in
                                                                      30 % of cycles and 32 with it toggling. The first
                                                                      message is an exclusive read of a shared line
                                                                      (invalidation and grant), the second a shared read
                                                                      that evicts that line (eviction and grant). Every
                                                                      header of the first must leave before any of the
                                                                      second, and all 64 pairs must be checked.
Forwarding from a draining entry  ``test=forwarding``                 Two read-modify-writes of one set back to back,
                                                                      with 0 to 2 probes of other sets ahead of them and
                                                                      readers of other sets offered 0 to 7 cycles later.
                                                                      The second handler must push the entry that the
                                                                      first wrote, at each of the 24 combinations.
Barrier after a write             ``test=config``                     In eight rounds a handler writes an entry as its
                                                                      last instruction and is followed at once by an
                                                                      entry-read packet, or by an entry-write packet, an
                                                                      entry read and a probe. The answer must hold the
                                                                      handler's write with its check bits, and the probe
                                                                      the raw value.
Barrier during the sweep          ``test=reset_core``, both seeds     An entry-read packet at the 5th edge after the
                                                                      release, of an entry written before the reset, must
                                                                      answer zero, and an entry-write packet at that edge
                                                                      must read back unchanged. In every run, no header
                                                                      but a refused one may leave earlier than 255 cycles
                                                                      after the first edge at which ``in_ready`` is high,
                                                                      which is 256 cycles after the reset ends (262 is
                                                                      the nearest seen).
Three pending entries             ``test=forwarding`` and             Read-modify-writes of three sets offered back to
                                  ``test=workload``                   back, readers of other sets offered 0 to 7 cycles
                                                                      later, then a second read-modify-write of each set,
                                                                      which must see the first, and probes of the three.
                                                                      The workload must take at most 8.16 cycles per
                                                                      message (8.0 stated, 8.000 measured).
Merge and write beside a drain    ``test=forwarding``                 Two one-instruction stores to way 2 of one set,
                                                                      with 0 to 2 readers of other sets ahead of the
                                                                      first store and the second offered 0 to 31 cycles
                                                                      after it, over the readers' whole run. An entry
                                                                      read and a probe that hits way 2 must then return
                                                                      the second store.
================================  ==================================  ====================================================

The drain cannot be seen at the ports, so the last sweep aims at a write in the cycle of its entry's drain
without showing that it is reached. Every directed check in the table, all but the workload's rate, was seen
to fail on a bench copy with a wrong expectation or stimulus, for example a model that keeps the directory over
the reset, a dispatch packet ahead of the refused messages, or a pulse of ``out_ready`` during the hold.

Running
-------

``make model`` needs ``rumur``, ``cc`` and ``python3``, and stops with a message if one is missing. For each
run, ``formal/murphi/run_model.py`` writes the variant's model, the generated C, the verifier and its log to
``build/model``, and prints one line per run. A run longer than five minutes counts as a failure. The target
fails if any run does not end as expected, and an expected failure must stop on the named error, so a variant
that can no longer fail is caught too.
