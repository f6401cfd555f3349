Planet-PPE integration notes
============================

Planet-PPE is a flat ASAP7 block, one of the four home-address coherence engines of the node controller. It
takes message headers on its north edge and sends headers on its south edge, both on ``core_clk`` at
800 MHz, and it carries a 528-bit segment of the data mover's ring from its west edge to its east edge on
``fabric_clk`` at 1.0 GHz. The four engines are identical, so one set of views serves every instance.

The port behaviour, header formats and ordering rules are in the note *Planet-PPE interface*. The floorplan
and budgets behind these figures are derived in *Planet-PPE design specification*. Figures marked "to be
measured" are filled from the final routed database.

Outline
-------

==========================  ===================================================================
Item                        Value
==========================  ===================================================================
Die                         200.88 x 133.92 um, 1.5:1, long side west to east, fixed at RTL
                            freeze
Core inset                  2.16 um on each side
Utilization                 53 % after global placement, macros included
Instances                   47,839 after the clock tree and its repair, fill and taps aside
Macros                      2 ``fakeram_256x128``, 4 ``fakeram_256x64``, 4 ``fakeregfile_128x64``
Signal layers               M1 to M7
Supply layers               M8 and M9 carry VDD and VSS only, the top level may not route signals
                            on them over the block
==========================  ===================================================================

Ports
-----

Port budgets count from the mean clock arrival at the block's registers, so the chip times its side against
the same reference. Every input assumes a ``BUFx2_ASAP7_75t_R`` driver and every output a 10 fF load. Minimum
delays are 0 ps on every port in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 14 8 32

   * - Port group
     - Edge
     - Clock
     - Budget
     - Pins
     - Layer and place
   * - ``in_valid``, ``in_header``, ``in_ready``
     - north
     - ``core_clk``
     - 560 ps in and out
     - 130
     - M5, x 64 to 89 um from the core's west edge
   * - ``core_clk``, ``core_rst_n``
     - north
     -
     -
     - 2
     - M5, beside ``in_*``
   * - ``out_valid``, ``out_header``, ``out_ready``
     - south
     - ``core_clk``
     - 625 ps in and out
     - 130
     - M5, x 100 to 125 um
   * - ``fabric_clk``, ``fabric_rst_n``
     - south
     -
     -
     - 2
     - M5, south centre
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - both, by chain
     - 3.0 ns in shift
     - 34
     - M5, west part, x 2 to 8 um
   * - ``ring_in``
     - west
     - ``fabric_clk``
     - 400 ps in
     - 528
     - 302 on M4 and 226 on M6 at two-track spacing, within the south 30 um band
   * - ``ring_out``
     - east
     - ``fabric_clk``
     - 400 ps out
     - 528
     - as ``ring_in``

``in_ready`` and ``out_valid`` come from flops masked only by the synchronised core reset. ``out_ready`` goes
into no more than a pop decision and a flop. The registers on each port's paths lie within 30 ps of their
clock's mean arrival.

Outbound receiver rule
~~~~~~~~~~~~~~~~~~~~~~

The engine stops accepting inbound headers when its inbound queue is full and stops issuing when its egress
queue is full. The receiver of ``out_header`` must therefore keep accepting while its own sends to this engine
are blocked, or two engines that send to each other can deadlock. With its inbound side blocked, an engine can
still send up to (132 + ``CONTEXTS``) x h + 130 headers, where h is the number of headers its handlers push,
and the receiver must hold or pass on that many without waiting for ``in_ready``. The interface note gives the
rule (section *Ordering*), and the model-checking note gives the case that deadlocks without it.

The home protocol also assumes that the headers of this engine reach each node in the order in which they
leave ``out_header``. The network between the engines and the nodes must keep that order per destination.

Clocks and resets
-----------------

==================  ==========  ====================  ================================================
Signal              Frequency   Relationship          Notes
==================  ==========  ====================  ================================================
``core_clk``        800 MHz     asynchronous to       3 % setup uncertainty, 8 ps hold. Gated inside in
                                ``fabric_clk``        two levels. Mean register arrival 469 ps at SS.
``fabric_clk``      1.0 GHz     asynchronous to       clocks only the ring's two ranks. Mean register
                                ``core_clk``          arrival 247 ps at SS.
``core_rst_n``      async       synchronised to       active low, at least 8 ``core_clk`` cycles
                                ``core_clk``
``fabric_rst_n``    async       synchronised to       active low, at least 8 ``fabric_clk`` cycles
                                ``fabric_clk``
==================  ==========  ====================  ================================================

Nothing crosses between the clocks inside the block. Each reset acts on its own domain only, and either may
be applied alone, in mid-traffic, or together with the other. The edges at which each domain enters and
leaves reset, and what the ring's sideband bits carry around a fabric reset, are in the interface note,
section *Resets*. Core reset empties both queues, stops every handler, clears the enable bit and the dispatch
table, and starts a 256-cycle directory sweep. The microcode store keeps its content, so after a core reset
the engine needs only its dispatch entries and a control packet to run again.

Until a configuration packet sets the enable bit, ordinary messages are returned as refused headers (type
``0x3e``), and the sender is expected to resend them.

Scan
----

=========  ===========================  =================================================================
Mode       Pins                         Use
=========  ===========================  =================================================================
``func``   ``scan_en`` = 0,             functional operation. ``scan_out`` has no defined value.
           ``test_mode`` = 0
``shift``  ``scan_en`` = 1,             scan shift at 100 MHz on both clocks. Every clock gate is open and
           ``test_mode`` = 1            the reset synchronisers are bypassed, so the reset pins act
                                        directly and must be held high.
=========  ===========================  =================================================================

Chains 0 to 13 run on ``core_clk`` and chains 14 and 15 on ``fabric_clk``. In shift mode the tester owns 30 %
of the 10 ns cycle at each end of a chain, so ``scan_in`` and ``scan_out`` carry 3.0 ns input and output
delays. Chain lengths are about 414 flops on the core chains and 528 on the fabric chains (to be measured).
The SRAMs are outside the chains, and their contents after a test are undefined.

Ring segment
------------

The ring enters on the west edge and leaves on the east edge within the south 30 um of the core, the ring
band. ``ring_out`` at each ``fabric_clk`` edge carries ``ring_in`` of two edges earlier (interface note,
section *Ring segment*). Rank A stands 40 to 60 um in from the west core edge and rank B 40 to 60 um in from
the east core edge. The port paths to them need about 75 ps on the way in and 115 ps on the way out, of the
570 ps that each 400 ps budget leaves. Neighbouring blocks should line up their ring pins with the same M4 and M6 tracks so that the segment
joins by abutment or short straight wires. The ring's power counts in this block's full-load and IR figures.

Power
-----

The supply is one VDD and one VSS net at 0.63 V at the slow corner, fed by bumps on a 50 um grid over the
block, VDD and VSS alternating as a checkerboard with the first VDD bump 25 um in from the die's south-west
corner. On the 192 x 128 um outline that is six bumps per rail. Each bump lands on the M9 straps under its
footprint.

===============================================  =================  ================
Figure                                           Target             Measured
===============================================  =================  ================
Core-clock standard-cell power at full load      reference          to be measured
Idle ratio (clocks running, no messages)         at most 15 %       to be measured
Quarter-load ratio                               at most 40 %       to be measured
SRAMs enabled in an idle cycle                   none               to be measured
Leakage at SS                                    at most 0.3 mW     to be measured
Static IR drop at full load, per rail            at most 2.4 %      to be measured
SLVT share of instances                          at most 25 %       to be measured
===============================================  =================  ================

The IR limit of 2.4 % at full load is 3 % at 1.25 times full-load power, and it is this block's own share. The
drop of the chip's grid above the bumps adds to it. SRAM power in these figures is the requirements' per-macro
figure weighted by each macro's enable duty in the workload. The kit's SRAM Liberty charges every clock edge
whether the macro is enabled or not, so a chip-level power analysis that reads the block's Liberty must count
the SRAMs the same way to avoid about 30 mW of phantom SRAM power.

Hand-off views
--------------

``make`` builds every view from a clean checkout. Timing views are written in a session with one corner
each, from constraints without a driving cell on the clock ports.

==================================  ==============================================  ================
View                                Content                                         Status
==================================  ==============================================  ================
GDS                                 final layout, macros as the kit's abstracts     to be built
Final netlist                       routed and repaired netlist, scan stitched      to be built
LEF abstract                        outline, pins, obstructions up to M7, supply    to be built
                                    pins on M9
Liberty                             SS (0.63 V, 100 C), TT and FF, one file each    to be built
SPEF                                extracted parasitics at each corner             to be built
SDC                                 ``func`` and ``shift`` modes                    to be built
IR report                           static drop per rail at full load, drop map     to be measured
Power ratios                        idle and quarter-load ratios from the workload  to be measured
==================================  ==============================================  ================

The macro views are typical-only, so every figure that rests on an SRAM path is an estimate.
