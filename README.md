# Planet-PPE

Planet-PPE is one of the four home-address coherence protocol engines of a scale-up server node controller.
It takes 128-bit message headers on its north edge, runs a microcoded handler for each one on one of six
hardware contexts against a 1,024-entry sparse directory with SEC-DED, and sends the headers that the
handlers build out of its south edge. A 528-bit segment of the data mover's ring crosses the block from west
to east on its own 1 GHz clock. The block is flat, in ASAP7, at 800 MHz, with ten SRAM macros.

![Block after fill](doc/images/ppe_final.png)

The picture is the filled final database of the latest release run, `release_attempt_11` (release 1.1's,
from a clean clone of `15f0d6f` continued at `add9172`; not signed off), made by `make doc-image-stage
DOC_IMAGE_STAGE=final` on a copy of that database: microcode banks north-west, 10 um below the north edge
with the cell-free corridor, channel and pin strip beside them, inbound queue north centre, directory ways
north-east in two columns of two, 0.48 um apart, egress queue south centre and the ring band along the south
edge, its ranks' wires running west to east. The static IR drop maps of the same run are
`doc/images/ppe_ir_VDD.png` and `doc/images/ppe_ir_VSS.png` (`make doc-ir-image` on its sign-off run: 2.04 %
VDD, 2.20 % VSS). The table of targets below gives release 1.0's figures (`release_attempt_10`), the
signed-off release; release 1.1's are in the run record *Release 1.1 against release 1.0*.

**Release 1.0** is commit `49bc2f1`, and it is the signed-off release. Its release run `release_attempt_10`
(`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` from a clean clone of `49bc2f1` with an empty build
folder, 12:56 to 19:42 UTC in one run) routed to zero router violations in 33 iterations, and `signoff run
signoff/ppe.toml` on the filled database ended **SIGNOFF PASS**: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record had nothing to judge. Every own check passes on that database, and each
fails on its bad input as expected. The table of targets below gives that run's figures, and commit
`49bc2f1` builds release 1.0 as released.

**Release 1.1 is not signed off.** It adds 70 groups of spare cells (980 cells with their ties) for
metal-only fixes and repairs the test controls' nets at the tree stage only, so that the global route stage
no longer buffers the scan enable's tree (`d93fdab`, `15f0d6f`). Its release run `release_attempt_11` ran
`make signoff` from a clean clone of `15f0d6f` with an empty build folder through detailed routing (23:44 to
02:57 UTC), stopped in the ECO on the ECO's own check (a setup repair that took a cell up a size), and was
continued at `add9172`, which puts such a cell back, in the same build folder from the ECO on (03:05 UTC;
no earlier stage's input changed). Sign-off on its filled database ended **SIGNOFF FAIL**: 26 checks passed,
electrical among them (worst slew 0.317 ns at SS on the routed scan enable's tree, against 0.32 ns), and two
failed:

- `clocks`: clock-pin slew 65.99 ps at TT against 60 ps, eight pins of one leaf whose buffer stands in the
  channel between the inbound queue's macros and whose net the router took around the macro (76.1 um,
  38.6 um on `release_attempt_10` for the same placement);
- `slack`: hold at FF -0.41 ps on one scan link in the register file (one of 17,998 endpoints), after the
  ECO's hold swaps ended at +4.30 ps on its own extraction.

Detailed routing took 33 iterations and 2 h 39 min (4 h 59 min on `release_attempt_10`, 2 h 25 min on
`release_attempt_9`). The spares, their own check and the before-and-after table are below; the run is
recorded in the run record *Closure at the frozen outline*, section *The release run at 15f0d6f, continued
at add9172*, with the fix that each miss needs. Both fixes are in the flow from `c255c3a`; its release run
`release_attempt_12` was stopped in detailed routing (12 violations left after 30 iterations and 4 h 07 min), so
release 1.1 has no sign-off result of that flow yet (section *The release run at c255c3a (stopped in
detailed routing)* of the same record).

![Global route database of release_attempt_12](doc/images/ppe_5_1_grt.png)

The latest database of the flow, `release_attempt_12`'s global route stage (`c255c3a`; `make
doc-image-stage DOC_IMAGE_STAGE=5_1_grt` on its build folder); its detailed routing was stopped, so the
filled picture at the top stays `release_attempt_11`'s.

![Spare groups of release_attempt_11](doc/images/ppe_spares.png)

The spare groups on `release_attempt_11`'s final database (`make doc-spare-image`): 32 on the grid, 23 at its
gaps, 11 over the control logic and 4 beside the ring ranks, each cell drawn at least 1 um wide; macros dark
grey with their halos light grey. The figures of release 1.1 against release 1.0, read from both runs' build
folders by `scripts/release_table.py`, are in the run record *Release 1.1 against release 1.0*.

The RTL froze at commit `e3ff5bb`; the changes since each name their reason. The closure is recorded in the run record *Closure at the frozen outline*.

## Targets and results

Timing is sign-off's, at SS, TT and FF with extracted parasitics, 5 % OCV and the specification's
uncertainty. SRAM timing and power rest on typical-only views and the requirements' per-macro figures, and
are estimates.

| Target | Limit | Measured (`release_attempt_10`, commit `49bc2f1`) | Run and check |
|---|---|---|---|
| Setup, func | WNS >= 0 | +3.06 ps at SS (`execute.read_context[1]` to `execute.alu1.a[44]`), +198.6 ps at TT, +293.4 ps at FF, after the ECO's 51 flavour swaps (-93.89 ps before them, the ECO's own extraction) | sign-off `slack`; ECO stage log |
| Setup, shift | WNS >= 0 | +6,259.6 ps at SS | sign-off `slack` |
| Hold, both modes | >= 0 | +7.6 ps at SS, +9.9 ps at TT, +1.3 ps at FF (a scan link in the register file), after the ECO's 299 swaps to the SRAM threshold flavour (-7.85 ps before them) | sign-off `slack`; ECO stage log |
| Clocks at the port registers | within 5 % of the period or 30 ps of the mean | met: port skew 51.7 ps at SS (62.5 ps allowed); mean arrival 464.8 ps core and 222.3 ps fabric at SS | sign-off `clocks` |
| Clock-pin slew | at most 60 ps at TT | 58.17 ps at `execute.regfile.g_context[4].g_register[7].value[55]`, 0 of 8,482 pins over, after the ECO took one leaf from RVT to LVT | sign-off `clocks`; ECO stage log |
| Routing | clean | router: zero violations in 33 iterations, no antenna violation, 664,265 um and 784,596 vias; sign-off: clean | detailed route log; sign-off `routing` |
| Supply grid, LVS | clean | pass | sign-off `grid`, `lvs` |
| DRC, parasitics | clean | pass (the kit's deck on 59 of 294 windows; 57,033 markers in 17 rules that stock blocks break too are not judged) | sign-off `drc`, `parasitics` |
| Slew | Liberty's limits | met: 0 pins over; worst 0.3091 ns at SS, 0.2952 ns at TT, 0.2955 ns at FF against 0.32 ns | sign-off `electrical` |
| Static IR drop at full load | at most 2.4 % (3 % at 1.25 x) | 1.91 % VDD, 2.08 % VSS (2.38 % and 2.60 % at 1.25 x) | sign-off `ir`; `make analyses` |
| Full-load power | (none) | 18.011 mW, 6.312 mW of it SRAMs at the duty-weighted figures, 0.323 mW leakage | sign-off `power`; `make analyses` |
| Throughput at 6 contexts | one message per 8 cycles | 8.000 cycles per message | sign-off `bench`, `goals` |
| Instances | about 50,000 | 47,879 placed cells, fill and taps aside (-4.2 %) | `make check-layout` |
| Idle core-clock cell power | at most 15 % of full load | 13.4 % (0.788 of 5.872 mW at SS) | `make power-ratio` |
| Quarter-load core-clock cell power | at most 40 % of full load | 38.0 % (2.232 mW) | `make power-ratio` |
| No SRAM enabled in an idle cycle | none | none in 8,000 idle cycles, RTL and final netlist | `make sram-idle` |
| Scan shift and four-state reset | every chain shifts; no control output unknown | 16 of 16 chains; no unknown output | `make scan-sim`, `make reset-sim` on the final netlist |
| Utilization | 53 % after global placement | 53.0 % after global placement, 56.5 % final | `make check-layout` |
| SLVT share | at most 25 % of instances | 3.2 % (RVT 40,113, LVT 5,914, SLVT 1,553, SRAM flavour 299) | `make check-layout` |

## Closed and open

Closed:
- Specification, interface, design review and integration notes in `doc/`.
- Murphi models of the protocol and the directory pipeline (`make model`, outside CI).
- Python reference model with its tests (`tests/test_model.py`).
- RTL of every unit at six contexts, frozen at commit `e3ff5bb`, with the gate enables registered since
  (run record *Registered gate enables and quarter-load gating*) and the inbound queue's write data held at
  zero while `in_valid` is low (reason: 0.353 of the idle 1.030 mW went into hold buffers toggled by idle
  data). The testbench's twelve runs pass, and with the white-box bench 30 of 30 mutants and 20 of 20 in
  control logic are caught (18 of 20 by the testbench alone), with 100 % of lines and branches covered (one
  branch of the ALU's count tree, which no operand reaches, is excluded in the sign-off configuration). `make lockstep` matches the RTL of `c828ae2` at every port for 10.4 million cycles.
- Constraints by mode, clock and interface; scan insertion with 16 chains reordered by clock leaf after the
  tree; both clock trees with each clock gate and each leaf buffer at its sinks and the scan enable of far
  gates buffered at them; global routing at the platform's 25 % held back with incremental legalisation of
  its repairs, every cell turned to its row's orientation, and setup and hold repaired again on the
  legalised routes; detailed routing to zero router violations; the in-place ECO that keeps every wire,
  with setup swaps towards SLVT 2 ps past zero, hold swaps to the kit's SRAM threshold flavour (same
  layout, slower), faster drivers for slow nets and faster leaves for clock pins near their slew limit; fill
  and GDS.
- Sign-off: in the whole run of `release_attempt_10` every check passes (28: lock, size, placement,
  design, structure, lvs, equiv, bench, electrical, parasitics, slack, corners, grid, crossings, coverage,
  power, rtl, macros, ir, gatesim, drc, routing, mutants, exceptions, constrained, clocks, sdc and goals):
  **SIGNOFF PASS**.
- On `release_attempt_10`'s database every own check passes: scan-sim (16 of 16 chains), reset-sim,
  sram-idle, the power ratios, check-layout, check-views and the analyses (power at SS, TT and FF; IR drop
  per rail and at 1.25 times; the summary), and every failing-input run fails on its bad input as expected.
- The hand-off views with their own checks (`make views`, `make check-views`): netlist with and without
  physical cells, LEF abstract with the bump footprints as supply pins, Liberty and SPEF at SS, TT and FF,
  SDC by mode, scan description and bump and grid map.
- The outline, 200.88 x 133.92 um, held by the floorplan check and sign-off's goal.
- Spare cells (release 1.1's flow): 70 groups of twelve RVT spares and two ties, 980 cells, added after
  global placement on a 17 um grid with more over the control logic and beside the ring ranks, held in
  place and from every repair, off the clock trees and the chains (the scan description lists the spare
  flops as left off, with the reason); utilization after global placement 53.0 % without them and 53.5 %
  with. `make check-spares` holds them on the final database and fails on its four bad inputs (figures of
  `release_attempt_11` in the table below).
- The scan enable's tree built at the tree stage alone (release 1.1's flow): 490 buffers through global
  routing and on the final database (617 on `release_attempt_10`), no pin over the slew limit at sign-off
  (worst 0.317 ns at SS), and detailed routing in 2 h 39 min instead of 4 h 59 min.

Open:
- Release 1.1 is not signed off (pending rows `ppe:clocks:slew/*/TT` and `ppe:slack:hold/*/FF`): on
  `release_attempt_11` clock-pin slew is 65.99 ps at TT (eight pins of one
  leaf, limit 60 ps) and hold at FF -0.41 ps on one scan link. The leaf's fix is at the tree stage (a leaf
  with a dummy load is not moved to its sinks, and this one stayed in the inbound queue's channel); the
  hold miss needs a larger margin for scan links before routing, since the ECO cannot add delay there. Both
  fixes are in the flow from `c255c3a` on (the tree stage moves dummy loads with their leaf; the global route
  stage buffers scan links under 12 ps of hold; the ECO's hold target is 8 ps), judged at global routing in
  the trials `scan_link_hold` and `scan_link_hold_loop`. Its release run `release_attempt_12` (clean clone of
  `c255c3a`, 05:34 UTC) repeated those trials through global routing (setup +6.05 ps, hold +3.12 ps, no scan
  input below 12 ps, no overflow) and was stopped in detailed routing after 30 iterations and 4 h 07 min with 12
  violations left, since the ECO, fill and sign-off could not end within the working session: no sign-off
  has judged the fixes.
- Detailed routing of release 1.1 took 33 iterations and 2 h 39 min on `release_attempt_11` and had not ended
  after 30 iterations and 4 h 07 min on `release_attempt_12`, against the aim of 22 iterations and 2 h 25 min
  (`release_attempt_9`). On every release run its last iterations work in x 80 to 120 um, y 60 to 100 um,
  where the register file's clock gates and their subtrees' first buffers stand at one centre (about 250 of
  the tree's largest cells among 3,100 to 3,230 cells in 800 um2); padding them at the tree stage did not
  spread them (trial `clock_cell_padding`). Run record *Closure at the frozen outline*, section *The release
  run at c255c3a (stopped in detailed routing)*.
- `release_attempt_11` ran from a clean clone of `15f0d6f` through detailed routing and was continued at
  `add9172` from the ECO on; a single clean run of one commit through sign-off is still to be made for 1.1.
- On release 1.0, hold at FF is met by 1.3 ps on a scan link in the register file, and setup at SS by 3.06 ps.
- The register file's 64 clock gates sit at one spot (their sinks' centres coincide), with their subtrees'
  first buffers: the area where detailed routing spends its tail.
- The core tree's mean insertion is 464.8 ps at SS on release 1.0 (464.0 ps on `release_attempt_11`), above
  the 300 to 350 ps of the port budgets.
- A release counts the testbench alone, which leaves two control mutants that no port shows: an SRAM enable
  of an unaddressed way during a raw access, and reset reaching the register file's unit gate. The
  white-box bench catches both.

What the sign-off command leaves open stands in `signoff/pending`, the project's own rows by their own keys
(there is no `tb/pending`):

| Row | Figure | Run |
|---|---|---|
| `release_mutants` | 18 of 20 control mutants caught by the testbench alone (20 of 20 with the white-box bench) | sign-off `mutants` |
| `ppe:clocks:slew/*/TT` | clock-pin slew 65.99 ps at TT (limit 60 ps), 8 pins of one leaf left in the inbound queue's channel; fix in the flow from `c255c3a`, not yet through sign-off | `release_attempt_11`, sign-off `clocks` |
| `ppe:slack:hold/*/FF` | hold -0.41 ps at FF on one scan link in the register file; fix in the flow from `c255c3a`, not yet through sign-off | `release_attempt_11`, sign-off `slack` |
| `route_aim` | detailed routing 33 iterations and 2 h 39 min against the aim of 22 and 2 h 25 min; 12 violations left after 30 iterations and 4 h 07 min on `release_attempt_12`, stopped | `release_attempt_11`, `release_attempt_12`, route logs |

The two sign-off rows by their keys as `signoff/pending` spells them, each matching its check's items in every mode:

- ppe:clocks:slew/*/TT (the clock-pin slew at TT)
- ppe:slack:hold/*/FF (hold at FF)

## Building and testing

The tools the project needs are the installed `signoff` command (the project's sign-off), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and, for `make model`,
Debian's `rumur`. Only `signoff` can sign the design off: only its SIGNOFF PASS counts.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench,
mutants and coverage checks, the model's tests, the unit benches and the testbench's failing cases, the flow
through global placement with its checks, `signoff run --early` on the placed database, and the floorplan
and scan check with its failing case. A clean
clone with `HOME` unset ran `.ci/run` in 837 s (commit `5fb13d4`, on an idle machine;
674 s on `d0128f7`).

The white-box bench (`tb/ppe_whitebox_tb.sv`) runs the testbench with monitors bound to the directory
macros and to every clock gate cell, so they are found in the RTL and in the flattened netlist of the
mutant check alike. In every core cycle the ways must be enabled all four for one set (a lookup read or a
sweep write of zero), one alone (a drain, or the next raw entry packet taken at `in_*`, with its set, way
and value), or not at all. In every cycle in which the core domain is in reset, as the interface note gives
its edges, every clock gate's enable must be high. The sign-off configuration lists it as an extra bench
with four runs, so mutants and coverage count it. `make whitebox-fails` builds it on the RTL and on the
patched copies in `tests/cases/whitebox_*.patch`, and expects it to pass on the first and fail on each copy.

`make unit` builds the unit benches of the directory and the execution pipeline (`tests/unit/`) with
Verilator and runs each once. The directory bench compares every output, the way enables and the
`result_ahead` announcement with a reference model in every cycle. The execution bench runs random handlers
against a model of the instruction set, with a directory stub that drains its pending buffer as the
directory does and fails above the three entries that the issue rules allow. `make unit-fails` builds each
bench on the patched copies in `tests/cases/unit_*.patch` and expects it to fail with the lines of the
matching `.expected` file. `make bench-fails` does the same for the testbench with
`tests/cases/bench_*.patch`, run with the plusargs of each case's `.args` file.

`make signoff` rebuilds the layout from a clean checkout as far as its inputs changed (synthesis to fill,
four and a half hours at eight threads on `release_attempt_11`, most of it detailed routing, whose time
varies: `release_attempt_12`'s had not ended after 4 h), writes the GDS and views, runs `signoff
run signoff/ppe.toml` whole (`SIGNOFF_FLAGS=--record` records its figures in `runs/signoff.csv`), and then
the own checks, each of which is also shown failing on its bad input in `tests/cases/`. `release_attempt_10`
took 6 h 46 min from a clean clone (5 h 32 min to the end of detailed routing, 1 h 14 min from the ECO on);
`release_attempt_11` took 3 h 13 min to the end of detailed routing and 1 h 21 min from the ECO to the end
(03:05 to 04:26 UTC), every own check passing and failing on its bad input as expected. `runs/signoff.csv` holds `release_attempt_10`'s recorded figures, the signed-off release's:

| Target | What it holds |
|---|---|
| `scan-sim` | every scan chain shifts its pattern through the final netlist (Icarus, Liberty cell models) |
| `reset-sim` | four-state simulation: no control output is unknown after reset |
| `sram-idle` | no SRAM is enabled in an idle cycle; writes each macro's duty in the workload |
| `power-config-check` | the bump feed points and SRAM figures in `[power]` match the floorplan and the duties |
| `power-ratio` | idle and quarter-load core-clock cell power against full load at SS |
| `check-layout` | SLVT share, utilization, clock insertion and skew per clock, mode and corner, ring rank balance |
| `check-spares` | every spare group whole, its inputs on its tie cells, its outputs open, none on a clock net, a chain, a macro or a halo; the largest distance from a logic cell to the nearest spare of each type (20 um in the open rows, 45 um in the channels between macros) |
| `check-views` | the LEF's outline and pins against the GDS and the database, the Liberty arcs against the block's own timing, the netlist's cells, the scan description against the netlist |
| `analyses` | power at SS, TT and FF for full load, idle and a quarter load; IR drop per rail and at 1.25 times; the summary figures |

`make whitebox-fails` also runs, and `make hold-report` and `make power-breakdown` give the hold buffers by
endpoint class and the core-clock power by class, unit and gate group (run record *Hold buffers and
core-clock power by class on the routed first pass*).

`make lockstep` compares every output port of the RTL with the RTL of `c828ae2` under random stimulus
(`make lockstep-fails` shows it failing on a broken copy), and `make gate-duty` gives each clock gate's
flop-weighted enable duty in the bench's idle, quarter-load and full-load runs.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`, `views`,
`doc-image-stage`, `doc-spare-image` (the map of the spare groups),
`report`, `report-cts`, `report-final`, `image` and `model`. Results go to `build/`, which may be a link to a
cache folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the engine, one module per file, and its package `ppe_pkg` |
| `models/` | simulation models of the three SRAM macros |
| `tb/` | the top-level testbench and the harnesses of the own simulation checks |
| `model/`, `tests/` | the Python reference model and its tests, unit benches, and the checks' test cases |
| `formal/` | Murphi models |
| `constraints/` | SDC by mode, clock and interface |
| `flow/`, `checks/`, `scripts/`, `Makefile` | the Tcl flow, the own checks' make fragments and Python scripts |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review, model checking, integration notes |
| `runs/` | table of runs and records of the runs that decided something |
