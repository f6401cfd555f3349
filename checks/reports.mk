# REPORTS FOR TIMING AND POWER CLOSURE
# The final database is read with the power run's extraction in POWER_BUILD.
REPORTS_DIR = build/reports
REPORT_THREADS = 2
REPORT_OPENROAD = env NUM_CORES=$(REPORT_THREADS) openroad -no_init -no_splash -exit -threads $(REPORT_THREADS)
HOLD_DIR = $(REPORTS_DIR)/hold
HOLD_STAGES = 3_place 4_cts 5_1_grt
HOLD_SPEF ?= $(POWER_BUILD)/parasitics.spef
expect_lines = while read -r expected; do \
	  grep -qF -- "$$expected" $(1) || { echo "not reported in $(1): $$expected"; tail -5 $(1); exit 1; }; done < $(2)

.PHONY: hold-report hold-report-fails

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
