Trial placements and the context count
======================================

Each trial ran the flow through placement and setup repair (``make report``) and read the figures from the
flow's placed report in both modes. Setup is at SS with ideal clocks and placement parasitics, and the
instance count is standard cells of the placed and repaired design, fill and taps aside. No trial built a
clock tree, repaired hold or routed, so hold, overflow and DRC were not measured. SRAM arcs come from
typical-only views with the 10 % derate, so every SRAM path figure is an estimate.

Trials a to g ran at four contexts and changed one synthesis or library setting at a time. The three context
trials then ran the settings of trial f on one RTL, with only ``CONTEXTS`` changed in a copy of the package.
The table of runs has a row for each, with the commit that it ran from. Its area is the standard-cell area
with taps, without the 6,742 um² of the macros.

Synthesis and Vt settings
-------------------------

=====  ================================  ===========  =========  ========  ========  ========  ========
Trial  Change from the row above         Synthesized  Placed     core_clk  core_clk  fabric    SLVT,
                                         cells        instances  WNS (ps)  TNS (ps)  WNS (ps)  leakage
=====  ================================  ===========  =========  ========  ========  ========  ========
a      RVT only, generic ABC pass, no    33,067       36,873     -1,132.0  -99,344   +186.7    0 %,
       full-adder map                                                                          0.066 mW
b      repair may use LVT                33,067       37,111     -566.9    -46,992   +185.9    0 %,
                                                                                               0.084 mW
c      repair may use SLVT, generic ABC  33,067       37,069     -260.5    -12,233   +192.2    7.4 %,
       pass skipped                                                                            0.290 mW
d      RTL with radix-4 rotate,          33,012       36,454     -9.1      -120      +177.3    2.2 %,
       Kogge-Stone add, Wallace count                                                          0.164 mW
e      generic ABC pass again, ABC area  35,835       40,019     -20.7     -575      +199.3    3.9 %,
       script                                                                                  0.199 mW
f      as d, with the eight-entry        35,214       38,722     -13.8     -270      +148.1    4.5 %,
       pending buffer of that time                                                             0.228 mW
g      as f, without SLVT                35,214       38,895     -186.6    -13,497   +117.3    0 %,
                                                                                               0.088 mW
=====  ================================  ===========  =========  ========  ========  ========  ========

Shift mode passed in every trial, with more than 6.2 ns of slack on both clocks. Trial f's settings became the
committed ones (RVT, LVT and SLVT, no generic ABC pass, no full-adder map).

Full-adder map
~~~~~~~~~~~~~~

The kit's adder map turns carry chains into ``FAx1`` cells, and ABC cannot restructure them afterwards. A
placement with the map ended at -1,229 ps against -1,132 ps without it, at RVT. The synthesized netlist of
the current RTL shows the reason. With the map, its worst path runs through nine full adders in series in
the ALU's count:

.. code-block:: text

     1   39.1  643.6 ^ _53483_/CON (FAx1_ASAP7_75t_R)
     1   26.5  670.1 v _53483_/SN (FAx1_ASAP7_75t_R)
   ...
     1   33.9 1199.1 ^ _53432_/CON (FAx1_ASAP7_75t_R)
     1   27.2 1226.3 v _37806_/Y (INVx1_ASAP7_75t_R)
     3  105.1 1331.3 v _53431_/SN (FAx1_ASAP7_75t_R)
              -344.7   slack (VIOLATED)

The chain and its inverters take about 730 ps of the 1,250 ps cycle. Without the map the same count maps to
``MAJx2`` and ``XNOR2`` cells that repair can size and swap.

Generic ABC pass
~~~~~~~~~~~~~~~~

Yosys's generic ABC pass runs ahead of the technology mapping and flattens the Kogge-Stone adder and the
rotate into a generic gate graph, which the final ABC mapping then takes as its structure. On the current
RTL at four contexts, ideal wires and RVT only, the synthesized netlist has these worst paths:

========================  ===========  ============  =================
Synthesis                 Worst slack  Gates on the  Failing endpoints
                          (ps)         worst path
========================  ===========  ============  =================
generic ABC pass skipped  -331         30            154
full-adder map            -345         31            167
generic ABC pass          -651         37            235
========================  ===========  ============  =================

Skipping the pass halved the miss in synthesis. Trial e put the pass back with ABC's area script, which gave
8.6 % more synthesized cells and -20.7 ps, so the pass stays off.

Vt flavours and RTL
~~~~~~~~~~~~~~~~~~~

RVT alone could not close the ALU paths. Timing repair gained 565 ps once it could use LVT, and another 306 ps
when SLVT came in together with skipping the generic ABC pass. The step from c to d came from the RTL, not
from a setting. The execution pipeline was rewritten with a radix-4 rotate, an adder that maps to a
Kogge-Stone lookahead and a Wallace-tree count, and the same settings then ended at -9.1 ps with 2.2 % SLVT.
Trial g shows that SLVT is still needed: without it repair stopped at -186.6 ps, 171 endpoints short.

The remaining misses are the branch loop, from an ALU operand register through rotate, count and flag into
a context's next PC. At six contexts the worst path has 31 gates and buffers, 16 of them LVT or SLVT after
repair:

.. code-block:: text

  Startpoint: execute.alu0.rotate_select[0][3]$_SDFF_PN0_
  Endpoint: execute.sequencer.pc[5][2]$_DFFE_PP_
   50.91  474.25 v _63810_/Y (MAJx2_ASAP7_75t_R)
   54.77  529.01 ^ _63811_/Y (XOR2x2_ASAP7_75t_R)
   ...
   28.32 1178.12 ^ _56323_/Y (AO21x1_ASAP7_75t_R)
          -6.68   slack (VIOLATED)

The ALU result paths into ``egress.push_header`` and ``dir_write_data`` fail by the same few picoseconds.

Context count
-------------

``CONTEXTS`` is the allowed value whose instance count lies nearest 50,000. The three trials ran on the RTL
with the four-entry pending buffer and the committed settings, each with a 53 % outline derived by the
floorplan script.

=========================  ===============  ===============  ===============
Figure                     4 contexts       5 contexts       6 contexts
=========================  ===============  ===============  ===============
Synthesized cells          33,082           36,237           38,855
Without buffers            29,974           32,376           34,673
Flops                      6,901            7,646            8,391
Clock gates                127              137              147
Placed instances           36,867           39,646           41,858
Utilization after repair   53.0 %           53.0 %           52.6 %
Die (um)                   192.24 x 129.60  196.02 x 132.30  200.34 x 135.00
core_clk WNS, TNS (ps)     -29.5, -966      -12.9, -95       -7.2, -106
fabric_clk WNS (ps)        +161.2           +190.2           +300.9
Shift WNS, core, fabric    +6,295, +6,429   +6,287, +6,383   +6,285, +6,400
SLVT share                 5.7 %            4.7 %            1.9 %
Leakage at SS, cells       0.253 mW         0.247 mW         0.185 mW
=========================  ===============  ===============  ===============

Six contexts lie nearest 50,000, 8,142 instances short, and ``CONTEXTS`` was set to 6. Each context adds 745
flops and 2,600 to 3,200 synthesized cells, against the 3,600 that the plan estimated, and placement added
3,000 to 3,800 cells where the plan expected 7,500 from layout. The difference is the clock trees and the hold
buffers, which come only with the clock tree stage and will raise every count by the same few thousand, so
the choice does not change. The timing did not get worse with size. Each run repairs a slightly different set
of paths, and the WNS and the SLVT share moved by about 20 ps and 4 points between runs whose netlists differ
only in the context count.

What failed or went unchecked
-----------------------------

- Every trial missed setup on ``core_clk``, those with SLVT on the rewritten ALU by 7 to 30 ps. The clock
  tree stage repairs setup again with propagated clocks.
- The databases and path reports of trials a to g were not kept, only their make logs with the report lines.
  The synthesis comparison above was therefore rerun on the current RTL, without wires, and the path lines
  of the full-adder and ABC decisions come from it, not from the trial placements. The placement with the
  full-adder map left no log, so its -1,229 ps is unconfirmed.
- Trials a to c ran on a flow and RTL that were committed later. Trial a read the clock-gate wrapper from
  a patched copy.
- Trial d and the four-context trial differ only in the pending buffer and its issue rule, yet ended at
  -9.1 and -29.5 ps, which shows the spread of repair rather than an effect of the buffer.
- The utilization is taken after setup repair, whereas the outline is sized from the global placement.
  Both were within 0.4 points of 53 %.
