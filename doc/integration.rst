Planet-PPE integration notes
============================

Planet-PPE is a flat ASAP7 block, one of the four home-address coherence engines of the node controller. It
takes message headers on its north edge and sends headers on its south edge, both on ``core_clk`` at
800 MHz, and it carries a 528-bit segment of the data mover's ring from its west edge to its east edge on
``fabric_clk`` at 1.0 GHz. The four engines are identical, so one set of views serves every instance.

The port behaviour, header formats and ordering rules are in the note *Planet-PPE interface*. The floorplan
and budgets behind these figures are derived in *Planet-PPE design specification*. Measured figures come from
the release run ``release_attempt_10`` of release 1.0 (``make signoff`` from a clean clone of commit
``49bc2f1``) and the whole sign-off run on its filled database, which ended SIGNOFF PASS, unless a row names
another run.

Outline
-------

==========================  ===================================================================
Item                        Value
==========================  ===================================================================
Die                         200.88 x 133.92 um, 1.5:1, long side west to east, origin at the
                            south-west corner
Core inset                  2.16 um on each side
Utilization                 53.0 % after global placement, 56.5 % final, macros included
Instances                   47,879 placed cells, fill and taps aside
Macros                      2 ``fakeram_256x128``, 4 ``fakeram_256x64``, 4 ``fakeregfile_128x64``
Signal layers               M1 to M7, obstructed over the whole outline in the abstract
Supply layers               M8 and M9 carry VDD and VSS only. The chip must not route signals on
                            them over the block.
==========================  ===================================================================

Pins
----

Pins are 192 nm deep and 24 nm wide, 32 nm on M6, at two-track spacing or wider. Coordinates are pin centres
in um from the die's south-west corner, as in the LEF abstract.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 8 46

   * - Pins
     - Edge
     - Layer
     - Count
     - Place
   * - ``in_valid``, ``in_ready``, ``in_header``
     - north
     - M5
     - 130
     - x 66.16 to 90.92, in that order, above the inbound queue macros
   * - ``core_clk``, ``core_rst_n``
     - north
     - M5
     - 2
     - x 91.88 and 92.84
   * - ``out_valid``, ``out_ready``, ``out_header``
     - south
     - M5
     - 130
     - x 102.16 to 126.92, in that order, below the egress queue macros
   * - ``test_mode``, ``scan_en``, ``fabric_rst_n``, ``fabric_clk``
     - south
     - M5
     - 4
     - x 98.17, 99.13, 100.09 and 101.05
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - 32
     - x 4.14 to 7.02 and 7.21 to 10.09
   * - ``ring_in``
     - west
     - M4, M6
     - 528
     - 302 on M4 and 226 on M6, y 2.22 to 31.12, within the ring band
   * - ``ring_out``
     - east
     - M4, M6
     - 528
     - as ``ring_in``, on the same tracks

Neighbouring blocks should put their ring pins on the same M4 and M6 tracks, so that the segment joins by
abutment or by short straight wires.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers, not from the clock pin. The chip
must time its side of each port against that same reference, which the block's SDC names on a register whose
arrival lies at the mean. Every input assumes a ``BUFx2_ASAP7_75t_R`` driver and every output a 10 fF load.
Minimum delays are 0 ps on every port.

=============================================  ==============  ======================  ===============
Ports                                          Clock           Budget outside (func)   Budget (shift)
=============================================  ==============  ======================  ===============
``in_valid``, ``in_header``, ``in_ready``      ``core_clk``    560 ps in and out       as func
``out_valid``, ``out_header``, ``out_ready``   ``core_clk``    625 ps in and out       as func
``ring_in``, ``ring_out``                      ``fabric_clk``  400 ps in and out       as func
``scan_in``, ``scan_out``                      chain's clock   375 ps in and out on    3.0 ns
                                                               chains 0 to 13
                                                               (``core_clk``), 300 ps
                                                               on 14 and 15
                                                               (``fabric_clk``)
``core_rst_n``, ``fabric_rst_n``               asynchronous    one cycle of the own    one cycle
                                                               clock to the
                                                               synchroniser
=============================================  ==============  ======================  ===============

``in_ready`` and ``out_valid`` come from flops masked only by the synchronised core reset. ``out_ready`` goes
into no more than a pop decision and a flop. Sign-off holds the registers on each port's paths within 5 % of
the period of their clock's mean arrival, 62.5 ps on ``core_clk`` and 50 ps on ``fabric_clk``. At SS the
farthest core port register stood 51.7 ps after the mean. The inbound queue's macros, which capture
``in_header`` and ``in_valid``, are clocked ahead of the mean on purpose, to give them their hold, and stay
inside the window. The ring flops' spread is given under *Ring segment*.

Clocks
------

==============  ==========  ============================================================================
Clock           Frequency   Notes
==============  ==========  ============================================================================
``core_clk``    800 MHz     3 % setup uncertainty and 8 ps hold uncertainty. Gated inside in two levels.
``fabric_clk``  1.0 GHz     Clocks only the ring's two ranks. Asynchronous to ``core_clk``, and nothing
                            crosses between the two inside the block.
==============  ==========  ============================================================================

The chip's clock tree must allow for the block's insertion delay, which is the mean register arrival from
the clock pin in the whole sign-off run of ``release_attempt_10``, given by the register nearest the mean
(both modes give the same figures):

==============  ==========  ==========  ==========
Clock           SS          TT          FF
==============  ==========  ==========  ==========
``core_clk``    464.8 ps    331.7 ps    256.8 ps
``fabric_clk``  222.3 ps    158.2 ps    121.8 ps
==============  ==========  ==========  ==========

At SS the core registers spread from 414.1 to 518.7 ps and the ring flops from 217.7 to 225.5 ps
(``make check-layout`` on the same database).

Ring segment
------------

The ring enters on the west edge and leaves on the east edge within the south 30 um of the core, the ring
band. Outside reset it takes exactly two ``fabric_clk`` cycles edge to edge: a word sampled at ``ring_in`` at
edge n appears on ``ring_out`` after edge n + 1 and is taken by the east neighbour at edge n + 2. Rank A
stands 40 to 60 um in from the west core edge and rank B 40 to 60 um in from the east core edge. At SS the
1,056 ring flops lie within 6.0 ps of both ranks' mean arrival. The ring's power counts in this block's
full-load and IR figures.

Resets
------

Both resets are active low and asynchronous at the pin, and each is synchronised in its own domain. Each
reset must be held for at least 8 cycles of its own clock. Shorter pulses are not supported. Either may be
applied alone, in mid-traffic, or together with the other, and each acts on its own domain only. Counting the
rising edges of the domain's clock after the pin changes:

- from the 2nd edge after ``core_rst_n`` falls, ``in_ready`` and ``out_valid`` are low, and every control
  register takes its reset value from the 3rd edge. Headers transferred at the 1st and 2nd edge are lost.
- the core domain leaves reset at the 4th edge after ``core_rst_n`` rises, so a header can be transferred at
  the 5th edge. The directory then sweeps its 1,024 entries in 256 cycles before the first dispatch.
- ``fabric_rst_n`` follows the same edge counts on ``fabric_clk``. The sideband bits ``ring_out[527:512]``
  are zero from the 3rd edge after the fall to the 4th edge after the rise, and the data bits keep flowing.

Core reset empties both queues, stops every handler and clears the enable bit and the dispatch table. The
microcode store keeps its content but is undefined after power-up.

Configuration
-------------

The engine is configured in band, by configuration packets (type 63) on the inbound port. After power-up it is
loaded in this order:

1. The microcode, two packets per microinstruction: code low (operation 1) and then code high (operation 2)
   with the address.
2. A dispatch entry (operation 3) for every message type that has a handler. A type without a valid entry
   starts at address 0, which must hold a handler that answers with an error header.
3. A control packet (operation 0) that sets the enable bit.

Every configuration packet waits until every older message has finished and then acts, so packets can be
sent at any time. While the enable bit is clear, ordinary messages are returned on ``out_header`` as refused
headers and the sender must send them again. After a core reset only the dispatch entries and the control
packet are needed again.

Outbound receiver rule
----------------------

The engine stops accepting inbound headers when its inbound queue is full, and stops issuing when its egress
queue is full. The receiver of ``out_header`` must therefore keep accepting while its own sends to this
engine are blocked, or two engines that send to each other can deadlock. With its inbound side blocked, an
engine can still send up to (132 + ``CONTEXTS``) x h + 128 headers, where h is the number of headers each of
its handlers pushes. At the six contexts of this release that is 138 x h + 128, or 404 for h = 2. The
receiver must hold or pass on that many without waiting for ``in_ready``. The interface note gives the rule
(section *Ordering*), and the model-checking note gives the case that deadlocks without it.

The home protocol also assumes that the headers of this engine reach each node in the order in which they
leave ``out_header``. The network between the engines and the nodes must keep that order per destination.

Scan
----

Full scan runs through 16 chains of ``SDFH`` flops. The scan description (``ppe_scan.tsv`` among the views)
lists each chain's flops in order from ``scan_in``.

=========  ==============  ======  ============================  ============
Chains     Clock           Flops   Length                        Shift
=========  ==============  ======  ============================  ============
0 to 13    ``core_clk``    7,327   523 (chains 3, 5, 9, 11 and   5.2 us a load
                                   13 have 524)
14, 15     ``fabric_clk``  1,056   528                           5.3 us a load
=========  ==============  ======  ============================  ============

In shift, ``scan_en`` and ``test_mode`` are held at 1 and both clocks run at 100 MHz. Every clock gate is then
open through its test pin, and ``test_mode`` bypasses the reset synchronisers, so ``core_rst_n`` and
``fabric_rst_n`` act on the flops directly and must be held high. The tester owns 30 % of the 10 ns cycle at
each end of a chain, which gives ``scan_in`` and ``scan_out`` their 3.0 ns delays. The eight synchroniser
flops, four per reset, are not scanned. The SRAMs are outside the chains, and their content after a test is
undefined. In functional mode ``scan_en`` and ``test_mode`` must be 0, and ``scan_out`` has no defined
value.

Spare cells
-----------

From release 1.1, which is not yet signed off (see the release notes), the block carries 70 groups of spare
cells for functional fixes made in metal and vias alone, 980 cells in all with their ties. Release 1.0 and
its views, whose figures the rest of this note gives, have none. Each group ``NN`` (``00`` to ``69``) holds twelve RVT spares and two tie cells:

===========  ========================  ==========================================================
Type         Instance                  Cell
===========  ========================  ==========================================================
inverters    ``spare_gNN_inv1``,       ``INVx1_ASAP7_75t_R``, ``INVx2_ASAP7_75t_R``
             ``spare_gNN_inv2``
buffers      ``spare_gNN_buf2``,       ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
             ``spare_gNN_buf4``
NAND, NOR    ``spare_gNN_nand2``,      ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
             ``spare_gNN_nor2``
AOI, OAI     ``spare_gNN_aoi22``,      ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
             ``spare_gNN_oai22``
XOR, XNOR    ``spare_gNN_xor2``,       ``XOR2x2_ASAP7_75t_R``, ``XNOR2x2_ASAP7_75t_R``
             ``spare_gNN_xnor2``
multiplexer  ``spare_gNN_ao22``        ``AO22x1_ASAP7_75t_R`` with ``spare_gNN_inv1`` on the select
flop         ``spare_gNN_dff``         ``DFFHQNx1_ASAP7_75t_R``, no scan, no reset
ties         ``spare_gNN_tiehi``,      ``TIEHIx1_ASAP7_75t_R`` on net ``spare_gNN_hi``,
             ``spare_gNN_tielo``       ``TIELOx1_ASAP7_75t_R`` on net ``spare_gNN_lo``
===========  ========================  ==========================================================

The inputs of ``nand2`` and ``oai22`` are on ``spare_gNN_hi`` and every other spare input, the flop's clock
and data included, on ``spare_gNN_lo``; every spare output is open. The spares are in the final netlist,
both netlist views, the DEF and the GDS. The spare flops are on no clock tree and no scan chain; the scan
description lists them among the flops left off the chains (``unscanned`` rows, clock ``none``). The groups
stand on a 17 um grid over the standard-cell area, with more over the sequencer, dispatch, the directory
pipeline and the port registers of the north and south edges, two beside each ring rank, and none under a
macro, in a halo or a placement blockage. The flow's table ``spares.tsv`` (in the build folder, written by
the place stage) gives each group's anchor and why it stands there.

A metal-only fix takes the nearest spare of the type it needs: measure from the cell to be changed to
``spare_gNN_<type>`` of every group in the final DEF (or the database) and take the nearest, then move the
spare's inputs off its tie net onto the signals and give its output a net; a tie net left without loads may
stay. The own check ``make check-spares`` gives, for each type, the largest Manhattan distance from a logic
cell to its nearest spare: at most 20 um in the open rows, and at most 45 um in the channels between the
inbound queue's macros, the egress queue's and the directory's two columns, whose 2 to 4 um of open rows
hold the macros' pin drivers and hold buffers.

Supply
------

The block has one VDD and one VSS net, at 0.63 V at the slow corner. It needs 12 bumps on a 50 um grid over
the die, six per rail in a checkerboard, with the first VDD bump 25 um in from the die's south-west corner:

=====  ==============  ==============
y      VDD bumps at x  VSS bumps at x
=====  ==============  ==============
25     25, 125         75, 175
75     75, 175         25, 125
125    25, 125         75, 175
=====  ==============  ==============

Each bump lands on the two M9 straps of its net under its 16 um pad, which the LEF gives as the supply pins.
The bump map among the views (``ppe_bumps.tsv``) lists the feed points, and the grid map (``ppe_grid.tsv``)
gives each supply layer as it stands in the database:

=====  =============  ===========  ============  =================================================
Layer  Direction      Width (um)   Pitch (um)    Notes
=====  =============  ===========  ============  =================================================
M1,    horizontal     0.018        0.54          rails on every row
M2
M5     vertical       0.120        5.40          each net, VSS 0.19 um west of VDD
M6     horizontal     0.160        5.40          in the ring band too, the first VDD strap at y 8.33
M7     vertical       0.544        10.80         18 VDD and 19 VSS straps
M8     horizontal     1.600        10.00         VDD centres at y 7.5 + 10 k, VSS at y 2.5 + 10 k
M9     vertical       1.600        10.00         VDD centres at x 7.5 + 10 k, VSS at x 2.5 + 10 k
=====  =============  ===========  ============  =================================================

The IR limit of 2.4 % at full load (3 % at 1.25 times full-load power) is this block's own share. The drop
of the chip's grid above the bumps comes on top of it.

Power
-----

All figures are at SS (0.63 V, 100 C). SRAM power is the requirements' per-macro figure weighted by each
macro's enable duty in the workload, so it is an estimate.

===============================================  =================  ====================  =========================
Figure                                           Target             Measured              Run
===============================================  =================  ====================  =========================
Full-load power                                  none               18.011 mW             sign-off ``power``
SRAMs at full load, duty-weighted                none               6.312 mW              sign-off ``power``
Leakage                                          0.3 mW (budget)    0.323 mW              sign-off ``power``
Idle core-clock cell power                       at most 15 %       13.4 % (0.788 of      ``make power-ratio``
                                                                    5.872 mW)
Quarter-load core-clock cell power               at most 40 %       38.0 % (2.232 mW)     ``make power-ratio``
SRAMs enabled in an idle cycle                   none               none in 8,000         ``make sram-idle``
                                                                    idle cycles
Static IR drop at full load                      at most 2.4 %      2.08 % VSS,           sign-off ``ir``
                                                                    1.91 % VDD
SLVT share of instances                          at most 25 %       3.2 %                 ``make check-layout``
===============================================  =================  ====================  =========================

The kit's SRAM Liberty charges every clock edge whether the macro is enabled or not, so a chip-level power
analysis that reads the block's netlist with those views must count the SRAMs the same way to avoid about
30 mW of phantom SRAM power.

Hand-off views
--------------

``make views`` builds every view from the final database into ``build/views`` and then checks them
(``make check-views``). Each check is also shown failing on a bad input (``make check-views-fails``).

=========================================  ===================================================================
View                                       Content
=========================================  ===================================================================
``ppe.gds`` (``make gds``)                 final layout. The SRAMs are the kit's empty abstracts.
``ppe.v``                                  final netlist, scan stitched, without fill, decap and taps
``ppe_physical.v``                         the same with every physical-only cell
``ppe.lef``                                outline, every pin with its layer and place, obstructions on M1 to
                                           M7 over the whole outline, the M8 straps and the M9 straps away
                                           from the bumps as obstructions, supply pins on M9 under each bump
``ppe_SS.lib``, ``ppe_TT.lib``,            timing models, one session a corner
``ppe_FF.lib``
``ppe_SS.spef``, ``ppe_TT.spef``,          extracted parasitics, from the kit's one set of extraction rules
``ppe_FF.spef``                            at every corner
``ppe_func.sdc``, ``ppe_shift.sdc``        constraints by mode, with the port budgets' reference registers
``ppe_scan.tsv``                           chains, flops left off and the shift protocol
``ppe_bumps.tsv``, ``ppe_grid.tsv``        bump feed points and supply grid
=========================================  ===================================================================

The timing models carry nominal delays. They are written without the SDC's driving cell and output load,
since the model writer counts a driving cell into every arc and adds each table load to the load already on
the port. They leave out the 5 % OCV derate, the SRAMs' 10 % derate and the clock uncertainty, which the chip
applies. ``make check-views`` compares 4,044 arc values a corner (setup and hold of the inputs, clock-to-output
at 10 fF) with OpenSTA on the database at that corner, and every one agrees within 1.7 ps (1.68 ps at SS,
1.60 ps at TT, 1.55 ps at FF on ``release_attempt_10``). The resets are timed
by a maximum delay alone, so their arcs are not compared.

The clock-to-output tables are indexed by the net's total capacitance, and each output pin carries the
block's own load on its net as the pin's capacitance. On every output but one this is under 1 fF, because
the port buffer sits at the pin. The buffer of ``in_ready`` sits about 14 um from the pin, which carries
3.9 fF. The chip's timer must count the output pin's capacitance into the net's load, as OpenSTA does. A
timer that leaves it out reads ``in_ready`` up to 14.1 ps early at SS (figures of the run record *Liberty
views and the output pin's capacitance*, on an earlier database).

Known limits
------------

- The block is signed off at release 1.0 with small margins: setup at SS by 3.06 ps and hold at FF by
  1.3 ps (a scan link). 299 cells are of the kit's SRAM threshold flavour, swapped in after routing for hold;
  the netlist, GDS and views name them with the kit's own cells. The release notes list every open item
  with its figure.
- The SRAM macros have typical-only views. Every path through an SRAM is timed with a 10 % derate at every
  corner, and its figures, like the SRAM power, are estimates. The Liberty models inherit this.
- Timing in the views is that of ``release_attempt_10``'s database.
