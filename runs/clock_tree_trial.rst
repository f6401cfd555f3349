First clock tree at six contexts
================================

The clock tree stage (``make report-cts``) ran on the placed design at six contexts. It builds both trees
in one run of the tree builder, reads the SDC again with the tree built, and repairs setup and then hold
with the slow and fast corners loaded. The structure is as follows.

- ``fabric_clk`` drives one trunk buffer at the pin, which drives a buffer at the centre of each rank
  region. The builder makes a tree under each rank buffer and balances the two below the trunk.
- ``core_clk`` is left to the builder, which puts every clock gate and SRAM of a gated net on a first
  subtree and the registers on a second one, then balances the two by delay buffers. The unit gates
  therefore sit at the top of the tree, and the stage and register gates at the top of each unit's subtree.
- The SRAM clock pins are taken off before the tree is built and hung afterwards on the leaf net of their
  gate's register tree whose buffer stands nearest.

Figures
-------

Setup is the worst of both corners, hold the worst of both, with propagated clocks and placement
parasitics. The SRAM figures rest on typical-only views and are estimates.

=========================  ==================  ===================
Figure                     Placed              Clock tree, repaired
=========================  ==================  ===================
core_clk setup WNS, TNS    -7.2 ps, -106 ps    -46.5 ps, -1,029 ps
fabric_clk setup WNS       +300.9 ps           +290.3 ps
core_clk hold WNS          not measured        -122.2 ps, 364
                                               endpoints
fabric_clk hold WNS        not measured        met
Shift setup WNS, core      +6,284.5 ps         +6,192.5 ps
Instances                  41,858              53,566
Utilization                52.6 %              57.3 %
SLVT share                 1.9 %               3.1 %
Leakage at SS, cells       0.185 mW            0.266 mW
=========================  ==================  ===================

=========================  ==================  ===================
Clock insertion delay      Slow corner         Fast corner
=========================  ==================  ===================
core_clk, all sinks        431 to 736 ps       227 to 433 ps
fabric_clk, all sinks      206 to 257 ps       114 to 142 ps
Rank A, rank B mean        +2.2 ps, -2.2 ps    (not reported)
against both
=========================  ==================  ===================

The ranks meet the 30 ps balance with room to spare. The core tree does not meet the plan's 300 to 350 ps of
insertion, and its sinks spread over 305 ps.

Cause
-----

The builder balances every register against the deepest gated branch, which runs through a unit gate, a
register gate and two subtrees. The registers of the ungated ``core_clk`` net and of each unit net got chains
of up to nineteen delay buffers (77 in all), so the latest sinks sit about 300 ps behind the earliest. The
SRAM clock pins that hang on those late leaves came last of all:

.. code-block:: text

  12.1  262.3 ^ delaybuf_76_core_clk/Y (BUFx12f_ASAP7_75t_R)
  12.0  274.3 ^ clkbuf_regs_0_core_clk/Y (BUFx12f_ASAP7_75t_R)
  15.1  289.4 ^ clkbuf_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_R)
  21.7  311.1 ^ clkbuf_2_2__f_core_clk_regs/Y (BUFx12f_ASAP7_75t_R)
  91.2  402.3 ^ inq.low_half.macro/wclk (fakeregfile_128x64)

The inbound queue's write data comes from the pins with a 0 ps minimum delay from the mean register arrival,
so it missed hold by 176 ps at the fast corner. Before hold repair the misses at the fast corner were 848 SRAM
inputs (worst -176 ps), 952 scan inputs between registers of differently delayed branches (worst -141 ps)
and 607 data inputs (worst -53 ps, 477 of them ring inputs at -11 ps). Hold repair added 9,415 buffers and
then stopped with ``RSZ-0064 Unable to repair all hold checks within margin``, 364 endpoints short.

The register gates take their clock from the top of their unit's subtree, about 250 ps before their
registers. Their enables that are decided in the same cycle lose that time. The worst, before setup repair:

.. code-block:: text

  Startpoint: dispatch.busy_set[0][0]$_DFFE_PP_
  Endpoint: execute.regfile.g_context[3].header_gate.gate
            (rising clock gating-check end-point clocked by core_clk)
   2.1  588.2 ^ dispatch.busy_set[0][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  ...
  30.0 1768.6 ^ execute.regfile.g_context[3].header_gate.gate/ENA (ICGx1_ASAP7_75t_R)
   0.5 1611.1 ^ execute.regfile.g_context[3].header_gate.gate/CLK (ICGx1_ASAP7_75t_R)
       -275.2   slack (VIOLATED)

This is the dispatch grant (set-busy check and lowest idle context) into the header gate of the granted
context, about 1,040 ps of logic. Setup repair brought it and the other 356 misses to 0.0 ps, and the hold
buffers and their legalisation then lost 46.5 ps again.

Next steps
----------

- Give the SRAM clock pins a local buffer near each macro pair, on a leaf whose latency is near the mean
  register arrival, rather than the nearest leaf of any latency.
- Balance the gated branches with less delay, either by building each unit's register tree to the depth of
  its gated branches or by moving the register gates onto the register tree, and measure the enable paths
  again.
- Take the header gate's enable from a register, as the unit gates do, if it still misses. That is an RTL
  change in the dispatch unit and the register file.

What failed or went unchecked
-----------------------------

- Setup on ``core_clk`` (-46.5 ps) and hold on ``core_clk`` (-122.2 ps, 364 endpoints) are open, in both
  modes.
- The instance count after the tree is 53,566, above 50,000. The context count was chosen from the placed
  count, before the 2,208 clock buffers and dummy loads and the 9,415 hold buffers. A better tree needs far
  fewer hold buffers, so this figure is not final.
- The builder added 586 dummy loads for balance, which serve no function.
- The fast-corner Liberty of the XOR, XNOR and half-adder cells has other timing groups than the slow one
  (``STA-1111``), so with both corners loaded the flow's fast figures through those cells may differ from
  sign-off's, which loads one corner at a time.
- Clock-pin slew, skew at the port registers and routing were not checked.
