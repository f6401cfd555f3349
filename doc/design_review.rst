Planet-PPE design review
========================

The plan was reviewed before design work against the requirements alone, by working concrete cases through
it. Each row is a fault that was shown with a failing case, with its fix in the plan and the run that covers
it. Rows O, L and B come from the first review (ordinary operation, limits and mode changes, budgets). Rows
R1 to R4 come from a second review of the fixed plan, R5 from the first bench runs, and R6 to R11 from a
review of the plan as changed after them. Rows C1 to C8 come from a reading of the first pass to GDS, its
layout picture and its records, each settled by the run named in its last column. Bench runs are named by their plusargs, and the other runs are the
sign-off command, the project's own scripts and the Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - A directory result returning while another context's S4 used both register write ports needed a third
       write port.
     - high
     - Each context has its own directory entry and status registers, read in S2 like the header, so r0 to r7
       keep two write ports.
     - ``test=workload`` (reads in every context between dual-write instructions, checked against the
       reference model)
   * - O2
     - A pending write that drained in the cycle after the ways sampled a read of its set was missed by a
       compare one cycle later, and a sharer bit was lost.
     - high
     - The pending buffer is compared in S3, when the data returns, including the entry that drains in that
       cycle, and a write never merges into a draining entry.
     - directory pipeline model in Murphi, ``test=forwarding``
   * - O3
     - Unit clock gates enabled only by their own unit's state could not wake, so the first header into an
       idle block was lost.
     - high
     - Each unit gate takes its own state or the registered request from upstream, and the inbound write side
       and ``in_ready`` are never gated.
     - ``test=idle`` (one message after a long idle), idle and quarter-load power runs
   * - O4
     - The hardware's error header for an unconfigured type had no egress credit or S4 slot and could collide
       with a push or overrun the queue.
     - medium
     - An unconfigured type starts the handler at address 0, which answers through the normal credit and S4
       slot.
     - ``test=backpressure`` (unconfigured types under egress back-pressure)
   * - O5
     - Choosing ``CONTEXTS`` to reach 50,000 instances could be read as logic added to reach a size.
     - medium
     - No change. The context count is the requirements' own sizing parameter, more contexts keep the issue
       slots full while handlers wait, and their leakage counts in the idle ratio.
     - trial synthesis and placement record of the count for each ``CONTEXTS`` tried
   * - L1
     - After a core reset in mid-traffic, flops behind closed clock gates missed the synchronous reset and
       ``out_valid`` came up unknown from a random start.
     - high
     - Every clock-gate enable is ORed with the synchronised reset.
     - ``test=reset_core`` from a random start, four-state reset simulation, white-box bench (every clock
       gate open in each core reset cycle)
   * - L2
     - Register and bank gates without ``scan_en`` on their test pin left most register-file flops unclocked
       during shift.
     - high
     - Every clock gate's test pin takes ``scan_en``.
     - scan shift simulation through every chain
   * - L3
     - A raw entry write in the first cycle after reset collided with the sweep or was overwritten by it.
     - medium
     - The configuration barrier also waits for the end of the sweep.
     - ``test=reset_core`` (raw write in the first cycle after reset, read back), ``test=ecc``
   * - L4
     - Younger messages overtook a waiting configuration packet, which starved at full load because the
       contexts were never all idle.
     - high
     - A configuration packet stops the grant of every younger window entry.
     - ``test=config`` (configuration packets in mid-traffic at full rate)
   * - L5
     - ``in_ready`` and ``out_valid`` stayed high into the first cycle of reset, so a transfer completed into
       logic being reset.
     - high
     - Both are masked by the synchronised reset after their flops.
     - ``test=reset_core``, ``test=reset_both`` (reset during a transfer)
   * - B1
     - At a quarter of full rate one running handler kept the whole issue pipeline clocked, giving a ratio of
       41 to 44 %.
     - high
     - The S1 to S4 registers are gated by the valid bit of the stage before.
     - quarter-load power ratio from ``test=quarter``
   * - B2
     - An all-LVT design leaked about 0.42 mW at SS, most of an idle budget of 0.6 to 0.75 mW.
     - high
     - RVT first, LVT and SLVT only where slack needs them, Vt recovery after routing, leakage budget of
       0.3 mW.
     - idle ratio from ``test=idle``, leakage and SLVT share from the trial placement on
   * - B3
     - Ring ranks in the die corners sat 79 um from the nearest bump of one rail and would set the worst
       drop.
     - medium
     - Ranks at x 40 to 60 and W-60 to W-40, each between a VDD and a VSS bump, and M8 and M9 sized for the
       corners.
     - sign-off IR run with the bumps as sources, on ``test=workload`` activity
   * - B4
     - At 53 % the four-context die was 7 to 10 um shorter than the band, gap and macro stack.
     - medium
     - A 30 um band with ring pins at two-track spacing on M4 and M6, and both macro stacks flush north.
     - floorplan check in CI at every outline tried, placement at the frozen outline
   * - B5
     - A synthesized count of 50,000 ended near 58,000 instances once layout added hold buffers, port
       buffers, repeaters and trees.
     - medium
     - The count compared with 50,000 is that of the placed and repaired design, fill and taps aside.
     - trial placement record
   * - R1
     - Messages ahead of the enabling configuration packet filled the four-entry window and the packet could
       never be reached, so the engine hung.
     - high
     - While the enable bit is clear the window is processed in arrival order and ordinary messages are sent
       back as refused headers, so every configuration packet is reached.
     - ``test=config`` (messages before the enabling packet), protocol model in Murphi
   * - R2
     - A reset that asserted asynchronously reached synchronous reset logic, clock-gate enables and live port
       masks in the middle of a cycle.
     - high
     - Two plain stages follow the synchroniser's capture pair, so assertion as well as release acts on a
       clock edge.
     - ``test=reset_core``, ``test=reset_fabric``, ``test=reset_both`` at the 8-cycle minimum, four-state
       reset simulation
   * - R3
     - An engine whose inbound acceptance waits for outbound space, facing a receiver that waits to send to
       it, could deadlock.
     - high
     - The receiver of ``out_header`` must keep accepting while its own sends to the engine are blocked, with
       buffering for what the engine can still send.
     - protocol model in Murphi with and without the receiver rule, ``test=backpressure``
   * - R4
     - A configuration barrier that tested the pending buffer while the last handler's write was still in S4
       could act before that write was visible to a raw entry read.
     - high
     - The barrier first waits for no instruction in S1 to S4 and no outstanding read, and only then for an
       empty pending buffer and the end of the sweep.
     - ``test=config`` (raw entry read straight after a handler's write). The directory pipeline model checks
       only the later part of the barrier, because it tests the pipeline and the buffer in one cycle.
   * - R5
     - The full-load workload measured 8.20 cycles per message against the stated 8.0, because the issue rule
       that keeps room in a four-entry pending buffer counts every instruction in S1 and every write in S2
       to S4 and credits no drain.
     - high
     - The issue rule is removed. A writing instruction sends no set index in its S2 cycle, which lets the
       buffer drain, so the four entries of the plan are never all used (at most three, shown by the
       directory pipeline model and held by an assertion in every bench run).
     - ``test=workload`` (``FIGURE message_cycles`` 8.000), directory pipeline model in Murphi
   * - R6
     - The plan's gate enables, read as flops of the previous cycle, would pass only the edge after the write.
       The first message into an idle engine, an isolated read's result and write, and stage valid bits
       behind their own stage gates would be lost or frozen.
     - high
     - The clocking section states that every enable is valid in the cycle of the write it clocks, lists each
       gate's enable as the RTL forms it, and keeps the stage valid bits on the unit clock. Where the write
       follows from the grant or a configuration action, the enable is a flop set in the cycle before from
       the state that every such write needs, and a dispatch table write is staged for one cycle.
     - ``test=idle`` (one message into an idle engine), ``test=forwarding`` and ``test=config`` (isolated
       reads, writes and raw accesses), scan shift simulation, ``make lockstep`` against the RTL before the
       change
   * - R7
     - A handler's last instruction writes the directory and ends, and the next message, to another set, is
       granted to the same context in that instruction's S2. With the header as the write's set source, the
       write in S4 would go to the new message's set.
     - high
     - The plan states that the set and the way (status register for operation 2, instruction field for
       operation 3) are read in S2 and carried with the instruction to S4, as the RTL does.
     - ``test=forwarding`` (last instruction writes and ends, next message to another set on the same
       context), ``test=config``
   * - R8
     - The timing budgets left out the 5 % derate on the unshared clock path (about 25 ps with unit gates
       250 ps before their flops), the skew allowed at port registers (5 % of the period) and about 200 ps
       of hold buffers on SRAM inputs.
     - low
     - All three are in the stage and port tables. The S3 paths lack 26 and 90 ps in RVT and gain about 75
       and 55 ps with LVT, S0 keeps 50 ps, and the tightest port is ``out_ready`` at 96 ps.
     - setup at SS with extracted parasitics and 5 % OCV, port budgets and skew at port registers
   * - R9
     - The unit table gave estimated flops and cells (about 6,800 and 37,700), which the trial synthesis
       did not bear out (7,204 flops, 35,214 cells).
     - low
     - Flops and clock gates per unit are counted from the RTL, and the trial's synthesized and placed
       figures replace the estimates.
     - trial synthesis and placement at four contexts
   * - R10
     - The receiver's buffering bound did not say whether the output register and skid hold headers beyond
       the egress queue's 128.
     - low
     - The egress queue's count of 128 includes the output register and skid, so the bound is
       (132 + ``CONTEXTS``) x h + 128 headers, 400 for h = 2 at four contexts and 404 at six.
     - ``test=backpressure``, protocol model in Murphi with and without the receiver rule
   * - R11
     - At two or three contexts the die can be under 125 um high, so the north row of bumps falls outside and
       the north-west corner is about 90 um from its nearest VDD bump, beyond the 79 um that M8 and M9 were
       sized for.
     - low
     - Bump rows are derived from the chosen outline, and M8 and M9 are sized for the worst corner distance
       of that outline.
     - sign-off IR run with the bumps as sources at the frozen outline
   * - C1
     - The first pass placed at a fixed density of 0.62. The logic packed to that density in the centre and
       left rows empty around the macros, and the router's 32,606 markers sat there, mostly end-of-line
       keep-outs, shorts and spacing beside pins on M2 and M3.
     - high
     - Global placement aims at the uniform density of the area open to logic plus 0.08, with two sites of
       padding on each cell. Logic may take half of the band between the ranks and a fifth west and east of
       them, where a trial at half everywhere crowded the microcode banks' south-east corner. The channel
       between the microcode banks, a 6 um strip along their pin edge and a corridor above them, with the
       banks 10 um below the north edge, stay free of cells, because the banks' write data cross the east
       bank on M6 and overflowed it. The ranks' flops are fixed without regions, and rank A's inverters and
       the buffers after them are moved east of its flops, since the legaliser kept them west of its region
       and every ring bit crossed the rank three times. The legaliser pads every other cell by one site on
       each side, for pin access.
     - router markers by 20 um square (run record *Closure at the frozen outline*), trial global routes at
       the stock 25 % held back (71, 44, 25 and 12 overflowed edges as the channels were cleared, 258 after
       the tree, none with rank A's repeaters east of it), the global route stage after the tree without
       overflow (runs ``closure_ranks_grt``, ``closure_padding``), and detailed routing: stalled at 5,485
       violations without padding (``release_attempt_1``), 2 with it (``release_attempt_2``)
   * - C2
     - The M2 to M5 via stacks of the grid's M5 straps take M3 and M4 tracks every 5.4 um of every row.
     - low
     - The pitch is the platform's own grid strategy, not half of it. Markers folded onto the strap period
       show about 8 % of them beside the stacks on the first pass, and on M3 the 0.4 um over the straps held
       a third of the markers in the padded run's early iterations; the router cleared them with the rest, so
       the pitch stays for IR drop. A 10.8 um variant routed globally alike and was not routed in detail.
     - router markers by strap phase (run record *Closure at the frozen outline*), runs
       ``release_attempt_2`` and ``closure_grid``
   * - C3
     - No M6 strap ran in the ring band, so its M5 straps reached M7 only at the band's top edge, up to
       30 um away, and every 20 um square of the band failed IR drop (up to 6.05 %) while none above it did.
     - high
     - Two M6 pairs of the grid run through the band and the ring pins skip the slots beside them. Each bump
       feeds its M9 straps at five points along their run under the pad.
     - sign-off IR run and its drop map; placed-database estimate 4.28 and 4.81 % before, 0.93 and 1.07 %
       after; sign-off on the closure's routed database 2.00 % VDD and 2.15 % VSS (``release_attempt_4``),
       1.95 % VDD and 2.11 % VSS on ``release_attempt_8``, 1.90 % VDD and 2.07 % VSS on ``release_attempt_9``, 1.91 % VDD and 2.08 % VSS on ``release_attempt_10``
   * - C4
     - 6,619 hold buffers, 13 % of the instances. The inbound queue's write data took 999 of them, and
       random ``in_header`` data toggled them in every idle cycle (0.353 of the idle 1.030 mW). 2,354 served
       only the flow's 10 ps margin on estimates that are pessimistic at FF.
     - medium
     - The inbound queue's write data are ``in_header`` ANDed with ``in_valid``, its macros are clocked
       38 ps ahead, within the port registers' window, and the flow repairs hold 3 ps past zero before
       routing. The tree stage adds 2,083 hold buffers and global routing 644 (run ``closure_padding``). The
       ECO on the routed database only swaps flavours in place, since inserting cells there moved thousands
       of cells and broke the routing, so hold has to be met before routing. The misses after routing
       (-78.4 ps at FF on ``release_attempt_4``) came from clock gates placed up to 86 um from their
       subtrees' roots; each gate now moves to its sinks before the tree, and the global route stage's hold
       misses fell from 1,770 endpoints at -119.8 ps to 149 at -70.4 ps, repaired to +3.2 ps with 153
       buffers (trial ``closure_gates_grt``). Hold is repaired again after that stage's last setup repair.
       On the routed database of ``release_attempt_5`` (``c2ea78a``) sign-off finds hold at -16.4 ps at SS
       (one scan input) and -10.4 ps at FF (26 endpoints), against -78.4 ps on ``release_attempt_4``; the
       global route stage's legalisation had moved cells by 1,163 um after its last repairs, and is
       incremental since (``c8cae45``, stage end +2.90 ps hold in trial ``closure_grt_incremental``), and
       repairs again while the legalised routes miss hold. On ``release_attempt_7`` (``4116dec``) sign-off
       finds hold at -4.5 ps at SS (the same scan input) and -5.6 ps at FF (20 endpoints), met at TT. The
       ECO now repairs the rest by swapping cells on hold-short paths to the kit's SRAM threshold flavour,
       which has the same layout (``93fad0f``, ``560eb3a``): on ``release_attempt_8`` 231 swaps took hold
       from -7.50 to +1.57 ps on the ECO's extraction, and sign-off's slack check passes at every corner in
       both modes (hold +10.5 ps SS, +10.1 ps TT, +1.1 ps FF). On ``release_attempt_9`` (``92c83de``) 423
       swaps took hold from -13.82 to +2.67 ps, and sign-off's hold passes at every corner in both modes
       (+12.8 ps SS, +9.9 ps TT, +2.5 ps FF). On ``release_attempt_10`` (``49bc2f1``, release 1.0) 299
       swaps took hold from -7.85 to +5.00 ps, and sign-off's hold passes at every corner in both modes
       (+7.6 ps SS, +9.9 ps TT, +1.3 ps FF).
     - ``make hold-report``, ``make power-breakdown``, ``make lockstep``, hold buffer count after the tree;
       ``closure_gates_grt``
   * - C5
     - The unit gates of the sequencer and register file, the header gates and the dispatch table's entry
       gates took enables that settled 114 to 194 ps late before repair, against the plan's registered
       enables.
     - medium
     - Each enable is a flop set one cycle ahead (row R6), and a table write is staged for one cycle.
     - ``make lockstep`` (10.4 M cycles against the frozen RTL), bench, mutants and coverage
   * - C6
     - At a quarter load the sequencer's unit gate was open in every cycle, as at full load, because one
       running handler keeps an instruction in some stage. The quarter-load ratio was 44.8 %.
     - high
     - The sequencer's state, PCs, fetch and S4 control have gates of their own, with registered enables.
     - ``make gate-duty``, ``make power-ratio``, ``make power-breakdown``
   * - C7
     - Detailed routing was capped at two passes after a global route with 12 % of each layer held back.
     - medium
     - Global routing holds back the platform's 25 %, and the router runs to convergence. Detailed routing
       starts only from a global route without overflow.
     - global and detailed routing of the closure runs; ``release_attempt_2`` converged to 2 violations in
       1 h 18 min, both fixed in the floorplan since; ``release_attempt_4`` to zero. Sign-off's routing
       check on that routed database without the ECO finds one place (an M4 spacing at a grid via pad),
       and DRC and LVS pass on it (trial ``final_no_eco``); the ECO now writes its database without
       extracting first, since extraction drops the router's patches. ``release_attempt_5``: zero router
       violations after 31 iterations (2 h 4 min), DRC, LVS and parasitics pass in sign-off, and its routing
       check finds one place at a VDD via pad on M4. ``release_attempt_7``: zero router violations after
       22 iterations (1 h 49 min) and no via pad place; its routing check's one short, and the grid and LVS
       failures, come from 35 cells that the incremental legaliser left upside down in their rows, which the
       global route stage now turns to their rows' orientation. ``release_attempt_8`` (``8929382``, the ECO
       on at ``5b12e6e``): zero router violations after 23 iterations (2 h 8 min), no antenna violation,
       and sign-off's routing, grid, LVS, DRC and IR checks pass. ``release_attempt_9`` (``92c83de``): zero
       router violations after 22 iterations (2 h 25 min), no antenna violation, and the same checks pass.
       ``release_attempt_10`` (``49bc2f1``), whose global route stage repaired the test controls' nets and
       added 313 buffers to the scan enable's tree: zero router violations after 33 iterations (4 h 59 min),
       no antenna violation, and every sign-off check passes (SIGNOFF PASS).
   * - C8
     - Two control mutants survived because no port shows them: a way enabled beside the addressed one in a
       raw access, and reset not reaching the register file's unit gate.
     - low
     - A white-box bench checks each way's enable against the raw packets and every gate open in every
       core reset cycle. It catches both (20 of 20).
     - ``whitebox-fails``, the sign-off's mutants check
