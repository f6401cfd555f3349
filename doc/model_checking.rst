Planet-PPE model checking
=========================

The home coherence protocol that the engine's microcode runs, and the directory pipeline that reads and writes
the protocol's state, are checked with two Murphi models before their RTL. The models are in
``formal/murphi`` and run on rumur (Debian package ``rumur``), whose generated verifier we compile with
``cc -O2 -mcx16`` and run on four threads. ``make model`` builds and runs both models and their variants
outside CI, and writes everything under ``build/model``. The formats and ordering rules the models rely on are
those of *Planet-PPE interface*, and the pipeline is that of *Planet-PPE design specification*, section
*Directory pipeline*.

Each model is run at the smallest size at which requests meet on one line, one set or one pending entry. Idle
fields (empty queue slots, the line value of an invalid copy, the set of an idle context, an empty stage) are
undefined in Murphi, so that states differing only in dead data are one state.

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
Egress queue                      2 headers                   128
Handlers running                  1 (one set)                 one per set
Configuration packets             one control packet          any
================================  ==========================  ===================================

One way and two lines make a new line evict a tracked one. Two nodes are the fewest at which a writer meets a
reader or a second writer.

Protocol
~~~~~~~~

The protocol is a home-centred MSI. All data and all invalidation acknowledgements pass through the home.
There is no forwarding between nodes, and a node never needs more than one transient state per line.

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

A PutM from the owner of a modified entry writes memory, frees the way and answers PutAck. Any other PutM has
crossed an Inv, so it is answered PutAck and its data is dropped, because the node has sent or will send the
same data with InvAckData. An acknowledgement clears its node's bit in an invalidating or recalling entry of
its line, InvAckData also writes memory, and the last one frees the way. The retried request then finds the
way free.

A node drops a shared copy without telling the home and acknowledges an Inv for a line it does not hold. A node
that has sent PutM (state MI_A) answers an Inv with InvAckData and then waits for PutAck in II_A. Retry and
refused return a request to the stable state it came from (SM_D to S, IS_D and IM_D to I).

Channels
~~~~~~~~

- Each node has one request slot and one response slot per line. The engine takes them in any order, also
  across one node's request and responses, into its inbound queue, and only while the queue has room
  (``in_ready``).
- The inbound queue is a FIFO. A handler starts only when no handler holds the set and every header of the
  previous one has been pushed. Its directory update is one step, and each Inv and its reply are pushed as
  separate steps in any order, each only while the egress queue has room.
- The egress queue is a FIFO, and its head is delivered to its destination node.
- The receiver keeps accepting while its own sends wait (the rule of the interface note, section
  *Ordering*). An answer to an Inv goes into the node's response slot for that line, and the model asserts the
  slot is free. There is at most one Inv per node and line outstanding, because the entry stays transient
  until that node has answered.
- A control packet sets the enable bit once, at any time. While the bit is clear every ordinary message is
  taken in arrival order and pushed back as refused.

Checks
~~~~~~

- A message that its receiver's state does not expect is an error, at the home and at the nodes. So is a PutM
  from a node that is neither the owner nor a node whose Inv crossed it.
- Single writer or multiple readers per line.
- Every readable copy (S, SM_D, M) holds the last written value, the value carried by DataS and DataM is the
  last written value, and memory is current whenever no node owns the line and no InvAckData is on its way.
- An owner is the only sharer of a modified or recalling entry of its line.
- No state without an enabled rule (rumur's deadlock check), and from every state the model can return to
  rest: queues empty, no handler running, no send waiting and every line stable (rumur liveness).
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

The first variant shows that the protocol itself does not need the arrival order of messages to one set. The
engine keeps that order anyway (interface note, section *Ordering*). The protocol does need the order of the
headers sent to one node.

What it leaves out
~~~~~~~~~~~~~~~~~~

- More than one set, so handlers of different sets never interleave here. The protocol state of one line does
  not depend on other sets, and the pipeline model covers the interleaving.
- Four ways and 24 nodes. We ran three nodes once: 16,573,913 states and no error in 555 s, beyond the
  five-minute limit, so it is not part of ``make model``.
- Fairness. A request can be retried for ever. The liveness check shows only that rest can always be reached.
- The data mover. The line value travels with the header, and the transaction field is not modelled.
- Configuration packets other than the control packet, clearing the enable bit, raw entries and ECC.
- The size of the receiver's buffering at design size, which the specification derives (section *Outbound
  receiver rule*).

Pipeline model
--------------

``pipeline.m`` advances the directory pipeline one core cycle per rule: S0 select, S1 fetch, S2 read, S3
execute and S4 write, the contexts, the dispatcher, the pending-write buffer, the ways, the reset sweep and
configuration packets. It contains only the stalls and bypasses the specification states.

- Each rule is one cycle. Its inputs are egress back-pressure (S0 stalled or not) and, optionally, one grant of
  a message of any free set to any idle context. Configuration packets arrive between cycles, one at a time.
- A context issues in the cycle after its previous instruction's S3. S0 takes the next ready context after the
  last one to issue, round robin, and issues only while the issue rule holds.
- The end bit is decoded in S1, and the context and its set are free from the next cycle. A grant then loads the
  context, whose first instruction takes its next issue slot.
- A read sends its set to every way in S2, and the ways sample it at the end of the cycle. In S3 each way's
  data is replaced by a pending entry of the same set and way, including the entry that drains in that cycle.
- A write enters the pending buffer at the end of S4. It merges into an entry of the same set and way, except
  into the entry that drains in that cycle, and then takes a new entry. A new entry never reuses the slot that
  drains in the same cycle.
- The oldest entry drains in a cycle with no read in S2 and no raw access.
- The sweep writes one set, every way, per cycle after reset, and no message is granted before it ends.
- A configuration packet stops every grant. It acts when every context is idle, S1 to S4 are empty, the
  pending buffer is empty and the sweep has finished. A raw write or raw read goes straight to the array.

Each handler is one of three programs, on the set and way of its message: Lookup (one read), Update (a read,
then a write of the read way) and Reply (one instruction with no directory operation).

The value of an entry is reduced to one bit per copy: whether it is the latest write to that set and way in
program order. A write in S4 (or a raw write) makes every other copy of its entry stale, in the array, in the
pending buffer and in reads in flight. This ghost replaces a copy of the directory contents and catches every
stale read, also one whose stale value happens to equal the new one.

=====================  ====================  ==============================  ==============
Item                   Base size             Stress size                     Design
=====================  ====================  ==============================  ==============
Sets                   2                     3                               256
Ways                   2                     1                               4
Contexts               3                     4                               4 (2 to 6)
Pending buffer         4 entries             4 entries                       4
Configuration packets  raw read and write    raw read and write              all
Liveness check         yes                   no (bounded hold instead)       
=====================  ====================  ==============================  ==============

The base size has two ways, so it checks the per-way merge, and two sets, so that a set can change hands while
another runs. The stress size has four contexts and three sets, the fewest at which reads fill S2 while three
writes are pending. Its two-way version did not finish in 600 s.

Checks
~~~~~~

- Every read's merged data in S3, for every way, is the latest write in program order, and a raw read returns
  the latest write.
- No read is in S3 while an older write to its set is in S4, so the compare never misses a write of the
  same cycle.
- No pending-write buffer overflow, at most one entry per set and way, and at most one running handler per
  set.
- At most three pending entries (see below).
- A read of an array entry before the sweep has written it is an error (it is undefined in the model).
- Base size: from every state the pipeline can become idle with every configuration packet acted (rumur
  liveness). Stress size: the issue rule never holds back a ready context for more than three consecutive
  cycles without egress back-pressure, which rules out a deadlock of the issue rule.

Pending buffer bound
~~~~~~~~~~~~~~~~~~~~

The buffer never holds more than three entries, with or without the issue rule's pending term, and the models
check this as an invariant at both sizes. The reason is general. Let cycle u be the last cycle, up to cycle t,
in which the buffer was empty. From u + 1 to t the buffer is never empty, so every cycle whose S2 holds no read
drains one entry. An entry added at the end of a cycle comes from a write that was in S2 two cycles before,
which was a cycle without a read. Each write that passed S2 from u + 1 to t - 2 is therefore matched by a
drain, and only the writes in S2 at u - 2, u - 1 and u are left, so at most three entries are valid after
cycle t. Raw accesses and the sweep never take the port from a drain, because they use the ways only while the
buffer is empty.

With the pending term and four entries the rule still holds a ready context back for up to three cycles at the
stress size, with no merge ever happening there. With eight entries, which the design had for a time, the term
can never hold back an issue, because the count is at most 3 + 3 + 1 + 1.

Variants and witnesses
~~~~~~~~~~~~~~~~~~~~~~

============================  =========================================================  ==============
Switch                        Changed to                                                 Expected
============================  =========================================================  ==============
``FORWARD_DRAINING``          the S3 compare ignores the entry that drains in its cycle  stale read
``COMPARE_STAGE``             the compare moves to S4                                    stale read
``BARRIER_WAITS_FOR_BUFFER``  a configuration packet acts with entries still pending     stale raw read
``BARRIER_WAITS_FOR_SWEEP``   a configuration packet acts during the sweep               stale raw read
``ISSUE_RULE``                no pending term, stress size                               pass
``PENDING_DEPTH``             eight entries, stress size, no hold allowed                pass
``PENDING_DEPTH``             two entries without the pending term, stress size          overflow
``HOLD_LIMIT``                two cycles, stress size                                    hold too long
``WITNESS``                   three entries pending, stress size                         reached
``WITNESS``                   merge, stress size without the pending term                reached
``WITNESS``                   write beside the draining entry, same                      reached
============================  =========================================================  ==============

A witness turns one event into an error, so a failing run shows that the event can happen. The merge and the
write beside a draining entry are reached only without the pending term. With it, at the stress size and
without configuration packets, a run with either witness passes (824,515 states, 28 s and 30 s).

What it leaves out
~~~~~~~~~~~~~~~~~~

- 256 sets and four ways, handlers longer than two instructions, branches, ALUs, registers, the tag compare,
  way selection and ECC. A read names its way, as directory operation 3 does.
- The egress queue, whose issue condition is the stall input, and the refusal and raw-answer pushes.
- The dispatch window and its order. The grant takes any idle context and any free set (the RTL takes the
  lowest idle context and the oldest message), which covers more schedules than the RTL has.
- Liveness at the stress size, because rumur's liveness pass would take far beyond five minutes there. The
  bounded-hold check replaces it.

Decisions
---------

These are the choices the models had to make. They belong in the specification.

Protocol:

- Home-centred MSI with the messages and the state codes above. A recall invalidates the owner rather than
  downgrading it.
- A request that finds its line invalidating or recalling, or that needs invalidations first (a GetM with other
  sharers, a request to a line modified by another node, a request whose way holds another line), starts the
  invalidations and is answered Retry, because the entry has no room to park the requester.
- An invalidation of a shared line also invalidates the requester when it is a sharer.
- A directory eviction reuses the way only after every acknowledgement, and the retried request then
  allocates it.
- A PutM changes memory only when its sender owns a modified entry of its line. Every PutM gets a PutAck.
- A node answers Inv in every state except II_A, with data from M and MI_A.
- The network outside the block must deliver the headers sent to one node in the order they left the egress
  queue. It may reorder a node's requests and responses to the engine. Handlers of one set keep arrival
  order in the engine, but the protocol does not depend on it.
- The receiver of ``out_header`` keeps accepting while its sends to the engine wait, and a disabled engine
  refuses ordinary messages.

Pipeline:

- The S3 compare includes the entry that drains in that cycle, and a write never merges into it.
- A new pending entry never reuses the slot that drains in the same cycle.
- The configuration barrier waits for the pipeline, then for an empty buffer and the end of the sweep. Raw
  accesses go straight to the array.
- The issue rule's pending term is correct but never needed. The design has dropped it and keeps four
  entries (three is the bound), which gives back the issue slots it cost without the area of eight entries.
  The RTL's room assertion stays.

Results
-------

Runs of ``make model``, four threads for a run that should pass and one thread for one that should fail, so that
its trace is the same every time. The witness and hold runs use four threads, so their state counts change a
little from run to run. Times are wall clock on the 15-core machine with other jobs running.

===========================================  =================  =========  =====  ==============================================
Run                                          Result             States     Time   Error
===========================================  =================  =========  =====  ==============================================
``protocol``                                 pass               368,799    7 s
``protocol_inbound_any_order``               pass               736,189    16 s
``protocol_no_receiver_rule``                fail, as expected  88,997     2 s    deadlock
``protocol_disabled_holds``                  fail, as expected  196        0 s    deadlock
``protocol_outbound_reordered``              fail, as expected  11,164     0 s    recall answered without data
``pipeline``                                 pass               970,694    124 s
``pipeline_stress``                          pass               5,770,269  99 s
``pipeline_stress_without_issue_rule``       pass               1,582,807  55 s
``pipeline_stress_eight_entries``            pass               1,582,807  78 s
``pipeline_drain_not_forwarded``             fail, as expected  670,550    22 s   read missed the latest directory write
``pipeline_compare_in_s4``                   fail, as expected  937,562    34 s   read missed the latest directory write
``pipeline_barrier_ignores_buffer``          fail, as expected  670,551    24 s   raw read missed the latest directory write
``pipeline_barrier_ignores_sweep``           fail, as expected  11         0 s    raw read missed the latest directory write
``pipeline_two_entries_without_issue_rule``  fail, as expected  837,658    83 s   pending-write buffer overflow
``pipeline_issue_hold_bound``                fail, as expected  788,952    25 s   issue rule holds back a ready context too long
``pipeline_witness_three_pending``           fail, as expected  666,435    16 s   witness event reached
``pipeline_witness_merge``                   fail, as expected  1,547,337  53 s   witness event reached
``pipeline_witness_beside_drain``            fail, as expected  1,259,165  36 s   witness event reached
===========================================  =================  =========  =====  ==============================================

No run of the models as designed found an error, so the counterexamples below all come from the failing
switches. The whole target takes about 12 minutes.

Counterexamples as bench cases
------------------------------

Each failing switch gives a trace at model size. The cases below restate them for the testbench at design
size. Unless stated, ``out_ready`` is high and the block has been configured and enabled.

Receiver rule (``protocol_no_receiver_rule``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: nodes 0 and 1 both read line B and then line A, which evicts B (Inv to both, Retry to node 1). While the
egress queue holds DataS and two Inv headers, both nodes ask to upgrade B. The inbound queue fills with node 0's
messages, node 1's GetM waits for ``in_ready``, so node 1 refuses its Inv at the head of the egress queue, and
the handler that still has to push Retry holds the set.

- Stimulus: hold ``out_ready`` low and send messages whose handlers each push a header until the egress queue
  is full, the inbound queue is full and ``in_ready`` is low, with one more header offered on ``in_valid``. Keep
  ``out_ready`` low for 1,000 cycles, then raise it and keep it high without withdrawing the offered header.
- Expected: while ``out_ready`` is low, ``in_ready`` stays low, ``out_valid`` stays high with the same header
  and nothing is lost. Once it is high, every header leaves once, in handler order, the offered header is
  taken and every message completes.

Disabled engine (``protocol_disabled_holds``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: before the control packet arrives, two requests fill the inbound queue. If a disabled engine holds
them, the control packet can never enter and nothing moves again.

- Stimulus: after reset, with the enable bit clear, send 200 ordinary messages and then the control packet
  that sets the enable bit, then more ordinary messages.
- Expected: each of the first 200 comes back as a refused header (type 0x3e, bits [61:56] its type, every other
  bit unchanged), in arrival order. The control packet then acts and the later messages run their handlers.

Outbound order (``protocol_outbound_reordered``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: node 0 gets line A modified (DataM to node 0). Node 1 then reads line B of the same set, so A is
recalled (Inv to node 0). Delivered out of order, the Inv finds node 0 still waiting for DataM, node 0
acknowledges without data, and the home loses the line's data.

- Stimulus: two messages to one set, offered on consecutive cycles, whose handlers each push a header to
  node 0 (with the protocol's handlers, a GetM of line A from node 0 and then a GetS of A from node 1).
- Expected: on ``out_header`` the first handler's header to node 0 leaves before the second's, at any
  ``out_ready`` pattern.

Forwarding from a draining entry (``pipeline_drain_not_forwarded``, ``pipeline_compare_in_s4``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace, cycles counted from the first grant: handler A (read, then write of way w, which ends it) on context 0
issues its read in cycle 1 and its write in cycle 5. Its end bit frees set s in cycle 6, and handler B (a read
of set s) is granted to context 1 in cycle 7 and issues in cycle 8. A's write enters the buffer at the end of
cycle 9, B's read is in S2 in cycle 10 and in S3 in cycle 11, and the entry drains in cycle 11 because no read
is in S2. A compare that ignores the draining entry, or runs in S4, returns the old entry. This is the case of
item O2 in the design review.

- Stimulus: with no other traffic, two messages to one set back to back. The first handler reads the entry and
  writes it back changed as its last instruction. The second reads the entry and pushes it.
- Expected: the second handler's pushed entry is the one the first wrote.

Barrier after a write (``pipeline_barrier_ignores_buffer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: handler A writes set s, way w, in cycle 5 (S0) and the write enters the buffer at the end of cycle 9. A
raw entry read of s and w arrives after cycle 9 and, with the pipeline empty but the entry still pending, reads
the array.

- Stimulus: one message whose handler writes an entry as its last instruction, followed at once by an
  entry-read packet of that set and way. Repeat with an entry-write packet, followed by a message whose handler
  reads the entry and pushes it.
- Expected: the raw-entry answer holds the handler's write. The later handler reads the raw value, which no
  drain overwrites.

Barrier during the sweep (``pipeline_barrier_ignores_sweep``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: a raw entry read arrives in the first cycle after reset and acts before the sweep has written its set.

- Stimulus: an entry-write packet in the first cycle after core reset, then an entry-read packet of the same
  entry. Separately, an entry-read packet in the first cycle after core reset.
- Expected: the first answer holds the raw value written. The second answer is all zeros and comes after the
  sweep has finished (256 cycles).

Pending buffer at its bound (``pipeline_issue_hold_bound``, witnesses)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: three handlers that read and then write are granted to contexts 0, 1 and 2 on three sets in
consecutive cycles, so their writes pass S2 in consecutive cycles. The contexts that finish get handlers that
only read, so reads hold S2 while the three writes enter the buffer. The buffer reaches three entries. With the
pending term the issue rule holds a ready context back for three cycles, and with two entries and no term the
third write overflows.

- Stimulus: four contexts, messages to three sets granted back to back, each handler reading and writing its
  entry, followed by a stream of read-only handlers to the same sets, with ``out_ready`` high.
- Expected: every read returns the latest write, the RTL's room assertion never fires, and the buffer is never
  above three entries.

Running
-------

``make model`` needs ``rumur``, ``cc`` and ``python3``, and stops with a message if one is missing. For each run
``formal/murphi/run_model.py`` writes the variant's model, the generated C, the verifier and its log to
``build/model``, and prints one line per run. A run longer than five minutes counts as a failure. The target
fails if any run does not end as expected, and an expected failure must stop on the named error, so a model
that can no longer fail is caught too.
