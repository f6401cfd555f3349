Planet-PPE release 1.0 notes (draft)
====================================

Planet-PPE is the flat ASAP7 block ``ppe``, one of the four home-address coherence engines of the node
controller, at 800 MHz on ``core_clk`` with a 528-bit ring segment on ``fabric_clk`` at 1.0 GHz, six hardware
contexts and ten SRAM macros. Release 1.0 hands over the RTL, its testbench, the flow and the views of the
routed database named below. How to connect the block is in *Planet-PPE integration notes*.

Status
------

The block is **not signed off**, and 1.0 is not declared. The newest release run is ``release_attempt_9``:
``make signoff`` from a clean clone of commit ``92c83de`` with an empty build folder, at eight threads
(detailed routing at twelve), in one run of 4 h 28 min. Its routed database has zero router violations, and
the whole sign-off run on its filled database ended with SIGNOFF FAIL: 25 checks passed and three failed
(electrical, slack and clocks, each by the figure below). The RTL is frozen as of commit ``e3ff5bb``; the
changes since each name their reason. Every figure below is that run's.

Main has three flow changes since that commit, one for each failure, judged on that run's databases
(commits ``0700270``, ``9905dd5`` and ``3c26a1c``; see *Open items*). The release run of main with them,
``release_attempt_10`` (commit ``49bc2f1``, from a clean clone, started 12:56 UTC), routed to zero
router violations in 33 iterations (4 h 59 min, against 22 and 2 h 25 min on ``release_attempt_9``), slowed
by the 313 buffers that the test controls' repair added to the scan enable's tree at the global route
stage, and was ended after detailed routing, before sign-off. No figure in these notes comes from it.

What passes
-----------

In the whole sign-off run on that database these checks pass:

- function: lock, design, bench (8.000 cycles per message at six contexts), coverage (100 % of lines and
  of branches by the design's own bench), mutants (100 % of all, 90 % of control mutants by the design's
  own bench), gatesim
- logic: size, equiv and rtl (functional mode only), structure, crossings
- layout: placement, macros, routing, grid, lvs, drc, ir (1.90 % VDD, 2.07 % VSS), power (17.981 mW at
  full load)
- timing: corners, parasitics, sdc, constrained, exceptions; slack passes everywhere but setup at SS (hold
  +2.5 ps at FF, both modes), clocks everywhere but the clock-pin slew at TT (port skew 61.2 ps at SS)
- goals

Frozen, antenna, rebuilt, levels, faults and record had nothing to judge (ASAP7 has no antenna rules; the
run recorded its figures in ``runs/signoff.csv`` instead of comparing them).

The project's own checks pass on the same database: every one of the 16 scan chains shifts through the final
netlist, no control output is unknown after reset in four-state simulation, no SRAM is enabled in 8,000 idle
cycles, the idle and quarter-load core-clock cell power are 13.3 % and 38.0 % of full load at SS, the SLVT
share is 3.2 %, the utilization after global placement is 53.0 % (56.1 % final), the views' own checks pass,
and the analyses give power at SS, TT and FF and IR drop of 2.37 % VDD and 2.59 % VSS at 1.25 times full
load (``make scan-sim``, ``reset-sim``, ``sram-idle``, ``power-ratio``, ``check-layout``, ``check-views``,
``analyses``). Every failing-input run fails on its bad input as expected.

Open items
----------

Each row stands in the sign-off pending list with the figure of the whole sign-off run. The electrical, slack
and clocks rows were added after the run, which failed on them.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Item
     - Figure
     - Reason
   * - electrical
     - 83 pins over the Liberty slew limit at SS, worst ``gate_scan_enable_1216765/A`` at 0.3997 ns against
       0.32 ns, all loads of six nets of the scan enable's tree; none at TT or FF
     - the nets' drivers are BUFx2 fanout buffers already at SLVT; the tree and global route stages repaired
       with the test controls at their functional constants and passed over the tree; they now release
       them (commit ``9905dd5``, judged at global routing only)
   * - slack
     - setup -0.098 ps at SS on one endpoint (``in_valid`` to the inbound queue's write data)
     - the ECO aimed at zero and stopped at +0.44 ps on its own extraction; it now aims 2 ps past zero
       (commit ``0700270``), which passed sign-off's slack check on the same routed database
   * - clocks
     - clock-pin slew 61.46 ps at TT against 60 ps on 6 of 8,482 pins, on two leaves
     - the ECO now takes clock leaves near the limit to a faster flavour (commit ``3c26a1c``); with it,
       sign-off's clocks check passes on the same routed database at 58.11 ps
   * - release_mutants
     - 18 of 20 control mutants caught by the testbench alone
     - the other two change nothing at the ports and are caught only by the white-box bench, which a release
       does not count

Known weaknesses
----------------

- Slew at SS, setup at SS and the clock-pin slew at TT miss by the figures above. The flow on main differs
  from the release run's in the ECO and in the tree and global route stages' repairs, and the latter
  slowed detailed routing in ``release_attempt_10`` (33 iterations, 4 h 59 min).
- Hold at FF is met by 2.5 ps on a scan link, and the core clock's port skew by 1.3 ps.
- 423 cells of the routed database are of the kit's SRAM threshold flavour, swapped in by the ECO for hold.
  They use the kit's own Liberty, LEF and GDS of that flavour; the netlist and views name them as such.
- The SRAM macros have typical-only views, so every SRAM path is timed with a 10 % derate at every corner.
  SRAM timing, SRAM power (6.37 mW of the 17.98 mW at full load) and the Liberty models of the block that
  inherit them are estimates.
- The core tree's mean insertion is 463.5 ps at SS, above the 300 to 350 ps that the port budgets were derived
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
- The pin capacitance case of the views' failing-input run missed on ``release_attempt_7``'s database, where
  its expected fall-arc line did not appear, and passed on ``release_attempt_8``'s and ``release_attempt_9``'s: whether it fails as
  written depends on how far the changed capacitance moves each arc on the database at hand.
