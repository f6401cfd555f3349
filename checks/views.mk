# HAND-OFF VIEWS, GDS AND OWN LAYOUT CHECKS
FINAL_ODB ?= $(FLOW_BUILD)/final/$(DESIGN_NAME).odb
FINAL_GDS ?= $(FLOW_BUILD)/final/$(DESIGN_NAME).gds
LAYOUT_THREADS ?= 3
# Parasitics are extracted from the routed wires. LAYOUT_PARASITICS=estimate takes them from placement, for
# trials on an unrouted database only, and its results go to folders of their own.
export LAYOUT_PARASITICS ?= extract
layout_trial = $(if $(filter estimate,$(LAYOUT_PARASITICS)),/estimated)
VIEWS_DIR ?= build/views$(layout_trial)
LAYOUT_CHECKS_DIR ?= build/checks_layout$(layout_trial)

LAYOUT_OPENROAD = NUM_CORES=$(LAYOUT_THREADS) openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS)
LAYOUT_SDC = $(sort $(wildcard constraints/*.sdc))
layout_empty :=
layout_space := $(layout_empty) $(layout_empty)

.PHONY: gds views check-layout check-layout-fails

# GDS
# The DEF is written beside the GDS, because the KLayout technology finds its LEFs relative to the DEF's
# folder, and a DEF streamed from elsewhere loses its signal vias with only a warning.
FINAL_DEF = $(basename $(FINAL_GDS)).def
GDS_WORK = $(VIEWS_DIR)/gds
GDS_PARTIAL = $(basename $(FINAL_GDS)).partial.gds
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
# The kit has no layout for the fake SRAMs, so their cells stay empty.
GDS_EMPTY_CELLS = ($(subst $(layout_space),|,$(strip $(MACROS))))

# The check runs on every call, so that a GDS written by other means is held to the database too.
gds: $(FINAL_GDS)
	$(PYTHON) scripts/check_gds.py $(FINAL_GDS) --odb $(FINAL_ODB) --allow-empty '$(GDS_EMPTY_CELLS)'

$(FINAL_DEF): $(FINAL_ODB) flow/gds.tcl
	mkdir -p $(GDS_WORK) $(dir $@)
	GDS_ODB=$(FINAL_ODB) GDS_DEF=$@ $(LAYOUT_OPENROAD) flow/gds.tcl > $(GDS_WORK)/def.log 2>&1 \
	  || { tail -20 $(GDS_WORK)/def.log; rm -f $@; exit 1; }

$(FINAL_GDS): $(FINAL_DEF)
	mkdir -p $(GDS_WORK)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(GDS_WORK)/$(DESIGN_NAME).lyt --lef-files $(GDS_LEFS) --reference-dir $(dir $(realpath $<))
	GDS_ALLOW_EMPTY='^$(GDS_EMPTY_CELLS)$$' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(realpath $<) \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$(abspath $(GDS_PARTIAL)) \
	  -rd tech_file=$(abspath $(GDS_WORK)/$(DESIGN_NAME).lyt) -r $(FLOW_HOME)/util/def2stream.py \
	  > $(GDS_WORK)/stream.log 2>&1 || { grep -E "ERROR|rror" $(GDS_WORK)/stream.log | head; rm -f $(GDS_PARTIAL); exit 1; }
	mv $(GDS_PARTIAL) $@

# VIEWS
# Liberty and SPEF come from one session a corner, the SDC of each mode from the extracted layout at both
# timing corners, and the netlist and abstract from the database alone.
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_FILES = $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib $(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)
VIEWS_TCL = flow/views.tcl flow/setup.tcl scripts/layout_parasitics.tcl
define run_view
	mkdir -p $(VIEWS_DIR)/logs
	VIEWS_STEP=$(1) VIEWS_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT_OPENROAD) flow/views.tcl \
	  > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(1).log; rm -f $(2); exit 1; }
endef

views: $(VIEW_FILES)
	$(PYTHON) scripts/check_views.py $(VIEW_FILES)

$(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME).lef &: $(FINAL_ODB) $(VIEWS_TCL)
	$(call run_view,netlist,$(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME).lef)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(FINAL_ODB) $(VIEWS_TCL) $(LAYOUT_SDC)
	$(call run_view,$*,$(VIEWS_DIR)/$(DESIGN_NAME)_$*.lib $(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(FINAL_ODB) $(VIEWS_TCL) $(LAYOUT_SDC) \
    $(VIEWS_DIR)/$(DESIGN_NAME)_SS.spef $(VIEWS_DIR)/$(DESIGN_NAME)_FF.spef
	$(call run_view,$*,$@)

# OWN LAYOUT CHECKS
# Clock arrivals are read at each timing corner and mode from the views' SPEF of that corner.
LAYOUT_ARRIVALS = $(foreach corner,SS FF,$(foreach mode,$(VIEW_MODES),$(LAYOUT_CHECKS_DIR)/$(corner)_$(mode).tsv))
ARRIVALS_TCL = scripts/clock_arrivals.tcl flow/setup.tcl scripts/layout_parasitics.tcl
define run_arrivals
	mkdir -p $(dir $(3))
	$(4) ARRIVALS_ODB=$(1) ARRIVALS_CORNER=$(firstword $(subst _, ,$(notdir $(basename $(3))))) \
	  ARRIVALS_MODE=$(lastword $(subst _, ,$(notdir $(basename $(3))))) ARRIVALS_SPEF=$(2) ARRIVALS_OUT=$(3) \
	  $(LAYOUT_OPENROAD) scripts/clock_arrivals.tcl > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; rm -f $(3); exit 1; }
endef

$(LAYOUT_CHECKS_DIR)/SS_%.tsv: $(FINAL_ODB) $(VIEWS_DIR)/$(DESIGN_NAME)_SS.spef $(ARRIVALS_TCL) $(LAYOUT_SDC)
	$(call run_arrivals,$(FINAL_ODB),$(VIEWS_DIR)/$(DESIGN_NAME)_SS.spef,$@)

$(LAYOUT_CHECKS_DIR)/FF_%.tsv: $(FINAL_ODB) $(VIEWS_DIR)/$(DESIGN_NAME)_FF.spef $(ARRIVALS_TCL) $(LAYOUT_SDC)
	$(call run_arrivals,$(FINAL_ODB),$(VIEWS_DIR)/$(DESIGN_NAME)_FF.spef,$@)

LAYOUT_OUTLINE ?= $(FLOW_BUILD)/3_1_gplace.odb

check-layout: $(LAYOUT_ARRIVALS)
	$(PYTHON) scripts/check_layout.py $(FINAL_ODB) --arrivals $(LAYOUT_ARRIVALS) --sdc $(LAYOUT_SDC) \
	  --outline $(LAYOUT_OUTLINE) --report $(LAYOUT_CHECKS_DIR)/check_layout.txt

# Each case of tests/cases edits a copy of the database so that one target is missed, and the check must
# fail with every line of the case's .expected. The copies are not routed, so the clocks of the rank case are
# timed with parasitics from placement.
LAYOUT_CASES = layout_slvt layout_utilization layout_rank_skew
LAYOUT_BAD_DIR = $(LAYOUT_CHECKS_DIR)/bad
layout_expect = while read -r expected; do \
	  grep -qF -- "$$expected" $(1) || { echo "not reported in $(1): $$expected"; exit 1; }; done < $(2)

check-layout-fails: $(LAYOUT_ARRIVALS) $(FINAL_DEF)
	mkdir -p $(LAYOUT_BAD_DIR)
	for case in $(LAYOUT_CASES); do \
	  BAD_ODB=$(FINAL_ODB) BAD_OUT=$(LAYOUT_BAD_DIR)/$$case.odb $(LAYOUT_OPENROAD) tests/cases/$$case.tcl \
	    > $(LAYOUT_BAD_DIR)/$$case.edit.log 2>&1 || { tail -20 $(LAYOUT_BAD_DIR)/$$case.edit.log; exit 1; }; \
	done
	$(call run_arrivals,$(LAYOUT_BAD_DIR)/layout_rank_skew.odb,,$(LAYOUT_BAD_DIR)/layout_rank_skew/SS_func.tsv,LAYOUT_PARASITICS=estimate)
	@for case in $(LAYOUT_CASES); do \
	  tables="$(LAYOUT_ARRIVALS)"; \
	  [ $$case = layout_rank_skew ] && tables=$(LAYOUT_BAD_DIR)/layout_rank_skew/SS_func.tsv; \
	  if $(PYTHON) scripts/check_layout.py $(LAYOUT_BAD_DIR)/$$case.odb --arrivals $$tables --sdc $(LAYOUT_SDC) \
	      > $(LAYOUT_BAD_DIR)/$$case.log 2>&1; then echo "check_layout passed tests/cases/$$case.tcl"; exit 1; fi; \
	  $(call layout_expect,$(LAYOUT_BAD_DIR)/$$case.log,tests/cases/$$case.expected); \
	  echo "check_layout fails on tests/cases/$$case.tcl as expected"; \
	done
	@if $(PYTHON) scripts/check_layout.py $(FINAL_ODB) --arrivals $(LAYOUT_ARRIVALS) --sdc $(LAYOUT_SDC) \
	    tests/cases/layout_clock_slew.sdc > $(LAYOUT_BAD_DIR)/layout_clock_slew.log 2>&1; then \
	  echo "check_layout passed tests/cases/layout_clock_slew.sdc"; exit 1; fi
	@$(call layout_expect,$(LAYOUT_BAD_DIR)/layout_clock_slew.log,tests/cases/layout_clock_slew.expected)
	@echo "check_layout fails on tests/cases/layout_clock_slew.sdc as expected"

# The GDS check must fail on a stream whose technology counts its LEF paths from the repository's root, not
# from the DEF's folder, and which lacks the RVT cells' layout. The stock script itself passes the first.
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(LAYOUT_BAD_DIR)/gds_elsewhere.lyt --lef-files $(GDS_LEFS) --reference-dir $(CURDIR)
	GDS_ALLOW_EMPTY='^$(GDS_EMPTY_CELLS)$$' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(realpath $(FINAL_DEF)) \
	  -rd in_files="$(filter-out %_R_220121a.gds,$(GDS_CELLS))" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(abspath $(LAYOUT_BAD_DIR))/gds_elsewhere.gds -rd tech_file=$(abspath $(LAYOUT_BAD_DIR))/gds_elsewhere.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_BAD_DIR)/gds_elsewhere.stream.log 2>&1 || true
	@if $(PYTHON) scripts/check_gds.py $(LAYOUT_BAD_DIR)/gds_elsewhere.gds --odb $(FINAL_ODB) --allow-empty '$(GDS_EMPTY_CELLS)' \
	    > $(LAYOUT_BAD_DIR)/gds_elsewhere.log 2>&1; then echo "check_gds passed $(LAYOUT_BAD_DIR)/gds_elsewhere.gds"; exit 1; fi
	@$(call layout_expect,$(LAYOUT_BAD_DIR)/gds_elsewhere.log,tests/cases/gds_elsewhere.expected)
	@echo "check_gds fails on a GDS streamed with LEF paths from the wrong folder and without the RVT cells"
