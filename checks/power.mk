# POWER
# The ratios are measured on the final layout. While developing, point FINAL_ODB at a placed
# database and set POWER_PARASITICS=placement.
FINAL_ODB ?= $(FLOW_BUILD)/final/ppe.odb
POWER_PARASITICS ?= extracted
POWER_BUILD = build/checks_power
POWER_SOURCES ?= $(FLOW_BUILD)/power_sources.toml
SRAM_DUTY ?= build/checks_sim/sram_duty.tsv
POWER_MACRO_LIBS = $(addprefix $(POWER_BUILD)/lib/,$(addsuffix .lib,$(MACROS)))
POWER_RATIO = $(PYTHON) scripts/power_ratio.py --odb $(FINAL_ODB) --parasitics $(POWER_PARASITICS) \
  --out $(POWER_BUILD) --macro-lib $(POWER_MACRO_LIBS)

.PHONY: power-libs power-config power-config-check power-config-fails power-ratio power-ratio-fails

# Sign-off reads these copies, named under [[macro]] in signoff/ppe.toml.
$(POWER_BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/power_config.py
	$(PYTHON) scripts/power_config.py liberty --out $(POWER_BUILD)/lib $<

power-libs: $(POWER_MACRO_LIBS)

# Every sign-off run reads the copies, the early one in CI too.
ci ci-flow signoff: power-libs

power-config:
	$(PYTHON) scripts/power_config.py update --sources $(POWER_SOURCES) --duty $(SRAM_DUTY) signoff/ppe.toml

power-config-check:
	$(PYTHON) scripts/power_config.py update --check --sources $(POWER_SOURCES) --duty $(SRAM_DUTY) signoff/ppe.toml

# The check must fail on feed points that differ from the committed ones.
power-config-fails:
	@mkdir -p $(POWER_BUILD)
	@if $(PYTHON) scripts/power_config.py update --check --sources tests/cases/power_sources_moved.toml \
	    --duty $(SRAM_DUTY) signoff/ppe.toml > $(POWER_BUILD)/power_sources_moved.log 2>&1; then \
	  echo "power_config passed tests/cases/power_sources_moved.toml"; exit 1; fi
	@grep -qF -f tests/cases/power_sources_moved.expected $(POWER_BUILD)/power_sources_moved.log \
	  || { tail -5 $(POWER_BUILD)/power_sources_moved.log; exit 1; }
	@echo "power_config fails on tests/cases/power_sources_moved.toml as expected"

power-ratio: power-libs
	$(POWER_RATIO)

# Each bad input of tests/cases must fail the measurement, naming the fault listed there. They
# reuse the netlist and dumps of the last power-ratio run.
power-ratio-fails: power-libs
	@for case in tests/cases/power_*.args; do \
	  name=$$(basename $${case%.args}); expected=$${case%.args}.expected; log=$(POWER_BUILD)/$$name.log; \
	  if $(POWER_RATIO) --reuse --results $(POWER_BUILD)/$$name $$(cat $$case) > $$log 2>&1; then \
	    echo "$$case passed"; exit 1; fi; \
	  while read -r line; do \
	    grep -qF -- "$$line" $$log || { echo "$$case did not report: $$line"; tail -5 $$log; exit 1; }; \
	  done < $$expected; \
	  echo "power_ratio fails on $$case as expected"; \
	done
