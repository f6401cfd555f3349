First pass to GDS at six contexts
=================================

This pass took the block from the synthesized netlist at the frozen outline to a routed, filled GDS and ran
``signoff run signoff/ppe.toml`` whole on it, with the own checks of ``make signoff``. Detailed routing was
stopped after its first pass, so the database that sign-off judged is routed but not clean.

Outline
-------

The die, not the core, is now 1.5:1, and its height is a multiple of four rows so that the width lands on the
site grid. The placement at this outline (run ``outline_6``) ended at -14.7 ps on ``core_clk`` with ideal
clocks and 52.9 % utilization, the figure that the outline is sized for.

==========================  =========================================
Item                        Value
==========================  =========================================
Die                         200.88 x 133.92 um, 26,901.8 um²
Core                        196.56 x 129.60 um, 25,474.2 um²
Cells and taps, global      6,724 um²
placement
Macros                      6,742 um²
==========================  =========================================

Clock trees
-----------

The first tree (run record *First clock tree at six contexts*) had a mean register arrival of about 600 ps
at SS and needed 9,415 hold buffers. Trials of the tree stage alone on the new placement, without repair,
found the cause and the fixes. The tree builder balances every register against the deepest gated branch.
That branch passes two ``ICGx1`` gates, and a register gate took over 100 ps into the 15 fF of its subtree's
first wire:

.. code-block:: text

     1   15.39  239.12  104.49  382.06 ^ execute.regfile.g_context[0].g_register[2].gate.gate/GCLK (ICGx1_ASAP7_75t_R)
     4   17.66   37.93   80.91  462.97 ^ clkbuf_0_execute.regfile.g_context[0].g_register[2].gate.gated_clk/Y (BUFx12f_ASAP7_75t_R)

The ungated registers were then padded to match with chains of up to 23 delay buffers. Each SRAM clock pin
(25 fF) hung directly on a leaf, so four of them on one net slowed it by 44 ps. The flow now gives every gate
the ``ICGx4`` of the same family, puts a trunk buffer at each clock pin, gives each SRAM clock pin a
``BUFx8`` driven from the tree net whose latency lies nearest the target, and reorders each scan chain by
clock leaf after the tree.

=====================================  ===============  ===============  ===============
Tree trial (no repair, SS)             Stock            ``ICGx4``, SRAM  and chains by
                                                        buffers          leaf
=====================================  ===============  ===============  ===============
Mean register arrival                  616 ps           471 ps           471 ps
Middle 90 % of arrivals                552 to 649 ps    443 to 491 ps    443 to 491 ps
Setup WNS before repair                -220.5 ps        -113.7 ps        not run
Hold misses, scan inputs               not split        822              148
Hold misses, SRAM inputs               not split        426              429
=====================================  ===============  ===============  ===============

The first version of the reorder moved the end of a chain by rewiring the input of a buffer that also fed
logic, which changed three functional connections. The netlist simulation of the power check caught it. With
the fix, a comparison of every non-scan input's source on the clock-tree database found none of 117,332
changed, where the old version changed five.

The clock tree stage (run ``main_cts_2``) then ended with setup at -0.8 ps on four endpoints, hold met at
both corners with 3,579 hold buffers (6,506 without the reorder), 47,839 instances and 56.1 % utilization.
The SRAM clocks lie between 28 ps ahead of and 37 ps behind the mean register arrival of 469 ps, and the two
ring ranks within 1.6 ps of their common mean.

Routing
-------

Global routing with a quarter of every layer held back looped on overflow:

.. code-block:: text

  M2              518961        254031           48.95%             2 /  0 / 12
  M4              536621        262653           48.95%             2 /  0 / 27
  M6              452391        145584           32.18%             2 /  0 / 30
  Total          3225783       1120205           34.73%             6 /  3 / 77
  [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 12%

Every overflowed edge lay in the ring band, where the 528 ring wires enter the rank regions at x = 0 to 20 um
and 140 to 160 um. At 12 % global routing finished without overflow (30.6 % of all tracks in use), and setup
and hold were repaired on its parasitics with 3,040 more hold buffers, but legalisation and the incremental
route left -7.6 ps of setup and -35.9 ps of hold.

The first detailed routing pass on twelve threads took 39 minutes and left 82,445 violations, most of them
on M2 beside the pins, while M7 carried 3 % of the wire:

.. code-block:: text

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short                0  10866    676   4502     92   2516    105    628     24    193      8      9
  eolKeepOut           0  20253      0   7092      0   5988      0    927      0    123      0     18

Holding back half of M2 and 30 % of M3 with 10 % above, to push wires up, overflowed the ring band again
(201 edges, all of them there). The cause is the placement, not the router's settings. Placement packs cells
to a density of 0.62 where the stock flow holds back half of every layer, and the ring band must carry 528
wires across the block in 30 um. This pass therefore stops detailed routing after its second pass (1 h 58 min
on twelve threads), fills the rows, writes the GDS from that database, and runs sign-off on it. The ECO stage
(``make eco``) is written but waits for a clean route.

.. code-block:: text

  [INFO DRT-0199]   Number of violations = 42605.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short                0   4948    299   2478     35   1409     23    227      4     71      2      7
  eolKeepOut           0  10509      0   4311      0   4222      0    816      0    129      0     12
  ppe: 174 cells referenced, empty by design: fakeram_256x128 fakeram_256x64 fakeregfile_128x64
  vias: 856519 in the database, 856519 in the GDS

The filler placer refused RVT fill beside LVT implant (``DPL-0050 No fillers found for LVTN``), so each
flavour now gets its own fillers.

Sign-off
--------

``signoff run signoff/ppe.toml -j 12 --record`` ran whole on the filled database in 23 minutes and ended
with SIGNOFF FAIL: 22 checks passed, and routing, DRC, LVS, slack, electrical and IR drop failed. Its figures
are in ``runs/signoff.csv``.

.. code-block:: text

  fail setup/func/SS: -0.028504 ns (at least 0), execute.alu1.rotate_select[0][3]$_SDFF_PN0_/QN to dir_write_data[41]$_DFF_P_/D; 51 of 17813 endpoints miss, by 0.4727 ns in all
  fail hold/func/FF: -0.013411 ns (at least 0), dir_result_entry[1]$_DFF_P_/QN to execute.regfile.entry[257]$_DFF_P_/D; 3 of 17811 endpoints miss, by 0.02037 ns in all
  fail slew/func/SS: 92 pins over; worst _50723_/A 0.4055 ns (at most 0.32), _50724_/A 0.4054 ns (at most 0.32)
  fail drop/VSS: 6.0451 % (at most 2.4), 38.1 mV at ring.data_a[50]$_DFF_P_ (42.849, 4.86)
  fail drop/VDD: 5.3373 % (at most 2.4), 33.6 mV at ring.data_a[26]$_DFF_P_ (44.199, 3.51)
  fail shorts: 790 shorts: VDD to VSS to _00036_ to _00049_, net18624 to ring_in[126], ring_in[116] to ring_in[137], ...
  fail rules/Lef58EolKeepOut/M2: 10367 in .../routing/violations.txt
  SIGNOFF FAIL ppe (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, electrical

=============================  ==========================  ==========================
Figure                         Clock tree, flow estimate   Routed, sign-off
=============================  ==========================  ==========================
Setup WNS, func, SS            -0.8 ps                     -28.5 ps (51 endpoints)
Hold WNS, FF                   met                         -13.4 ps (3 endpoints)
Mean core_clk arrival, SS      469 ps                      439 ps
Port skew                      not measured                61 ps (clocks check passes)
Instances                      47,839                      50,980
Utilization                    56.1 %                      57.1 %
Full-load power                not measured                18.07 mW (6.36 mW SRAMs)
Leakage at SS                  0.235 mW                    0.332 mW
Static IR drop                 not measured                6.05 % VSS, 5.34 % VDD
=============================  ==========================  ==========================

The setup and hold misses are a few tens of picoseconds and belong to the ECO once the route is clean. The
slew misses, the DRC markers and the LVS shorts sit at the router's unresolved violations. The IR drop is a
fault of the grid itself: the worst point lies in the ring band 4 um above the die's south edge, about 20 um
from the nearest bump of each rail, where the ring's flops switch at 1 GHz.

What failed or went unchecked
-----------------------------

- Routing, DRC, LVS, slack, electrical and IR drop fail, each listed in ``signoff/pending`` with its figure.
- The DRC deck ran on 59 of the die's 294 windows, as the command chooses, and 54,425 markers in 17 rules
  that stock blocks break too are not judged.
- On the final database the scan shift simulation (16 of 16 chains), the four-state reset simulation, the
  SRAM idle check and the power configuration check pass, and ``make views`` wrote every view. The power
  ratios fail: idle 17.6 % (1.030 of 5.838 mW, 0.697 mW of it logic, mostly hold buffers on the inbound data
  pins that the bench drives with random data) and quarter load 44.8 %, against 15 % and 40 %.
- ``make check-layout`` passes on the final database: SLVT 3.3 %, 52.9 % utilization after global placement
  (57.1 % final), core_clk skew 135.5 ps at FF over all sinks, ring flops within 10.9 ps of both ranks' mean.
- The failing-input targets of the own checks were not rerun on the final database in this pass.
- The ECO stage has not run, because it needs a clean route.
- The SRAM views are typical-only, so SRAM timing, power and IR figures are estimates.
