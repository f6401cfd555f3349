FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export FLOW_HOME
export FLOW_BUILD ?= build/flow
include flow/config.mk
export RTL_FILES ?= $(shell $(PYTHON) scripts/design_files.py design.json)

STAMP = $(PYTHON) scripts/stamp.py
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
LOGS = $(FLOW_BUILD)/logs
SDC_FILES = $(sort $(wildcard constraints/*.sdc))
settings = $(foreach name,$(1),'$(name)=$(strip $($(name)))')

SYNTH_SETTINGS = VT_FLAVOURS MACROS DONT_USE_CELLS SYNTH_CLOCK_PERIOD ABC_SCRIPT ADDER_MAP SYNTH_NOABC
FLOORPLAN_SETTINGS = CORE_UTILIZATION DIE_ASPECT DIE_WIDTH CORE_MARGIN SYNTH_TO_PLACE_GROWTH MACRO_HALO \
  RING_BAND_HEIGHT RING_BAND_DENSITY RING_CORNER_DENSITY MACRO_POCKET_DENSITY PDN_M6_WIDTH \
  MICROCODE_PIN_CHANNEL MICROCODE_NORTH_GAP
PLACE_SETTINGS = CORNERS PLACE_DENSITY_MARGIN GPL_PADDING DPL_PADDING TIMING_DRIVEN ROUTABILITY_DRIVEN \
  SCAN_CHAINS_CORE SCAN_CHAINS_FABRIC
SPARE_SETTINGS = SPARE_PITCH SPARE_REACH SPARE_CONTROL_REACH SPARE_EDGE_BAND SPARE_FOOTPRINT MACRO_HALO
ROUTE_SETTINGS = MAX_ROUTING_LAYER ROUTE_LAYER_ADJUSTMENT ROUTE_THREADS SETUP_MARGIN
CTS_SETTINGS = CLOCK_WIRE_LAYER CLOCK_GATE_CELL SCAN_ENABLE_REACH SCAN_ENABLE_BUFFER CLOCK_LEAF_REACH TEST_NET_SLEW_MARGIN CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_TRUNK_BUFFER SRAM_CLOCK_LEAD SRAM_CLOCK_LEAD_INBOUND SRAM_CLOCK_BUFFER SRAM_CLOCK_BUFFER_DELAY HOLD_MARGIN

.PHONY: all synth floorplan gplace place cts grt route eco final signoff report-final report report-cts image doc-image doc-image-stage ci-flow check-floorplan check-placed check-floorplan-fails ci-flow-fails ci clean-flow
all: place

$(LOGS):
	mkdir -p $(LOGS) $(FLOW_BUILD)/reports

# SYNTHESIS
synth: | $(LOGS)
	$(STAMP) $(FLOW_BUILD)/1_synth.stamp --log $(LOGS)/1_synth.log \
	  --inputs $(RTL_FILES) flow/synth.tcl --settings $(call settings,$(SYNTH_SETTINGS)) \
	  --outputs $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/1_synth.hier.tsv -- yosys -c flow/synth.tcl
	@$(PYTHON) scripts/cell_count.py $(FLOW_BUILD)/1_synth.v

# FLOORPLAN, POWER GRID AND SCAN SWAP
floorplan: synth
	$(STAMP) $(FLOW_BUILD)/2_floorplan.stamp --log $(LOGS)/2_floorplan.log \
	  --inputs $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/1_synth.hier.tsv flow/setup.tcl flow/floorplan.tcl \
	    flow/pdn.tcl flow/pins.tcl flow/scan.tcl \
	  --settings $(call settings,$(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS)) \
	  --outputs $(FLOW_BUILD)/2_floorplan.odb -- $(OPENROAD) flow/floorplan.tcl

# PLACEMENT
gplace: floorplan
	$(STAMP) $(FLOW_BUILD)/3_1_gplace.stamp --log $(LOGS)/3_1_gplace.log \
	  --inputs $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/1_synth.hier.tsv flow/setup.tcl \
	    flow/global_place.tcl flow/scan.tcl $(SDC_FILES) \
	  --settings $(call settings,$(SYNTH_SETTINGS) $(PLACE_SETTINGS)) \
	  --outputs $(FLOW_BUILD)/3_1_gplace.odb $(FLOW_BUILD)/scan_chains_placed.tsv -- $(OPENROAD) flow/global_place.tcl

place: gplace
	$(STAMP) $(FLOW_BUILD)/3_place.stamp --log $(LOGS)/3_place.log \
	  --inputs $(FLOW_BUILD)/3_1_gplace.odb flow/setup.tcl flow/spares.tcl flow/place.tcl $(SDC_FILES) \
	  --settings $(call settings,$(SYNTH_SETTINGS) $(PLACE_SETTINGS) $(SPARE_SETTINGS) MAX_FANOUT) \
	  --outputs $(FLOW_BUILD)/3_place.odb $(SPARE_TABLE) -- $(OPENROAD) flow/place.tcl

# CLOCK TREES
cts: place
	$(STAMP) $(FLOW_BUILD)/4_cts.stamp --log $(LOGS)/4_cts.log \
	  --inputs $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/scan_chains_placed.tsv flow/setup.tcl flow/scan.tcl \
    flow/test_nets.tcl flow/cts.tcl flow/inbound.tcl $(SDC_FILES) \
	  --settings $(call settings,$(SYNTH_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS)) \
	  --outputs $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/scan_chains.tsv -- $(OPENROAD) flow/cts.tcl

# ROUTING
grt: cts
	$(STAMP) $(FLOW_BUILD)/5_1_grt.stamp --log $(LOGS)/5_1_grt.log \
	  --inputs $(FLOW_BUILD)/4_cts.odb flow/setup.tcl flow/test_nets.tcl flow/spares.tcl flow/global_route.tcl flow/inbound.tcl $(SDC_FILES) \
	  --settings $(call settings,$(SYNTH_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) MAX_FANOUT) \
	  --outputs $(FLOW_BUILD)/5_1_grt.odb -- $(OPENROAD) flow/global_route.tcl

route: grt
	$(STAMP) $(FLOW_BUILD)/5_2_route.stamp --log $(LOGS)/5_2_route.log \
	  --inputs $(FLOW_BUILD)/5_1_grt.odb flow/setup.tcl flow/detail_route.tcl $(SDC_FILES) \
	  --settings $(call settings,$(SYNTH_SETTINGS) $(ROUTE_SETTINGS) DETAIL_ROUTE_END_ITER ROUTE_ALLOW_OVERFLOW) \
	  --outputs $(FLOW_BUILD)/5_2_route.odb -- $(OPENROAD) flow/detail_route.tcl

# The last violations are repaired on extracted parasitics of the routed database.
eco: route
	$(STAMP) $(FLOW_BUILD)/5_3_eco.stamp --log $(LOGS)/5_3_eco.log \
	  --inputs $(FLOW_BUILD)/5_2_route.odb flow/setup.tcl flow/hold_flavour.tcl flow/eco.tcl flow/eco_list.tcl flow/eco_hold.tcl \
	    flow/eco_clock.tcl flow/eco_apply.tcl \
	    $(SDC_FILES) \
	  --settings $(call settings,$(SYNTH_SETTINGS) $(ROUTE_SETTINGS) ECO_HOLD_FLAVOUR ECO_HOLD_TARGET ECO_SETUP_FLOOR ECO_SETUP_MARGIN ECO_SLEW_MARGIN ECO_CLOCK_SLEW_LIMIT ECO_CLOCK_SLEW_MARGIN) \
	  --outputs $(FLOW_BUILD)/5_3_eco.odb -- sh -c '$(OPENROAD) flow/eco.tcl && $(OPENROAD) flow/eco_hold.tcl && $(OPENROAD) flow/eco_clock.tcl && $(OPENROAD) flow/eco_apply.tcl'

FINAL_SOURCE = $(if $(filter 1,$(RUN_ECO)),5_3_eco,5_2_route)

final: $(if $(filter 1,$(RUN_ECO)),eco,route)
	$(STAMP) $(FLOW_BUILD)/6_final.stamp --log $(LOGS)/6_final.log \
	  --inputs $(FLOW_BUILD)/$(FINAL_SOURCE).odb flow/setup.tcl flow/hold_flavour.tcl flow/final.tcl $(SDC_FILES) \
	  --settings $(call settings,$(SYNTH_SETTINGS) FINAL_SOURCE ECO_HOLD_FLAVOUR) \
	  --outputs $(FLOW_BUILD)/final/ppe.odb $(FLOW_BUILD)/final/ppe.def $(FLOW_BUILD)/final/ppe.v \
	  -- env FINAL_SOURCE=$(FINAL_SOURCE) $(OPENROAD) flow/final.tcl

# REPORTS
define report_stage
	for mode in func shift; do \
	  REPORT_STAGE=$(1) REPORT_MODE=$$mode $(OPENROAD) flow/report.tcl > $(LOGS)/$(1)_report_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/$(1)_report_$$mode.log; exit 1; }; \
	  cat $(FLOW_BUILD)/reports/$(1)_$$mode.txt; \
	done
endef

report: place
	$(call report_stage,3_place)

report-cts: cts
	$(call report_stage,4_cts)
	@cat $(FLOW_BUILD)/reports/4_cts_clocks.txt

image: final
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(FLOW_BUILD)/final/ppe.odb IMAGE_PNG=$(FLOW_BUILD)/final/ppe.png \
	  $(OPENROAD) flow/image.tcl > $(LOGS)/final_image.log 2>&1 || { tail -20 $(LOGS)/final_image.log; exit 1; }
	@echo "picture in $(FLOW_BUILD)/final/ppe.png"

# The documents' layout picture is downscaled to about 100 kB.
doc-image: image
	mkdir -p doc/images
	convert $(FLOW_BUILD)/final/ppe.png -resize 800x -strip -colors 64 doc/images/ppe_routed.png

# While no routed database exists, the documents show the newest stage's database, by default the clock tree's.
DOC_IMAGE_STAGE ?= 4_cts
doc-image-stage:
	test -f $(FLOW_BUILD)/$(DOC_IMAGE_STAGE).odb
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(FLOW_BUILD)/$(DOC_IMAGE_STAGE).odb IMAGE_PNG=$(FLOW_BUILD)/$(DOC_IMAGE_STAGE).png \
	  $(OPENROAD) flow/image.tcl > $(LOGS)/$(DOC_IMAGE_STAGE)_image.log 2>&1 || { tail -20 $(LOGS)/$(DOC_IMAGE_STAGE)_image.log; exit 1; }
	mkdir -p doc/images
	convert $(FLOW_BUILD)/$(DOC_IMAGE_STAGE).png -resize 800x -strip -colors 64 doc/images/ppe_$(DOC_IMAGE_STAGE).png

# CI
# The flow runs through global placement, is checked in both modes, and is then judged early.
ci-flow: gplace
	for mode in func shift; do \
	  CHECK_STAGE=3_1_gplace CHECK_MODE=$$mode $(OPENROAD) flow/checks.tcl > $(LOGS)/3_1_gplace_checks_$$mode.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|checks)" $(LOGS)/3_1_gplace_checks_$$mode.log; \
	  grep -q "^checks .* clean" $(LOGS)/3_1_gplace_checks_$$mode.log && [ $$status -eq 0 ] || exit 1; \
	done
	signoff run signoff/ppe.toml -j $(NUM_CORES) --early $(FLOW_BUILD)/3_1_gplace.odb --out build/signoff_early

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/3_1_gplace.odb \
  --hierarchy $(FLOW_BUILD)/1_synth.hier.tsv

check-floorplan: gplace
	$(CHECK_FLOORPLAN)

# After legalisation the cells are held to the halos too, and every cell to the supply rails.
check-placed: place
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/3_place.odb --hierarchy $(FLOW_BUILD)/1_synth.hier.tsv --legal
	CHECK_STAGE=3_place CHECK_MODE=func $(OPENROAD) flow/checks.tcl > $(LOGS)/3_place_checks_func.log 2>&1 \
	  || { grep -E "^(FAIL|checks)" $(LOGS)/3_place_checks_func.log; exit 1; }
	@grep "^checks" $(LOGS)/3_place_checks_func.log

# The check must fail on the bad settings of tests/cases, naming each fault listed there.
check-floorplan-fails: gplace
	@if $(CHECK_FLOORPLAN) $(addprefix --setting ,$(shell cat tests/cases/floorplan_bad.settings)) \
	    > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed the bad settings"; exit 1; fi
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(LOGS)/check_floorplan_bad.log || { echo "not reported: $$expected"; exit 1; }; \
	done < tests/cases/floorplan_bad.expected
	@echo "check_floorplan fails on tests/cases/floorplan_bad.settings as expected"

# The constraint check must fail on an SDC that names a port the design lacks.
ci-flow-fails: gplace
	@if CHECK_STAGE=3_1_gplace CHECK_MODE=func CHECK_SDC=tests/cases/sdc_unmatched.sdc $(OPENROAD) flow/checks.tcl \
	    > $(LOGS)/checks_unmatched.log 2>&1; then echo "checks passed an unmatched constraint"; exit 1; fi
	@grep -q "FAIL sdc: .*in_payload" $(LOGS)/checks_unmatched.log || { tail -5 $(LOGS)/checks_unmatched.log; exit 1; }
	@echo "checks fail on tests/cases/sdc_unmatched.sdc as expected"

# Every step runs, so that one failure does not hide the next, and the target fails if any failed.
ci:
	@status=0; \
	signoff run signoff/ppe.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/signoff_ci || status=1; \
	$(PYTHON) -m pytest -q tests || status=1; \
	$(MAKE) unit unit-fails bench-fails || status=1; \
	$(MAKE) ci-flow ci-flow-fails check-floorplan check-floorplan-fails || status=1; \
	exit $$status

# SIGN-OFF
# The layout is rebuilt as far as its inputs changed, judged whole by signoff, and then held to the
# targets that signoff does not measure. Every part runs, and the target fails if any failed.
OWN_CHECKS = scan-sim reset-sim sram-idle power-config-check power-ratio check-layout check-spares analyses
# Each own check is also shown failing on its bad input in tests/cases.
OWN_CHECK_FAILS = scan-sim-fails reset-sim-fails sram-idle-fails power-config-fails power-ratio-fails check-views-fails \
  check-layout-fails check-spares-fails analyses-fails whitebox-fails

signoff: final
	@status=0; \
	$(MAKE) gds views || status=1; \
	signoff run signoff/ppe.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	$(MAKE) -k $(OWN_CHECK_FAILS) || status=1; \
	exit $$status

report-final: final
	$(call report_stage,final)

clean-flow:
	rm -rf $(FLOW_BUILD)

-include formal/model.mk
-include checks/sim.mk
-include checks/views.mk
-include checks/spares.mk
-include checks/power.mk
-include checks/reports.mk
-include checks/gating.mk
-include checks/analyses.mk
-include checks/unit.mk
