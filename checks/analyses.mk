# HAND-OFF ANALYSES
# The figures are read from the final database and the power run in POWER_BUILD, which can be pointed
# at the outputs of another database.
ANALYSES_DIR = build/analyses
ANALYSES_THREADS = 3
ANALYSES_RUNS = workload quarter idle
ANALYSES_CORNERS = typical fast
corner_label = $(if $(filter typical,$(1)),TT,FF)
ANALYSES_CORNER_TABLES = $(foreach corner,$(ANALYSES_CORNERS),$(foreach run,$(ANALYSES_RUNS),\
  $(ANALYSES_DIR)/power/$(call corner_label,$(corner))/$(run).instances.tsv))
ANALYSES_MACRO_LIBS = $(abspath $(POWER_MACRO_LIBS))

.PHONY: analyses analyses-power

analyses: analyses-power

# POWER AT THREE CORNERS
# SS is the power run's own measurement. TT and FF are measured from the same dumps and extraction,
# the three runs of a corner side by side.
$(ANALYSES_CORNER_TABLES) &: $(FINAL_ODB) $(POWER_BUILD)/parasitics.spef $(foreach run,$(ANALYSES_RUNS),$(POWER_BUILD)/$(run).vcd) \
    scripts/corner_power.tcl
	for corner in $(ANALYSES_CORNERS); do \
	  label=$$([ $$corner = typical ] && echo TT || echo FF); out=$(ANALYSES_DIR)/power/$$label; \
	  mkdir -p $$out; pids=; \
	  for run in $(ANALYSES_RUNS); do \
	    NUM_CORES=1 POWER_CORNER=$$corner POWER_ODB=$(FINAL_ODB) POWER_SPEF=$(POWER_BUILD)/parasitics.spef \
	      POWER_RESULTS=$$out POWER_RUN=$$run POWER_VCD=$(POWER_BUILD)/$$run.vcd POWER_SCOPE=ppe_power_tb/tb/dut \
	      POWER_MACRO_LIBS="$(ANALYSES_MACRO_LIBS)" openroad -no_init -no_splash -exit -threads 1 \
	      scripts/corner_power.tcl > $$out/$$run.openroad.log 2>&1 & pids="$$pids $$!"; \
	  done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  [ $$status -eq 0 ] || { tail -5 $$out/*.openroad.log; rm -f $$out/*.instances.tsv; exit 1; }; \
	done

analyses-power: $(ANALYSES_CORNER_TABLES)
	$(PYTHON) scripts/power_corners.py --power $(POWER_BUILD) --corners $(ANALYSES_DIR)/power --duty $(SRAM_DUTY) \
	  --out $(ANALYSES_DIR)/power
