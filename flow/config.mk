export DESIGN_NAME = ppe
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export NUM_CORES ?= 6

# LIBRARIES
# RVT comes first: it gives the flops and clock buffers, and idle leakage at SS is counted against 0.3 mW.
export VT_FLAVOURS ?= R
export MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
# The macros have typical views only, so the same Liberty stands in at the slow and fast corners.
export CORNERS ?= slow fast

# ROUTING
# M8 and M9 carry power only.
export MAX_ROUTING_LAYER = M7

# SYNTHESIS
# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which swaps to SDFH.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export SYNTH_CLOCK_PERIOD = 1250
export ABC_SCRIPT ?= speed
export ADDER_MAP ?= 1

# FLOORPLAN
export CORE_UTILIZATION ?= 53
export CORE_ASPECT = 1.5
# First outline; leave empty to derive the die from CORE_UTILIZATION.
export DIE_WIDTH ?= 192
export CORE_MARGIN = 2.16
# Placement growth after synthesis that the utilization estimate allows for (taps, ICG fan-out, port buffers).
export SYNTH_TO_PLACE_GROWTH = 1.04
export MACRO_HALO = 2.0
export RING_BAND_HEIGHT = 30
# General logic may fill a fifth of the ring band, leaving the rest to ring ranks, repeaters and port buffers.
export RING_BAND_DENSITY = 20

# SCAN
export SCAN_CHAINS_CORE = 14
export SCAN_CHAINS_FABRIC = 2

# PLACEMENT
export PLACE_DENSITY ?= 0.62
export TIMING_DRIVEN ?= 1
