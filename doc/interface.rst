Planet-PPE interface
====================

Planet-PPE takes 128-bit message headers on its north port, runs a microcoded handler for each one against a
1,024-entry sparse directory, and sends the headers that the handlers build out of its south port. A 528-bit
segment of the data mover's ring passes from the west edge to the east edge on its own clock. This note gives
everything that is seen at the ports and in the programmer-visible registers, which is enough to write a
testbench and a reference model from. Field positions are also in ``ppe_pkg``.

Ports
-----

Every input is sampled and every output changes on the rising edge of the clock given in the table.

==================  =====  ===========  ==========  ==========================================================
Port                Dir    Width        Clock       Use
==================  =====  ===========  ==========  ==========================================================
``core_clk``        in     1                        core clock, 800 MHz
``core_rst_n``      in     1            async       core reset, active low
``in_valid``        in     1            core        inbound header offered
``in_ready``        out    1            core        inbound queue can take a header
``in_header``       in     128          core        inbound header or configuration packet
``out_valid``       out    1            core        outbound header offered
``out_ready``       in     1            core        receiver takes the outbound header
``out_header``      out    128          core        outbound header
``fabric_clk``      in     1                        ring clock, 1.0 GHz, asynchronous to ``core_clk``
``fabric_rst_n``    in     1            async       ring reset, active low
``ring_in``         in     528          fabric      ring segment from the west neighbour
``ring_out``        out    528          fabric      ring segment to the east neighbour
``scan_en``         in     1                        scan shift enable, 0 in functional mode
``test_mode``       in     1                        test mode, 0 in functional mode
``scan_in``         in     16                       scan chain inputs
``scan_out``        out    16                       scan chain outputs
==================  =====  ===========  ==========  ==========================================================

A transfer takes place on a rising ``core_clk`` edge at which both valid and ready are high. A sender may
offer a header before ready is high and must then hold it unchanged until the transfer. ``in_ready`` may
fall without a transfer only when the block enters reset. In functional mode ``scan_en`` and ``test_mode``
are 0, and ``scan_out`` has no defined value. Scan chains 0 to 13 are clocked by ``core_clk`` and chains 14
and 15 by ``fabric_clk``.

Headers
-------

Inbound and outbound headers share one layout. The hardware reads only the type and the address of an
inbound header. Every other field is for the microcode.

============  ===========  ========================================================================
Bits          Field        Meaning
============  ===========  ========================================================================
[127:122]     type         message type, 0 to 62 for messages, 63 (``0x3f``) for a configuration packet
[121:117]     source       sending node, 0 to 23
[116:112]     destination  receiving node
[111:96]      transaction  transaction identifier
[95:64]       argument     free for the protocol (acknowledgement counts and the like)
[63:56]       reserved     ignored by the hardware on inbound messages
[55:44]       argument     free for the protocol
[43:0]        address      physical address of the line
============  ===========  ========================================================================

The address of a 64-byte line splits into the offset [5:0], the interleave bits [7:6] that picked this engine,
the directory set [15:8] and the tag [43:16] (28 bits).

Three outbound types are produced by the hardware itself.

==============  ======  ================================================================================
Type            Code    Content
==============  ======  ================================================================================
refused         0x3e    the inbound header unchanged, except type = 0x3e and bits [61:56] = its original type
raw entry       0x3d    type 0x3d, bits [79:72] set, [65:64] way, [63:0] the raw 64-bit entry, other bits 0
(microcode)     any     bits [127:64] the result of ALU 1, bits [63:0] the result of ALU 0
==============  ======  ================================================================================

Configuration packets
---------------------

A header of type 63 is a configuration packet. Its operation is in bits [121:118].

==========  ===============  =====================================================================================
Operation   Name             Action
==========  ===============  =====================================================================================
0           control          enable bit = bit [0]
1           code low         bits [63:0] are staged as the low half of a microinstruction.
2           code high        microinstruction at address [72:64] = {bits [63:0], staged low half}
3           dispatch         dispatch table entry [69:64] = {valid [16], start address [8:0]}
4           entry write      directory set [79:72], way [65:64] = bits [63:0], written raw with no check bits made
5           entry read       directory set [79:72], way [65:64] is answered by a raw-entry header on the egress
6 to 15     (none)           the packet is consumed with no effect
==========  ===============  =====================================================================================

Bits that the table does not name, and the control packet's other bits, are ignored.

The staged low half is kept for every later code-high packet until the next code-low packet. A code-high
packet with no code-low packet since reset writes an undefined low half. A microinstruction is therefore
written by a code-low packet followed by a code-high packet.

Every configuration packet is a barrier. It waits in the dispatch window until every older message has
finished its handler, no instruction is in the pipeline, no directory read is outstanding, the directory's
pending-write buffer is empty and the reset sweep has finished. It then acts, and only then may a younger
message start. An entry-read packet also waits for a free egress entry. Its answer is pushed before any
header of a younger message.

Enable bit and refused messages
-------------------------------

The enable bit is cleared by core reset. While it is clear, no handler starts. The dispatch window then takes
its entries strictly in arrival order. A configuration packet acts as above, and an ordinary message is taken
out of the window and sent back on the egress as a refused header, as soon as an egress entry is free. The
sender is expected to resend it later. This keeps configuration packets that arrive behind ordinary messages
from being blocked, so the engine can always be configured, whatever arrives first.

Once the enable bit is set, messages start handlers as described under Ordering.

Dispatch table
--------------

The dispatch table has 64 entries, one per type, each a valid bit and a 9-bit start address. Core reset
clears every valid bit. A message whose type has no valid entry starts its handler at address 0, which the
configuration provides and which normally answers with an error header.

Microinstructions
-----------------

The microcode store holds 512 microinstructions of 128 bits. It is not reset, and its content is undefined
after power-up. A microinstruction has these fields.

============  ==========  ==================================================================================
Bits          Field       Meaning
============  ==========  ==================================================================================
[127]         end         the handler ends after this instruction, and the branch field is ignored
[126:125]     branch      0 next (PC + 1), 1 jump to target, 2 target if the flag of ALU 0 is set else PC + 1,
                          3 sixteen-way: {target [8:4], bits [3:0] of the result of ALU 0}
[124:116]     target      branch target
[115:114]     directory   0 none, 1 read, 2 write to the way in the status register, 3 write to way [113:112]
[113:112]     way         way for directory operation 3
[111]         push        push {result 1, result 0} onto the egress queue
[110]         write 0     write the result of ALU 0 to register [109:107]
[109:107]     dest 0
[106]         write 1     write the result of ALU 1 to register [105:103]
[105:103]     dest 1
[102:99]      source A    operand A of ALU 0 (read port 0)
[98:95]       source B    operand B of ALU 0 (read port 1)
[94:91]       source C    operand A of ALU 1 (read port 2)
[90]          b1 select   operand B of ALU 1: 0 the value of source B, 1 the immediate
[89:74]       immediate   16 bits, zero-extended to 64
[73:51]       ALU 0       ALU control
[50:28]       ALU 1       ALU control
[27:0]        reserved    must be zero
============  ==========  ==================================================================================

PC + 1 wraps from 511 to 0.

Operand sources
~~~~~~~~~~~~~~~

=======  =================================================================
Code     Value
=======  =================================================================
0 to 7   registers r0 to r7 of the context
8        header bits [63:0] of the context's message
9        header bits [127:64] of the context's message
10       directory entry register
11       directory status register
12       the immediate
13       the context number
14, 15   zero
=======  =================================================================

ALU control
~~~~~~~~~~~

The 23-bit ALU control is {op [22:20], condition [19:18], rotate [17:12], mask lsb [11:6], mask msb [5:0]}.
Each ALU first forms the field F = rotate_right(B, rotate) AND M, where the mask M has ones in bits lsb to msb
inclusive (M is zero when msb < lsb). All arithmetic is modulo 2^64.

====  ===========  ===============================================================
Op    Name         Result R
====  ===========  ===============================================================
0     extract      F
1     insert       (A AND NOT M) OR F
2     add          A + F
3     subtract     A - F
4     set bit      A OR (1 << F[5:0])
5     clear bit    A AND NOT (1 << F[5:0])
6     find first   index of the lowest set bit of F, or 64 when F is zero
7     count        number of set bits in F
====  ===========  ===============================================================

The flag of each ALU is taken from R by the condition: 0 R = 0, 1 R != 0, 2 R[63] = 1, 3 R[63] = 0. Only the
flag of ALU 0 is used (by branch 2).

Registers
~~~~~~~~~

Each context has eight 64-bit registers r0 to r7, the 128-bit header of its message, a directory entry
register and a directory status register. The registers r0 to r7 and the directory registers are not
cleared when a new message is dispatched, and their values are undefined after reset. When both results
write the same register, the result of ALU 1 is kept. An instruction always sees every result of the
previous instruction of its context, so the microcode needs no delay slots.

Directory
---------

The directory has 256 sets of four ways. An entry is 64 bits.

========  =============  ========================================================
Bits      Field          Meaning
========  =============  ========================================================
[27:0]    tag            address bits [43:16]
[31:28]   state          0 is invalid, other codes belong to the protocol
[55:32]   sharers        one bit per node, node n in bit 32 + n
[56]      spare
[63:57]   check          SEC-DED check bits
========  =============  ========================================================

SEC-DED code
~~~~~~~~~~~~

The 57 data bits d[56:0] are placed, in increasing order, at the positions 1 to 63 of a Hamming code that are
not powers of two (d[0] at position 3, d[1] at 5, d[2] at 6, d[3] at 7, d[4] at 9 and so on). Check bit c[i],
for i = 0 to 5, is the exclusive OR of the data bits whose position has bit i set. The overall parity p is the
exclusive OR of all 57 data bits and the six check bits. The entry stores c[i] in bit 57 + i and p in bit 63.

On a read, the syndrome s is the stored c exclusive-ORed with c recomputed from the stored data, and q is the
exclusive OR of all 64 stored bits. With q = 0 and s = 0 there is no error. With q = 1 there is a single error,
at position s (s = 0 names the parity bit itself), and it is corrected. With q = 0 and s != 0 there is a
double error, which cannot be corrected, and the data is used as stored.

Directory instructions
~~~~~~~~~~~~~~~~~~~~~~

A directory read looks up the set and the tag of the context's own message (header bits [15:8] and [43:16])
in all four ways. A way hits when its state, after correction, is not zero and its tag equals the message's
tag. The status register receives:

========  ===============================================================================
Bits      Meaning
========  ===============================================================================
[0]       hit
[2:1]     the lowest hitting way, else the lowest way whose state is zero, else tag bits [1:0]
[3]       a single error was corrected in one of the four ways
[4]       one of the four ways holds a double error
[8:5]     way w has a non-zero state, in bit 5 + w
[63:9]    zero
========  ===============================================================================

The entry register receives the corrected entry of the way in status bits [2:1]. Its check bits [63:57] are
as stored, so an error in a check bit stays visible there. The entry is not written back by the read. A corrected error stays in the array until the entry is
next written.

A directory write stores bits [56:0] of the result of ALU 1 with fresh check bits, at the set of the context's
message and the way in status bits [2:1] (operation 2) or in instruction bits [113:112] (operation 3). A read
by any later instruction, of any context, returns the written value. Every entry that a handler writes is
therefore seen by the next handler of the same set.

Core reset starts a sweep that writes every entry of the directory invalid (all 64 bits zero, which carries
correct check bits) in 256 cycles. No handler starts and no configuration packet acts before it ends.

Ordering
--------

Messages and configuration packets are taken from the inbound queue in arrival order into a four-entry
dispatch window. A message starts its handler on an idle context when no running handler holds the same
directory set and no configuration packet is older than it in the window. The oldest message that can start
does start, so a message that waits for its set does not hold up messages to other sets. Each context runs one
handler at a time, and issues at most one microinstruction every four cycles within a handler. The first
instruction of its next handler can issue three cycles after the previous handler's last. A message goes to
the lowest-numbered idle context, which the microcode can read as the context number. The sequencer issues one
microinstruction per cycle, from the contexts that are ready, in round-robin order.

The outcome where requests meet on one resource is as follows.

======================================================  ==========================================================
Case                                                    Outcome
======================================================  ==========================================================
Two messages to one directory set                       handled one after the other in arrival order. Every header
                                                        and directory write of the first comes before any of the
                                                        second's.
Messages to different sets                              handlers run interleaved. The order of their outbound
                                                        headers is free, but each handler's own headers leave in
                                                        its program order.
A configuration packet and older messages               every older handler has finished, with its directory
                                                        writes visible to a raw entry read, before the packet acts
A configuration packet and younger messages             a younger handler starts only after the packet has acted,
                                                        and uses the new microcode, dispatch entry or enable bit
Two configuration packets                               act in arrival order
A handler's directory write and the next read of the    the read returns the written value, whether the write is
same entry                                              still waiting in the pending-write buffer, is being
                                                        written to the array in that cycle, or has been written
Both results of one instruction to one register         the result of ALU 1 is kept
A raw entry write and later directory reads             later reads see the raw value, including a corrupted
                                                        check field
Egress queue full                                       no header is lost. The sequencer stops issuing until the
                                                        queue has room, and the inbound queue may then fill and
                                                        ``in_ready`` fall.
Inbound queue full                                      ``in_ready`` is low and nothing is accepted
======================================================  ==========================================================

The inbound and outbound queues hold 128 headers each. The outbound 128 include the output register and its
skid, so at most 128 wait for ``out_ready``. Because the engine can stop accepting headers while its outbound
queue is full, a circular wait between two engines is possible unless one side breaks it. The receiver of
``out_header`` must keep accepting headers while its own sends to this engine are blocked, and needs buffering
sized for that. The model-checking note gives the case that deadlocks without this rule.

Throughput
----------

A handler of eight microinstructions takes 31 cycles on its context when the next handler follows at once, so
with ``CONTEXTS`` contexts the engine completes one message every 31 / ``CONTEXTS`` cycles, and at best one
every 8 cycles, the issue rate. The directory loop is five cycles from issue to the status and entry
registers, and the branch loop is four, so neither stalls a context that issues every fourth cycle.

Resets
------

Each reset pin is synchronised in its own clock domain. Assertion and release both take effect on clock edges.
Counting the rising edges of the domain's clock after the pin changes (the edge at which it changes, if any,
not counted):

- from the 2nd edge after ``core_rst_n`` falls, the core domain is in reset. ``in_ready`` and ``out_valid``
  are low from that edge on, and every control register takes its reset value from the 3rd edge. Headers
  transferred at the 1st and 2nd edge are taken into the queue and then lost with it.
- the core domain leaves reset at the 4th edge after ``core_rst_n`` rises. ``in_ready`` is high from that edge
  on, so a header can be transferred at the 5th edge. The directory sweep then takes 256 cycles.
- core reset empties both queues and the window, stops every handler, clears the enable bit and the dispatch
  table and starts the sweep. The microcode store keeps its content.
- ``fabric_rst_n`` works the same way on ``fabric_clk``, with the same edge counts. Both ranks of sideband
  bits take zero at every edge from the 3rd after the fall to the 4th after the rise. So ``ring_out[527:512]``
  is zero after the 3rd edge following the fall, sideband values sampled at ``ring_in`` from the 2nd edge
  after the fall to the 4th edge after the rise are not carried, and the value sampled at the 5th edge after
  the rise is the first to appear again, after the 6th. The data bits [511:0] are not reset and keep
  flowing.
- each reset acts on its own domain only. The other domain keeps running and its port behaviour does not
  change.
- the minimum reset pulse is 8 cycles of the domain's own clock. Shorter pulses are not supported.

In test mode (``test_mode`` = 1) the synchronisers are bypassed and the pins act directly on the domains.

Ring segment
------------

Outside reset, ``ring_out`` at each ``fabric_clk`` edge carries the value that ``ring_in`` had at the edge two
cycles earlier: a word sampled at edge n appears on ``ring_out`` after edge n + 1 and is taken by the
neighbour at edge n + 2. Nothing on the ring crosses to ``core_clk``.

Idle behaviour
--------------

The engine is idle when both queues and the window are empty, no handler runs, the pending-write buffer is
empty and the sweep has finished. No SRAM is enabled in an idle cycle, and every enable of an SRAM belongs
to a transfer on that SRAM in the same cycle.
