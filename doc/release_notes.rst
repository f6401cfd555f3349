Planet-PPE release 1.0 notes (draft)
====================================

Planet-PPE is the flat ASAP7 block ``ppe``, one of the four home-address coherence engines of the node
controller, at 800 MHz on ``core_clk`` with a 528-bit ring segment on ``fabric_clk`` at 1.0 GHz, six hardware
contexts and ten SRAM macros. Release 1.0 hands over the RTL, its testbench, the flow and the views of the
routed database named below. How to connect the block is in *Planet-PPE integration notes*.

Status
------

The block is **not signed off**, and 1.0 is not declared. The newest release run is ``release_attempt_7``:
``make signoff`` from a clean clone of commit ``4116dec`` with an empty build folder, at eight threads
(detailed routing at twelve). Its final stage stopped on a placement check that still held the padding; with
that fixed in commit ``a0808e5``, which changes the final stage's script alone, ``make signoff`` went on in the
same build folder from the final stage. Its routed database has zero router violations, and the whole
sign-off run on its filled database ended with SIGNOFF FAIL: 21 checks passed, three failed (grid, lvs, ir)
and four are open (routing, slack, clocks, electrical). The RTL is frozen as of commit ``e3ff5bb``; the
changes since each name their reason. Every figure below is that run's.

What passes
-----------

In the whole sign-off run on that database these checks pass:

- function: lock, design, bench (8.000 cycles per message at six contexts), coverage (100 % of lines and
  of branches by the design's own bench), mutants (100 % of all, 90 % of control mutants by the design's
  own bench), gatesim
- logic: size, equiv and rtl (functional mode only), structure, crossings
- layout: placement, macros, drc, power (17.871 mW at full load)
- timing: corners, parasitics, sdc, constrained, exceptions
- goals

Frozen, antenna, rebuilt, levels, faults and record had nothing to judge (ASAP7 has no antenna rules; the
run recorded its figures in ``runs/signoff.csv`` instead of comparing them).

The project's own checks pass on the same database: every one of the 16 scan chains shifts through the final
netlist, no control output is unknown after reset in four-state simulation, no SRAM is enabled in 8,000 idle
cycles, the idle and quarter-load core-clock cell power are 13.3 % and 38.1 % of full load at SS, the SLVT
share is 3.1 %, the utilization after global placement is 53.0 % (56.1 % final), and the views' own checks
pass (``make scan-sim``, ``reset-sim``, ``sram-idle``, ``power-ratio``, ``check-layout``,
``check-views``). The analyses wrote power at SS, TT and FF and failed on IR drop, which sign-off could
not measure on this database.

Open items
----------

Each row stands in the sign-off pending list with the figure of the whole sign-off run. The grid, lvs and ir
rows were added after the run, which failed on them. The testbench's one open row is ``release_mutants``.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Item
     - Figure
     - Reason
   * - grid, lvs, ir
     - 70 supply pins cut off on each rail, two VDD to VSS shorts and two supply opens; IR drop not measured
       on rails that are not in one piece
     - 35 cells that the global route stage's incremental legaliser left in R0 in MX rows, with their supply
       pins on the other rail; the stage now turns every cell to its row's orientation, not yet routed
   * - routing
     - one VDD to VSS short on M1 at 35.694, 31.320 um
     - one of the same 35 cells
   * - slack
     - hold -4.5 ps at SS (one scan input from ``scan_in[1]``), -5.6 ps at FF (20 endpoints, -34.1 ps in all),
       both modes, met at TT; setup met at every corner
     - the ECO on the routed database can only swap flavours in place, since the router cannot route changed
       nets in a new session
   * - electrical
     - one pin over the Liberty slew limit at SS, 0.3226 ns against 0.32 ns; none at TT and FF
     - the detailed routes of long nets are slower than the global route stage's estimates, on which slew
       is repaired
   * - clocks
     - clock-pin slew 101.85 ps at TT against 60 ps at ``dispatch.entry_header[426]``, 15 of 8,482 pins
     - one leaf of a dispatch header gate, whose buffer stands between the inbound queue's macros; leaf
       buffers now move to their sinks after the tree, not yet routed; port skew is met (49.2 ps)
   * - release_mutants
     - 18 of 20 control mutants caught by the testbench alone
     - the other two change nothing at the ports and are caught only by the white-box bench, which a release
       does not count

Known weaknesses
----------------

- Grid, LVS, IR, hold, slew and clock-pin slew fail or are open by the figures above. The flow on main
  differs from the release run's in its tree and global route stages (row orientation, clock leaves at their
  sinks, setup after legalisation), judged at global routing alone.
- The SRAM macros have typical-only views, so every SRAM path is timed with a 10 % derate at every corner.
  SRAM timing, SRAM power (6.37 mW of the 17.87 mW at full load) and the Liberty models of the block that
  inherit them are estimates.
- The core tree's mean insertion is 462.6 ps at SS, above the 300 to 350 ps that the port budgets were derived
  for, which costs each port path about 6 to 7 ps more of derate.
- Two control mutants survive because no port shows them: an SRAM enable of an unaddressed way during a raw
  access, and reset reaching the register file's unit gate, behind which no flop is reset.
- Equivalence and the RTL comparison in sign-off hold only with ``scan_en`` and ``test_mode`` at 0. The scan
  path is covered by the scan shift simulation alone.
- Sign-off's DRC ran on 59 of the die's 294 windows, and ASAP7 has no LVS deck, so LVS traces metal and vias
  to the cells' pins without device extraction. A clean result from either would still be partial.
- The first Liberty models counted the SDC's 10 fF output load twice, which made every clock-to-output arc
  about 35 ps slow at SS and would have hidden hold margin at the chip. The views of this release are written
  without it and are held to OpenSTA within 5 ps. The resets' arcs are timed by a maximum delay alone and are
  not compared.
- Each model's output pin carries the block's own load on that net, 3.9 fF on ``in_ready``, whose port
  buffer sits about 14 um from the pin. A timer that does not count an output pin's capacitance into the
  net's load reads ``in_ready`` up to 14.1 ps early at SS.
- Of the failing-input targets on ``release_attempt_7``'s database, two missed. The pin capacitance case of
  ``check-views-fails`` made the Liberty check fail on the rise arc of ``in_ready`` (-5.6 ps), but its
  expected text also names the fall arc, which moved by less than the 5 ps tolerance on this database. The
  IR case of ``analyses-fails`` needs sign-off's IR report, which this database did not give. Both stay as
  listed misses in the sign-off pending list, with the failed IR analysis.
