# Planet-PPE

Planet-PPE is one of the four home-address coherence protocol engines of a scale-up server node controller.
It takes 128-bit message headers on its north edge, runs a microcoded handler for each one on one of six
hardware contexts against a 1,024-entry sparse directory with SEC-DED, and sends the headers that the
handlers build out of its south edge. A 528-bit segment of the data mover's ring crosses the block from west
to east on its own 1 GHz clock. The block is flat, in ASAP7, at 800 MHz, with ten SRAM macros.

![Placed block](doc/images/ppe_placed.png)

The picture is the placed block of the previous outline, before the clock tree: microcode banks north-west,
inbound queue north centre, directory ways north-east, egress queue south centre and the ring ranks in the
south band.

The design is **not signed off**. It is taken through the clock trees and global routing at the frozen
outline. Detailed routing does not converge yet, and the GDS, a whole sign-off run and the power and IR
figures on the routed database are the next work. The RTL is frozen as of commit `e3ff5bb`, its last change; later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures name their run in the table of runs (`runs/runs.csv`) and the run record *First pass to GDS at six
contexts*. Clock-tree figures come from commit `07a1244`, with the flow's own estimates at SS and FF,
placement parasitics, 5 % OCV and the specification's uncertainty. SRAM timing and power rest on
typical-only views and the requirements' per-macro figures, and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, func | WNS >= 0 at SS | -0.8 ps (4 endpoints) after the clock tree; -7.6 ps after global routing | `main_cts_2`, `main_grt`, flow estimates |
| Fabric clock setup, func | WNS >= 0 at SS | +97.4 ps after the clock tree | `main_cts_2` |
| Setup, shift | WNS >= 0 | +6,278.0 ps core, +6,127.4 ps fabric after the clock tree | `main_cts_2` |
| Hold, both modes, SS and FF | >= 0 | met after the clock tree (3,579 hold buffers); -35.9 ps after global routing | `main_cts_2`, `main_grt` |
| Routing | no violation | 82,445 after the first detailed pass | `main_route_12` |
| Throughput at 6 contexts | one message per 8 cycles | 8.000 cycles per message | bench `test=workload` |
| SLVT share | at most 25 % of instances | 2.7 % (1,286 of 47,839) | `main_cts_2` |
| Instances (fill and taps aside) | about 50,000 | 47,839 after the clock tree | `main_cts_2` |
| Utilization | 53 % after global placement | 52.9 % (56.1 % after the clock tree) | `outline_6`, `main_cts_2` |
| Idle core-clock cell power | at most 15 % of full load | 17.1 % on the first clock-tree database, placement parasitics | `make power-ratio` on `main_6_cts` |
| Quarter-load core-clock cell power | at most 40 % of full load | 44.5 % on the same database | `make power-ratio` on `main_6_cts` |
| No SRAM enabled in an idle cycle | none | none in 8,000 idle cycles, RTL and netlist | `make sram-idle` on `main_6_cts` |
| Static IR drop | at most 2.4 % at full load | not measured yet | |

## Closed and open

Closed:
- Specification, interface, design review and integration notes in `doc/`.
- Murphi models of the protocol and the directory pipeline (`make model`, outside CI).
- Python reference model with its tests (`tests/test_model.py`).
- RTL of every unit at six contexts, frozen as of commit `e3ff5bb`. The testbench's twelve runs pass, with
  30 of 30 mutants and 18 of 20 in control logic caught, 100 % of lines and 99.4 % of branches covered.
- Constraints by mode, clock and interface. Scan insertion with 16 chains reordered by clock leaf after the
  tree, both clock trees with setup and hold repair, and global routing without overflow.
- The make targets of the hand-off views (`make views`, `make gds`) and of the project's own checks
  (`make signoff`), each check shown failing on its bad input; they have run on a clock-tree database only.
- The outline, 200.88 x 133.92 um at 52.9 % after global placement.

Open:
- Detailed routing: the first pass leaves 82,445 violations, mostly on M2 beside the pins. Placement packs
  cells to a density of 0.62 and the ring band carries 528 wires in 30 um, so global routing needs 88 % of
  every layer and overflows the ring band at anything less. The next pass lowers the placement density and
  widens the routing margin (run record *First pass to GDS at six contexts*).
- A whole sign-off run on a routed database, with IR drop and power at the signed-off period.
- The power ratios: 17.1 % idle and 44.5 % at a quarter load on the first clock-tree database, over their
  15 % and 40 %. Leakage (0.35 mW), the ungated part of the tree (0.26 mW) and hold buffers on the inbound
  data pins, which the bench drives with random data while `in_valid` is low (0.30 mW), make up the idle figure.
- The core tree's mean insertion is 469 ps at SS, above the 300 to 350 ps of the port budgets, which costs
  each port path about 7 ps more of derate.
- The unit gates of the sequencer and register file, the register file's header gates and the dispatch
  table's entry gates take enables that settle late in the cycle (-114 to -194 ps before repair after the
  tree). Repair closes them at the clock tree stage, at the cost of upsized and low-Vt cells on those paths.
- Two control mutants survive because no port shows them: an SRAM enable of an unaddressed way during a raw
  access, and reset reaching the register file's unit gate, behind which no flop is reset.

## Building and testing

The tools the project needs are the installed `signoff` command (the project's sign-off), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and, for `make model`,
Debian's `rumur`. Only `signoff` can sign the design off: only its SIGNOFF PASS counts.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench,
mutants and coverage checks, the model's tests, the flow through global placement with its checks,
`signoff run --early` on the placed database, and the floorplan and scan check with its failing case. A clean
clone with an empty `HOME` ran `.ci/run` in about 8 minutes on 15 cores.

`make signoff` rebuilds the layout from a clean checkout as far as its inputs changed (synthesis to fill,
about three hours), writes the GDS and views, runs `signoff run signoff/ppe.toml` whole, and then the own
checks, each of which is also shown failing on its bad input in `tests/cases/`:

| Target | What it holds |
|---|---|
| `scan-sim` | every scan chain shifts its pattern through the final netlist (Icarus, Liberty cell models) |
| `reset-sim` | four-state simulation: no control output is unknown after reset |
| `sram-idle` | no SRAM is enabled in an idle cycle; writes each macro's duty in the workload |
| `power-config-check` | the bump feed points and SRAM figures in `[power]` match the floorplan and the duties |
| `power-ratio` | idle and quarter-load core-clock cell power against full load at SS |
| `check-layout` | SLVT share, utilization, clock insertion and skew per clock, mode and corner, ring rank balance |

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`, `views`,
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
