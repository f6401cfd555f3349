# Planet-PPE

Planet-PPE is one of the four home-address coherence protocol engines of a scale-up server node controller.
It takes 128-bit message headers on its north edge, runs a microcoded handler for each one on one of six
hardware contexts against a 1,024-entry sparse directory with SEC-DED, and sends the headers that the
handlers build out of its south edge. A 528-bit segment of the data mover's ring crosses the block from west
to east on its own 1 GHz clock. The block is flat, in ASAP7, at 800 MHz, with ten SRAM macros.

![Block after fill](doc/images/ppe_final.png)

The picture is the filled final database of the release run `release_attempt_7` (`make signoff` from a clean
clone of `4116dec`, its final stage and sign-off at `a0808e5`), made by `make doc-image-stage
DOC_IMAGE_STAGE=final` on a copy of that database, the newest routed one (the later trials stopped after
global routing): microcode banks north-west, 10 um below the north edge with
the cell-free corridor, channel and pin strip beside them, inbound queue north centre, directory ways
north-east in two columns of two, 0.48 um apart, egress queue south centre and the ring band along the south
edge, its ranks' wires running west to east.

The design is **not signed off**. The release run `release_attempt_7` (`make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record` from a clean clone of `4116dec` with an empty build folder, started 19:49 UTC) routed
to zero router violations in 22 iterations. Its final stage stopped on a placement check that still held the
padding, and after that fix (`a0808e5`, the final stage's script alone) `make signoff` went on in the same
build folder from the final stage. `signoff run signoff/ppe.toml` on the filled database ended **SIGNOFF
FAIL** with 21 checks passed, DRC among them. Failed: grid, LVS and IR drop, all from 35 cells that the global
route stage's incremental legaliser left upside down in their rows, with their supply pins on the other rail;
the same cells give the routing check's one short. Open: slack (hold -4.5 ps at SS on one scan input, -5.6 ps
at FF over 20 endpoints; setup met at every corner), clocks (clock-pin slew 101.85 ps at TT against 60 ps on
15 pins of one leaf net) and electrical (one pin over the slew limit at SS, 0.3226 ns against 0.32 ns).
Every figure below is that run's unless a row says otherwise.

Main has moved on since, in the flow alone, and none of it has been routed in detail: the global route stage
turns every cell to its row's orientation after each incremental legalisation, and repairs setup as well as
hold while the legalised routes miss either, and the tree stage moves clock leaf buffers to their sinks
(trials `row_orientation`, `grt_timing_loop`, `clock_leaves`). The RTL froze at commit `e3ff5bb`; the changes
since each name their reason. The closure is recorded in the run record *Closure at the frozen outline*.

## Targets and results

Timing is sign-off's, at SS, TT and FF with extracted parasitics, 5 % OCV and the specification's
uncertainty. SRAM timing and power rest on typical-only views and the requirements' per-macro figures, and
are estimates.

| Target | Limit | Measured (`release_attempt_7`, commits `4116dec` and `a0808e5`) | Run and check |
|---|---|---|---|
| Setup, func | WNS >= 0 | +1.0 ps at SS, +160.2 ps at TT, +245.5 ps at FF, after the ECO's 7 in-place flavour swaps (-14.07 ps before them, the ECO's own extraction) | sign-off `slack`; ECO stage log |
| Setup, shift | WNS >= 0 | +6,288.6 ps at SS | sign-off `slack` |
| Hold, both modes | >= 0 | **-4.5 ps at SS** (1 endpoint, `scan_in[1]` to a register file scan input), +4.2 ps at TT, **-5.6 ps at FF** (20 endpoints, -34.1 ps in all) | sign-off `slack` |
| Clocks at the port registers | within 5 % of the period or 30 ps of the mean | met: port skew 49.2 ps at SS (62.5 ps allowed); mean arrival 462.6 ps core and 223.2 ps fabric at SS | sign-off `clocks` |
| Clock-pin slew | at most 60 ps at TT | **101.85 ps** at `dispatch.entry_header[426]`, 15 of 8,482 pins over | sign-off `clocks` |
| Routing | clean | router: zero violations in 22 iterations, no antenna violation, 653,201 um and 762,525 vias; sign-off: **one VDD to VSS short** on M1 at 35.694, 31.320 um, at one of 35 upside-down cells | detailed route log; sign-off `routing` |
| Supply grid, LVS | clean | **fail**: 70 supply pins cut off on each rail, two VDD to VSS shorts, from the 35 upside-down cells | sign-off `grid`, `lvs` |
| DRC, parasitics | clean | pass (the kit's deck on 59 of 294 windows; 54,639 markers in 17 rules that stock blocks break too are not judged) | sign-off `drc`, `parasitics` |
| Slew | Liberty's limits | **1 pin over at SS** (`place11811/A`, 0.3226 ns against 0.32 ns), none at TT and FF | sign-off `electrical` |
| Static IR drop at full load | at most 2.4 % (3 % at 1.25 x) | **not measured**: the rails are not in one piece (upside-down cells); `release_attempt_5` gave 1.98 % VDD and 2.12 % VSS | sign-off `ir` |
| Full-load power | (none) | 17.871 mW, 6.366 mW of it SRAMs at the duty-weighted figures, 0.309 mW leakage | sign-off `power` |
| Throughput at 6 contexts | one message per 8 cycles | 8.000 cycles per message | sign-off `bench`, `goals` |
| Instances | about 50,000 | 47,151 placed cells, fill and taps aside (-5.7 %) | sign-off `placement` |
| Idle core-clock cell power | at most 15 % of full load | 13.3 % (0.763 of 5.742 mW at SS) | `make power-ratio` |
| Quarter-load core-clock cell power | at most 40 % of full load | 38.1 % (2.190 mW) | `make power-ratio` |
| No SRAM enabled in an idle cycle | none | none in 8,000 idle cycles, RTL and final netlist | `make sram-idle` |
| Scan shift and four-state reset | every chain shifts; no control output unknown | 16 of 16 chains; no unknown output | `make scan-sim`, `make reset-sim` on the final netlist |
| Utilization | 53 % after global placement | 53.0 % after global placement, 56.1 % final | `make check-layout` |
| SLVT share | at most 25 % of instances | 3.1 % | `make check-layout` |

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
  tree; both clock trees with each clock gate at its sinks and the scan enable of far gates buffered at them;
  global routing at the platform's 25 % held back with incremental legalisation of its repairs; detailed
  routing to zero router violations; the in-place ECO that keeps every wire; fill and GDS.
- In the whole sign-off run of `release_attempt_7`: lock, size, structure, placement, design, crossings,
  equiv, rtl, coverage, parasitics, corners, bench, power, macros, gatesim, drc, mutants, exceptions,
  constrained, sdc and goals pass (21 checks).
- On its database these own checks pass: scan-sim (16 of 16 chains), reset-sim, sram-idle, the power
  ratios, check-layout and check-views. The analyses wrote power at SS, TT and FF but
  failed on IR drop, which sign-off could not measure on this database. Of the failing-input runs,
  `check-views-fails` missed: its pin capacitance case made `check_liberty` fail on the rise arc of
  `in_ready` (-5.6 ps), but its expected text also names the fall arc, which moved by less than the 5 ps
  tolerance on this database; and `analyses-fails` missed on its IR case, which needs sign-off's IR report.
  Both stay as listed misses, with the IR analysis, in `signoff/pending`.
- The hand-off views with their own checks (`make views`, `make check-views`): netlist with and without
  physical cells, LEF abstract with the bump footprints as supply pins, Liberty and SPEF at SS, TT and FF,
  SDC by mode, scan description and bump and grid map.
- The outline, 200.88 x 133.92 um, held by the floorplan check and sign-off's goal.

Open:
- Grid, LVS and IR drop: 35 cells that the global route stage's incremental legaliser placed in R0 in MX
  rows have their supply pins on the other rail (70 pins cut off on each rail, two VDD to VSS shorts, and the
  routing check's one short), and IR drop could not be measured on rails that are not in one piece. The stage
  now turns every cell to its row's orientation after each incremental legalisation (trial
  `row_orientation`: none left upside down); not yet routed in detail.
- Hold: -4.5 ps at SS on one scan input from `scan_in[1]`, -5.6 ps at FF over 20 endpoints. The ECO on the
  routed database swaps flavours in place and cannot add delay: in a new session the detailed router stops on
  `DRT-1231` (a scan-enable pin without an access point), even after `pin_access` runs again, and it takes up
  every net (trials `eco_hold_incremental`, `rr_no_pin_access`, `rr_pin_access`).
- Clock-pin slew of 101.85 ps at TT on 15 pins of one leaf of a dispatch header gate, whose buffer stands
  between the inbound queue's macros and whose route goes round the east one. Leaf buffers now move to their
  sinks after the tree (trial `clock_leaves`); not yet routed in detail.
- Slew over the Liberty limit on one pin at SS (0.3226 ns against 0.32 ns). The global route stage repairs
  slew 20 % inside the limit on the global router's estimate, which long detailed routes exceed by two to
  three times (trial `grt_slew_estimate`).
- The register file's 64 clock gates sit at one spot (their sinks' centres coincide); detailed routing
  converged in 22 iterations (1 h 49 min) on `release_attempt_7`.
- The core tree's mean insertion is 462.6 ps at SS, above the 300 to 350 ps of the port budgets.
- A release counts the testbench alone, which leaves two control mutants that no port shows: an SRAM enable
  of an unaddressed way during a raw access, and reset reaching the register file's unit gate. The
  white-box bench catches both.

Each miss stands in `signoff/pending` with its figure and reason, the sign-off command's checks as `ppe:CHECK` and
the project's own as rows of their own (there is no `tb/pending`):

| Row | Figure | Run |
|---|---|---|
| `ppe:routing` | one VDD to VSS short on M1 at an upside-down cell (35.694, 31.320 um) | sign-off `routing` in `release_attempt_7` |
| `ppe:grid` | 70 supply pins cut off on each rail (35 upside-down cells) | sign-off `grid` in `release_attempt_7` |
| `ppe:lvs` | two VDD to VSS shorts, two supply opens, from the same cells | sign-off `lvs` in `release_attempt_7` |
| `ppe:ir` | not measured, the rails not in one piece | sign-off `ir` in `release_attempt_7` |
| `ppe:slack` | hold -4.5 ps at SS (1 endpoint), -5.6 ps at FF (20) | sign-off `slack` in `release_attempt_7` |
| `ppe:electrical` | 1 pin over the slew limit at SS, 0.3226 ns | sign-off `electrical` in `release_attempt_7` |
| `ppe:clocks` | clock-pin slew 101.85 ps at TT on 15 pins | sign-off `clocks` in `release_attempt_7` |
| `analyses-ir` | the project's IR analysis failed: no sign-off IR report on this database | `make analyses` in `release_attempt_7` |
| `check-views-fails` | pin capacitance case: the check failed on the rise arc (-5.6 ps), the expected fall-arc line did not appear | failing-input runs in `release_attempt_7` |
| `analyses-fails` | IR case: needs sign-off's IR report, which this database did not give | failing-input runs in `release_attempt_7` |
| `release_mutants` | 18 of 20 control mutants caught by the testbench alone (20 of 20 with the white-box bench) | sign-off `mutants` |

## Building and testing

The tools the project needs are the installed `signoff` command (the project's sign-off), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and, for `make model`,
Debian's `rumur`. Only `signoff` can sign the design off: only its SIGNOFF PASS counts.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench,
mutants and coverage checks, the model's tests, the unit benches and the testbench's failing cases, the flow
through global placement with its checks, `signoff run --early` on the placed database, and the floorplan
and scan check with its failing case. A clean
clone with `HOME` unset ran `.ci/run` in 589 s at the lowest priority (commit `746cdf3`).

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
about three hours at eight threads, most of it detailed routing), writes the GDS and views, runs `signoff
run signoff/ppe.toml` whole (`SIGNOFF_FLAGS=--record` records its figures in `runs/signoff.csv`), and then
the own checks, each of which is also shown failing on its bad input in `tests/cases/`. `release_attempt_5`
took 4 h 2 min from a clean clone; `release_attempt_7` took 2 h 28 min to the final stage and 1 h 29 min from
there:

| Target | What it holds |
|---|---|
| `scan-sim` | every scan chain shifts its pattern through the final netlist (Icarus, Liberty cell models) |
| `reset-sim` | four-state simulation: no control output is unknown after reset |
| `sram-idle` | no SRAM is enabled in an idle cycle; writes each macro's duty in the workload |
| `power-config-check` | the bump feed points and SRAM figures in `[power]` match the floorplan and the duties |
| `power-ratio` | idle and quarter-load core-clock cell power against full load at SS |
| `check-layout` | SLVT share, utilization, clock insertion and skew per clock, mode and corner, ring rank balance |
| `check-views` | the LEF's outline and pins against the GDS and the database, the Liberty arcs against the block's own timing, the netlist's cells, the scan description against the netlist |
| `analyses` | power at SS, TT and FF for full load, idle and a quarter load; IR drop per rail and at 1.25 times; the summary figures |

`make whitebox-fails` also runs, and `make hold-report` and `make power-breakdown` give the hold buffers by
endpoint class and the core-clock power by class, unit and gate group (run record *Hold buffers and
core-clock power by class on the routed first pass*).

`make lockstep` compares every output port of the RTL with the RTL of `c828ae2` under random stimulus
(`make lockstep-fails` shows it failing on a broken copy), and `make gate-duty` gives each clock gate's
flop-weighted enable duty in the bench's idle, quarter-load and full-load runs.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`, `views`,
`doc-image-stage`,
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
