# Planet-PPE

Planet-PPE is one of the four home-address coherence protocol engines of a scale-up server node controller.
It takes 128-bit message headers on its north edge, runs a microcoded handler for each one on one of six
hardware contexts against a 1,024-entry sparse directory with SEC-DED, and sends the headers that the
handlers build out of its south edge. A 528-bit segment of the data mover's ring crosses the block from west
to east on its own 1 GHz clock. The block is flat, in ASAP7, at 800 MHz, with ten SRAM macros.

![Placed block](doc/images/ppe_placed.png)

The picture is the placed block (`make doc-image`), before the clock tree: microcode banks
north-west, inbound queue north centre, directory ways north-east, egress queue south centre and the ring
ranks in the south band.

The design is **not signed off**. It is taken through placement so far. The clock tree, routing, GDS and a
whole sign-off run are the next work.

## Targets and results

Figures come from commit `898e205` (run `contexts_6` in the table of runs, the main build at six contexts) unless a row names another. Placement figures are at SS (0.63 V, 100 C)
with scan flops, clock gates, 5 % OCV and the specification's uncertainty, before the clock tree, with
ideal clocks. SRAM timing rests on typical-only views and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, func | WNS >= 0 at sign-off | -7.2 ps (TNS -105.8 ps, 35 endpoints) | placement, `make report` |
| Fabric clock setup, func | WNS >= 0 at sign-off | +300.9 ps | placement, `make report` |
| Setup, shift | WNS >= 0 | +6,284.5 ps core, +6,399.9 ps fabric | placement, `make report` |
| Hold, both modes, SS and FF | >= 0 | -122.2 ps core_clk, 364 endpoints, after the first clock tree (fabric met) | run record *First clock tree at six contexts*, commit `a557714` |
| Throughput at 6 contexts | one message per 8 cycles | 8.000 cycles per message | bench `test=workload`, commit `e3ff5bb` |
| SLVT share | at most 25 % of instances | 1.9 % (800 of 41,858) | placement |
| Leakage at SS (plan's budget) | at most 0.3 mW | 0.185 mW standard cells | placement |
| Instances (fill and taps aside) | about 50,000 | 41,858 at 6 contexts | placement |
| Utilization | 53 % | 52.6 % | placement |
| Idle core-clock cell power | at most 15 % of full load | not measured | |
| Quarter-load core-clock cell power | at most 40 % of full load | not measured | |
| No SRAM enabled in an idle cycle | none | no assertion failure in any bench run (RTL) | bench, all runs |
| Static IR drop | at most 3 % at 1.25 x full load | not measured | |

Six contexts is the largest count that the requirements allow and the one nearest 50,000 placed instances.
The count grows by about 2,500 instances a context at placement (run record *Trial placements and the context count*). The first clock
tree took it to 53,566, mostly hold buffers behind a badly balanced tree, so the choice is checked again once
the tree is built properly. That first tree ended at -46.5 ps setup and -122.2 ps hold on `core_clk`
(run record *First clock tree at six contexts*), and the figures in the table above are still those of placement.

## Closed and open

Closed:
- Specification, interface, design review and integration notes in `doc/`.
- Murphi models of the protocol and the directory pipeline (`make model`, outside CI).
- Python reference model with its tests (`tests/test_model.py`).
- RTL of every unit, at full size, and a self-checking testbench of twelve runs. All runs pass, and
  mutants and coverage pass: 30 of 30 mutants and 18 of 20 in control logic, 100 % of lines and 99.4 % of
  branches (`signoff run --only design,bench,mutants,coverage` on commit `8337715`).
- Constraints by mode, clock and interface, and the flow through placement with scan insertion.
- `CONTEXTS` sized from trial placements (run record *Trial placements and the context count*).

Open:
- Clock trees and hold repair: `make cts` builds both trees (fabric ranks within 2.2 ps of their mean) but
  `core_clk` misses setup by 46.5 ps and hold by 122.2 ps after repair. The tree builder balances registers
  against the deepest gated branch with delay chains, and the SRAM clock pins hang on leaves of the wrong
  latency.
- Routing, fill, GDS and the hand-off views.
- A whole sign-off run, the power ratios, IR drop and the project's own sign-off scripts (scan shift
  simulation, four-state reset simulation, clock slew and skew).
- The RTL is not frozen yet.
- The flow makes the core 1.5:1, so the die is 200.34 x 135.00 um (1.48:1). The requirements ask for a 1.5:1
  outline, and the outline is fixed at RTL freeze.
- Unit clock gates of the sequencer, register file and directory take the dispatch grant in its own cycle.
  That enable settles late, and its margin is an estimate until the clock tree is built.
- Two control mutants survive because no port shows them: an SRAM enable of an unaddressed way during a raw
  access, and reset reaching the register file's unit gate, behind which no flop is reset.

## Building and testing

The tools the project needs are the installed `signoff` command (the project's sign-off), OpenROAD, Yosys
with `read_slang`, Verilator, KLayout, Python 3 with pytest, and, for `make model`, Debian's `rumur`.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench and
mutants checks, the model's tests, the flow through global placement with its checks, `signoff run --early`
on the placed database, and the floorplan and scan check with its failing case.

A clean clone with an empty `HOME` ran `.ci/run` to the end in about 13 minutes on 15 cores.

Other targets: `make synth`, `floorplan`, `place`, `report`, `image`, `check-placed` and `model`. Results go
to `build/`, which may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the engine, one module per file, and its package `ppe_pkg` |
| `models/` | simulation models of the three SRAM macros |
| `tb/` | the top-level testbench |
| `model/`, `tests/` | the Python reference model and its tests, unit benches, and the flow's test cases |
| `formal/` | Murphi models |
| `constraints/` | SDC by mode, clock and interface |
| `flow/`, `scripts/`, `Makefile` | the Tcl flow, the project's own Python scripts |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review, model checking, integration notes |
| `runs/` | table of runs and records of the runs that decided something |
