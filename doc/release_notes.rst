Planet-PPE release notes
========================

Release 1.1 (not signed off)
----------------------------

Release 1.1 adds spare cells for functional fixes made in metal and vias alone, and builds the scan
enable's tree at the tree stage only, to shorten detailed routing. The function, RTL, pins, outline, grid,
clocks, constraints and targets are those of release 1.0. It is **not signed off**: its release run
``release_attempt_11`` ended SIGNOFF FAIL on two checks, so release 1.0 stays the signed-off release.

Status
~~~~~~

``release_attempt_11`` ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean clone of
``15f0d6f`` with an empty build folder through detailed routing (23:44 to 02:57 UTC). The ECO stage stopped on
its own check, because the setup repair's flavour move took one cell up a size; ``add9172`` puts such a cell
back and repairs again, and the run continued at that commit in the same build folder from the ECO on (03:05
UTC), every earlier stage kept since none of its inputs changed. Sign-off on the filled database: 26 checks
passed, and two failed:

- clocks: clock-pin slew 65.99 ps at TT against 60 ps on the eight pins of one leaf (the four core reset
  synchroniser flops and two register file gate enables), whose buffer stands in the channel between the
  inbound queue's macros and whose net the router took around the macro;
- slack: hold at FF -0.41 ps on one scan link in the register file.

Setup is met at every corner (+2.36 ps at SS), electrical passes (worst slew 0.317 ns at SS against
0.32 ns), and routing, DRC, LVS, IR (2.04 % VDD, 2.20 % VSS) and power (18.024 mW) pass.

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

- Spare cells: 70 groups, each of ``INVx1``, ``INVx2``, ``BUFx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``,
  ``OAI22x1``, ``XOR2x2``, ``XNOR2x2``, ``AO22x1`` (the kit's multiplexer, with an inverter) and a ``DFFHQNx1``,
  all RVT, with a ``TIEHIx1`` and a ``TIELOx1``: 980 cells, named ``spare_gNN_<type>``. They are added after
  global placement on a 17 um grid, with groups at the gaps, over the sequencer, dispatch, the directory
  pipeline and the port registers, and beside each ring rank; none under a macro, in a halo or a blockage.
  Inputs are on the group's ties, outputs open, the flop on no clock and no chain. Utilization after
  global placement is 53.0 % without them and 53.5 % with them. The integration notes say how a fix finds
  the nearest one.
- ``make check-spares``, run by ``make signoff``: the groups whole, their ties, open outputs, no spare on a
  clock net, a chain, a macro or a halo, and the largest distance from a logic cell to the nearest spare of
  each type, at most 20 um in the open rows and 45 um in the channels between macros. It fails on a spare
  input moved to a signal net, a deleted group, a spare in a halo and a 1 um limit.
- The scan description lists the spare flops among the flops left off the chains, with the reason.
- The tree stage repairs every net with the test controls released, 25 % inside the slew limit, and the
  global route stage holds the controls: the scan enable's tree keeps 490 buffers through routing (617 on
  release 1.0), and detailed routing took 2 h 39 min (4 h 59 min on release 1.0).
- The ECO puts back a cell that its flavour repair took up a size, and repairs again.

The figures of both releases side by side are in the run record *Release 1.1 against release 1.0*.

Open in 1.1
~~~~~~~~~~~

- The two sign-off misses above. The leaf stayed in the channel because the tree stage did not move a
  leaf with a dummy load among its sinks to their centre; the hold miss is on a link that the ECO cannot
  slow. The flow from ``c255c3a`` moves such leaves, buffers scan links under 12 ps of hold at the global
  route stage and aims the ECO's hold swaps at 8 ps; its release run ``release_attempt_12`` was stopped in
  detailed routing with 12 violations left after 30 iterations and 4 h 07 min, so no sign-off has judged them.
- Detailed routing's 33 iterations and 2 h 39 min miss the aim of 22 iterations and 2 h 25 min; its last
  iterations work at the register file's cluster of clock gates and subtree roots.
- A single clean run of one commit through sign-off.

The two sign-off misses and the route aim stand in the sign-off pending list with their figures, beside
release 1.0's ``release_mutants`` row.

Release 1.0
-----------

Planet-PPE is the flat ASAP7 block ``ppe``, one of the four home-address coherence engines of the node
controller, at 800 MHz on ``core_clk`` with a 528-bit ring segment on ``fabric_clk`` at 1.0 GHz, six hardware
contexts and ten SRAM macros. Release 1.0 hands over the RTL, its testbench, the flow and the views of the
routed database named below. How to connect the block is in *Planet-PPE integration notes*.

Status
~~~~~~

Release 1.0 is commit ``49bc2f1``, and it is **signed off**. Its release run is ``release_attempt_10``:
``make signoff`` from a clean clone of that commit with an empty build folder, at eight threads (detailed
routing at twelve), in one run of 6 h 46 min (12:56 to 19:42 UTC). Its routed database has zero router
violations after 33 iterations and no antenna violation, and the whole sign-off run on its filled database
ended with SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge. The RTL is frozen as of commit ``e3ff5bb``; the changes since each name their reason.
Every figure below is that run's.

What passes
~~~~~~~~~~~

In the whole sign-off run on that database every check passes:

- function: lock, design, bench (8.000 cycles per message at six contexts), coverage (100 % of lines and
  of branches by the design's own bench), mutants (100 % of all, 90 % of control mutants by the design's
  own bench), gatesim
- logic: size, equiv and rtl (functional mode only), structure, crossings
- layout: placement, macros, routing, grid, lvs, drc, ir (1.91 % VDD, 2.08 % VSS), power (18.011 mW at
  full load)
- timing: corners, parasitics, sdc, constrained, exceptions, electrical (no pin over the slew or
  capacitance limits; worst slew 0.3091 ns at SS against 0.32 ns), slack (setup +3.06 ps at SS, hold
  +1.3 ps at FF, both modes), clocks (clock-pin slew 58.17 ps at TT against 60 ps, core port skew 51.7 ps at
  SS against 62.5 ps)
- goals

Frozen, antenna, rebuilt, levels, faults and record had nothing to judge (ASAP7 has no antenna rules; the
run recorded its figures in ``runs/signoff.csv`` instead of comparing them).

The project's own checks pass on the same database: every one of the 16 scan chains shifts through the final
netlist, no control output is unknown after reset in four-state simulation, no SRAM is enabled in 8,000 idle
cycles, the idle and quarter-load core-clock cell power are 13.4 % and 38.0 % of full load at SS, the SLVT
share is 3.2 %, the utilization after global placement is 53.0 % (56.5 % final), the views' own checks pass,
and the analyses give power at SS, TT and FF and IR drop of 2.38 % VDD and 2.60 % VSS at 1.25 times full
load (``make scan-sim``, ``reset-sim``, ``sram-idle``, ``power-ratio``, ``check-layout``, ``check-views``,
``analyses``). Every failing-input run fails on its bad input as expected.

Open items
~~~~~~~~~~

One row stands in the sign-off pending list, the project's own:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Item
     - Figure
     - Reason
   * - release_mutants
     - 18 of 20 control mutants caught by the testbench alone
     - the other two change nothing at the ports and are caught only by the white-box bench, which a release
       does not count

Known weaknesses
~~~~~~~~~~~~~~~~

- Setup at SS is met by 3.06 ps and hold at FF by 1.3 ps on a scan link in the register file.
- The test controls' repair at the global route stage added 313 buffers to the scan enable's tree, and
  detailed routing took 33 iterations (4 h 59 min) where the release run before took 22 (2 h 25 min).
- 299 cells of the routed database are of the kit's SRAM threshold flavour, swapped in by the ECO for hold.
  They use the kit's own Liberty, LEF and GDS of that flavour; the netlist and views name them as such.
- The SRAM macros have typical-only views, so every SRAM path is timed with a 10 % derate at every corner.
  SRAM timing, SRAM power (6.312 mW of the 18.01 mW at full load) and the Liberty models of the block that
  inherit them are estimates.
- The core tree's mean insertion is 464.8 ps at SS, above the 300 to 350 ps that the port budgets were derived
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
  buffer sits about 14 um from the pin (figures of ``release_attempt_9``'s views). A timer that does not count an output pin's capacitance into the
  net's load reads ``in_ready`` up to 14.1 ps early at SS.
- The pin capacitance case of the views' failing-input run missed on ``release_attempt_7``'s database, where
  its expected fall-arc line did not appear, and passed on ``release_attempt_8``'s, ``release_attempt_9``'s and ``release_attempt_10``'s: whether it fails as
  written depends on how far the changed capacitance moves each arc on the database at hand.
