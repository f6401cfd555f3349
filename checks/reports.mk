# REPORTS FOR TIMING AND POWER CLOSURE
# Both read the final database with the power run's extraction, domain table and dumps in POWER_BUILD.
REPORTS_DIR = build/reports
REPORT_THREADS = 2
REPORT_OPENROAD = env NUM_CORES=$(REPORT_THREADS) openroad -no_init -no_splash -exit -threads $(REPORT_THREADS)
HOLD_DIR = $(REPORTS_DIR)/hold
HOLD_STAGES = 3_place 4_cts 5_1_grt
HOLD_SPEF ?= $(POWER_BUILD)/parasitics.spef
BREAKDOWN_DIR = $(REPORTS_DIR)/power
BREAKDOWN_RUNS = idle quarter workload
BREAKDOWN_MACRO_LIBS = $(abspath $(POWER_MACRO_LIBS))
expect_lines = while read -r expected; do \
	  grep -qF -- "$$expected" $(1) || { echo "not reported in $(1): $$expected"; tail -5 $(1); exit 1; }; done < $(2)

.PHONY: hold-report hold-report-fails power-breakdown power-breakdown-fails

# HOLD BUFFERS
# The names of the hold buffers are listed at each stage, and the final database is timed at SS and
# FF with and without them, one session per corner.
hold-report:
	mkdir -p $(HOLD_DIR)
	for stage in $(HOLD_STAGES); do \
	  HOLD_ODB=$(FLOW_BUILD)/$$stage.odb HOLD_STAGE=$$stage HOLD_CORNER=none HOLD_OUT=$(HOLD_DIR) \
	    $(REPORT_OPENROAD) scripts/hold_buffer_report.tcl > $(HOLD_DIR)/$$stage.list.log 2>&1 \
	    || { tail -5 $(HOLD_DIR)/$$stage.list.log; exit 1; }; \
	done
	HOLD_ODB=$(FINAL_ODB) HOLD_STAGE=final HOLD_CORNER=none HOLD_OUT=$(HOLD_DIR) \
	  $(REPORT_OPENROAD) scripts/hold_buffer_report.tcl > $(HOLD_DIR)/final.list.log 2>&1 \
	  || { tail -5 $(HOLD_DIR)/final.list.log; exit 1; }
	for corner in slow fast; do \
	  HOLD_ODB=$(FINAL_ODB) HOLD_SPEF=$(HOLD_SPEF) HOLD_CORNER=$$corner HOLD_OUT=$(HOLD_DIR) \
	    $(REPORT_OPENROAD) scripts/hold_buffer_report.tcl > $(HOLD_DIR)/$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { tail -5 $(HOLD_DIR)/slow.log $(HOLD_DIR)/fast.log; exit 1; }
	$(PYTHON) scripts/hold_buffer_report.py --reports $(HOLD_DIR) --hierarchy $(FLOW_BUILD)/1_synth.hier.tsv \
	  --stages $(foreach stage,$(HOLD_STAGES) final,$(stage)=$(HOLD_DIR)/$(stage).hold.txt) \
	  --output $(HOLD_DIR)/hold_buffers.txt

# A hold buffer that serves no endpoint must stop the report.
hold-report-fails:
	mkdir -p $(HOLD_DIR)/bad
	@if HOLD_ODB=$(FINAL_ODB) HOLD_EDIT=tests/cases/hold_dangling.tcl HOLD_CORNER=fast HOLD_OUT=$(HOLD_DIR)/bad \
	    $(REPORT_OPENROAD) scripts/hold_buffer_report.tcl > $(HOLD_DIR)/bad/hold_dangling.log 2>&1; then \
	  echo "hold_buffer_report passed tests/cases/hold_dangling.tcl"; exit 1; fi
	@$(call expect_lines,$(HOLD_DIR)/bad/hold_dangling.log,tests/cases/hold_dangling.expected)
	@echo "hold_buffer_report fails on tests/cases/hold_dangling.tcl as expected"

# POWER BY CLASS
# Each run is measured again as power-ratio measures it, from the power run's dumps and extraction.
BREAKDOWN_ARGS = --classes $(BREAKDOWN_DIR)/classes.tsv --domains $(POWER_BUILD)/domains.tsv --dumps $(POWER_BUILD)

power-breakdown: power-libs
	mkdir -p $(BREAKDOWN_DIR)
	for run in $(BREAKDOWN_RUNS); do \
	  NUM_CORES=1 POWER_ODB=$(FINAL_ODB) POWER_SPEF=$(POWER_BUILD)/parasitics.spef POWER_RESULTS=$(BREAKDOWN_DIR) \
	    POWER_RUN=$$run POWER_VCD=$(POWER_BUILD)/$$run.vcd POWER_SCOPE=ppe_power_tb/tb/dut \
	    POWER_MACRO_LIBS="$(BREAKDOWN_MACRO_LIBS)" openroad -no_init -no_splash -exit -threads 1 \
	    scripts/power_report.tcl > $(BREAKDOWN_DIR)/$$run.openroad.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { tail -5 $(BREAKDOWN_DIR)/*.openroad.log; exit 1; }
	NUM_CORES=1 POWER_ODB=$(FINAL_ODB) POWER_HIERARCHY=$(FLOW_BUILD)/1_synth.hier.tsv \
	  POWER_CLASSES=$(BREAKDOWN_DIR)/classes.tsv openroad -no_init -no_splash -exit -threads 1 \
	  scripts/power_classes.tcl > $(BREAKDOWN_DIR)/classes.log 2>&1 || { tail -5 $(BREAKDOWN_DIR)/classes.log; exit 1; }
	$(PYTHON) scripts/power_breakdown.py $(BREAKDOWN_ARGS) --results $(BREAKDOWN_DIR) \
	  --output $(BREAKDOWN_DIR)/power_breakdown.txt

# An instance table that lost most of its lines must stop the breakdown. The case stands in for the
# idle run's table beside the other runs' own.
power-breakdown-fails:
	mkdir -p $(BREAKDOWN_DIR)/bad
	cp $(BREAKDOWN_DIR)/*.power.txt $(BREAKDOWN_DIR)/quarter.instances.tsv $(BREAKDOWN_DIR)/workload.instances.tsv \
	  $(BREAKDOWN_DIR)/bad/
	cp tests/cases/power_breakdown_short.tsv $(BREAKDOWN_DIR)/bad/idle.instances.tsv
	@if $(PYTHON) scripts/power_breakdown.py $(BREAKDOWN_ARGS) --results $(BREAKDOWN_DIR)/bad \
	    --output $(BREAKDOWN_DIR)/bad/power_breakdown.txt > $(BREAKDOWN_DIR)/bad/power_breakdown_short.log 2>&1; then \
	  echo "power_breakdown passed tests/cases/power_breakdown_short.tsv"; exit 1; fi
	@$(call expect_lines,$(BREAKDOWN_DIR)/bad/power_breakdown_short.log,tests/cases/power_breakdown_short.expected)
	@echo "power_breakdown fails on tests/cases/power_breakdown_short.tsv as expected"
