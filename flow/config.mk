export DESIGN_NAME = ppe
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export NUM_CORES ?= 6

# LIBRARIES
# RVT comes first: it maps the logic and gives the flops and clock buffers, since idle leakage at SS
# is counted against 0.3 mW. LVT and SLVT are left to timing repair on the paths that need them:
# with RVT and LVT alone placement ended at -187 ps, with SLVT too at -14 ps, 4.5 % SLVT, 0.23 mW.
export VT_FLAVOURS ?= R L SL
export MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
# The macros have typical views only, so the same Liberty stands in at the slow and fast corners.
export CORNERS ?= slow fast

# ROUTING
# M8 and M9 carry power only.
export MAX_ROUTING_LAYER = M7
# Held-back share of each layer's tracks in global routing, the platform's own 25 %. The first pass needed
# 12 % to route at a placement density of 0.62, and its detailed routing then did not converge.
export ROUTE_LAYER_ADJUSTMENT ?= 0.25
# Detailed routing is most of the run and scales with threads; its result depends on the count, so it is fixed.
export ROUTE_THREADS = 12
# The router runs to convergence. A pass cap, for a trial only, goes in DETAIL_ROUTE_END_ITER (the count
# starts at 0).
export DETAIL_ROUTE_END_ITER ?=
# Detailed routing starts only from a global route without overflow, unless this is 1 for a trial.
export ROUTE_ALLOW_OVERFLOW ?= 0
# The ECO swaps cell flavours in place on extracted parasitics (eco.tcl chooses them, eco_apply.tcl makes
# them on the routed database read afresh, keeping every wire); 0 takes the final database from routing.
export RUN_ECO ?= 1
# Hold on the routed database: the ECO swaps cells on paths short of ECO_HOLD_TARGET ps to the kit's SRAM
# flavour, the same cells with a higher threshold (flow/eco.tcl, section HOLD). A swap stands only while
# setup through the cell keeps ECO_SETUP_FLOOR ps. Every later session reads that flavour too
# (flow/hold_flavour.tcl), and LAYOUT_FLAVOURS names the kit's layouts that the GDS and views need.
export ECO_HOLD_FLAVOUR ?= SRAM
# On release_attempt_7's final database, hold at +4.02 ps on the ECO's extraction was +2.06 ps in sign-off's
# at FF; on release_attempt_11's, +4.30 ps was -0.41 ps on a scan link whose capture clock came 59 ps after
# its launch clock, so the target keeps 8 ps.
export ECO_HOLD_TARGET ?= 8
export ECO_SETUP_FLOOR ?= 5
# The setup swaps aim this many ps past zero, against the difference between this flow's extraction and
# sign-off's (0.54 ps on release_attempt_9).
export ECO_SETUP_MARGIN ?= 2
# Nets with a pin within this share (%) of the slew limit get a faster driver in the ECO (eco.tcl, SLEW).
export ECO_SLEW_MARGIN ?= 3
# The specification's clock-pin slew limit at the typical corner (ps), and the share (%) below it at which
# the ECO gives a clock net's driver a faster flavour (eco_clock.tcl).
export ECO_CLOCK_SLEW_LIMIT ?= 60
export ECO_CLOCK_SLEW_MARGIN ?= 3
LAYOUT_FLAVOURS = $(VT_FLAVOURS) $(ECO_HOLD_FLAVOUR)

# SYNTHESIS
# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which swaps to SDFH.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export SYNTH_CLOCK_PERIOD = 1250
export ABC_SCRIPT ?= speed
# The kit's full-adder map left chains of FAx1 on the ALU paths: placed WNS -1229 ps with it,
# -1132 ps without, at RVT.
export ADDER_MAP ?= 0
# Skipping Yosys's generic ABC pass leaves the structure to the final mapping. It gave the best
# placed timing of the trials (-14 ps, against -21 ps and 8 % more cells with the ABC area script).
export SYNTH_NOABC ?= 1

# FLOORPLAN
export CORE_UTILIZATION ?= 53
# The outline's long side runs west to east.
export DIE_ASPECT = 1.5
# The die follows from CORE_UTILIZATION unless DIE_WIDTH (um) fixes it. The outline was frozen with the RTL
# at 200.88 x 133.92 um.
export DIE_WIDTH ?= 200.88
export CORE_MARGIN = 2.16
# Cell area after global placement over the synthesized area with scan flops: taps, port buffers and
# the timing-driven placer's repairs, measured at 1.13 on the trial placement.
export SYNTH_TO_PLACE_GROWTH = 1.13
export MACRO_HALO = 2.0
export RING_BAND_HEIGHT = 30
# General logic may fill half of the ring band between the ranks: the ring takes M4 and M6 there, and
# leaves M1 to M3 to the logic below it.
export RING_BAND_DENSITY ?= 50
# West of rank A and east of rank B, far from the logic that it serves, general logic is held to a fifth.
export RING_CORNER_DENSITY ?= 20
# General logic may fill a fifth of the pockets between the band and the microcode and directory columns.
export MACRO_POCKET_DENSITY ?= 20
# Width (um) of the cell-free strip along the east microcode bank's pin edge.
export MICROCODE_PIN_CHANNEL ?= 6
# Distance (um) from the microcode banks' north edge to the core's, kept free of cells. Trial routes before
# the tree left 44 overflowed edges at 2 um, 25 at 6 um and 12 at 10 um.
export MICROCODE_NORTH_GAP ?= 10

# POWER GRID
export PDN_M6_WIDTH ?= 0.16

# SCAN
export SCAN_CHAINS_CORE = 14
export SCAN_CHAINS_FABRIC = 2

# PLACEMENT
# Global placement aims at the uniform density of the area open to logic plus this margin (see
# global_place.tcl), with cells padded by the sites given on each side. The legaliser pads each cell by
# one site on each side, so that the router reaches the pins of neighbouring cells: without it detailed
# routing stalled at 5,485 violations on M2 to M4 in the centre, where 10 um squares held 60 to 83 %
# cell area. The ranks' fixed flops take no padding (setup.tcl).
export PLACE_DENSITY_MARGIN ?= 0.08
export GPL_PADDING ?= 2
export DPL_PADDING ?= 1
export TIMING_DRIVEN ?= 1
export ROUTABILITY_DRIVEN ?= 0

# SPARE CELLS
# Groups of spare gates and flops for metal-only fixes (flow/spares.tcl), added after global placement:
# rows SPARE_PITCH um apart with a group every two pitches, offset by one from row to row, where the
# floorplan leaves room, more until every logic cell lies within SPARE_REACH um (Manhattan) of a group's
# anchor, and within SPARE_CONTROL_REACH um for the control logic and the flops within SPARE_EDGE_BAND um
# of the north and south edges. The own check
# holds the final layout to 20 um from every logic cell to the nearest spare of each type; the anchors
# keep a few microns in hand for the group's own width and legalisation. SPARE_FOOTPRINT (um) is the
# width kept open around an anchor.
export SPARE_PITCH ?= 17
export SPARE_REACH ?= 17
export SPARE_CONTROL_REACH ?= 14
export SPARE_EDGE_BAND ?= 15
export SPARE_FOOTPRINT ?= 4
export SPARE_TABLE = $(FLOW_BUILD)/spares.tsv

# CLOCK TREE
# Clock buffers are RVT like the flops, and the trees run on M5, whose resistance is about a third of the
# platform's default clock wire.
export CLOCK_WIRE_LAYER = M5
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_R
# A gate farther than this (um) from the buffer that drives its scan enable gets a buffer of its own.
export SCAN_ENABLE_REACH ?= 20
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
# The tree stage repairs every net, the test controls' included, this share (%) inside the slew limit, for
# the growth to the routed wires; the global route stage then leaves the controls' nets alone
# (flow/test_nets.tcl).
export TEST_NET_SLEW_MARGIN ?= 25
# A clock leaf buffer farther than this (um) from the centre of its sinks moves there after the tree.
export CLOCK_LEAF_REACH ?= 10
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CLOCK_ROOT_BUFFER = BUFx12f_ASAP7_75t_R
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_R
# SRAM clock pins are clocked this far ahead of the mean register arrival (ps), each through its own
# buffer, whose delay at SS into the pin's 25 fF is about the second figure.
export SRAM_CLOCK_LEAD = 20
# The inbound queue's macros are clocked further ahead, for the hold of their write data from the pins.
# Leads of 50 and 58 both put them 38 ps ahead of the mean, since no tree net near them switches earlier.
export SRAM_CLOCK_LEAD_INBOUND = 58
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_R
export SRAM_CLOCK_BUFFER_DELAY = 25
# Hold is repaired 3 ps past zero at both corners before routing. At 10 ps, 2,354 of the first pass's 6,619
# hold buffers served endpoints that met hold without them at both corners on placement estimates, which
# are pessimistic at FF. The in-place ECO cannot add delay, so hold has to close before routing.
export HOLD_MARGIN ?= 3
# Scan links (a flop's output straight to the next flop's scan input) get a buffer of their own at the
# global route stage where their hold slack on its estimates is below SCAN_HOLD_MARGIN ps. Sign-off read
# -0.41 ps at FF on one such link of release_attempt_11, whose capture clock came 59 ps after its launch
# clock; the ECO's extraction read +4.30 ps on it, and an in-place swap cannot slow a link with no cell
# on it. A buffer costs a scan link nothing that matters: shift has over 1 ns of setup slack on each.
export SCAN_HOLD_MARGIN ?= 12
export SCAN_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
# Fanout limit of the repairs before routing (place and global route stages). release_attempt_8 had 351
# nets over 40 loads at global routing, up to 131, and the 121 loads of one of them ended over the slew
# limit at FF after routing. With the limit, trial max_fanout: none over 40, 631 buffers in 230 nets at
# placement, no overflow, setup +5.16 ps and hold +3.01 ps at the global route stage's end.
export MAX_FANOUT ?= 40
# Setup margin (ps) of the global route stage's last repair, against the longer wires of detailed routing.
export SETUP_MARGIN ?= 10
