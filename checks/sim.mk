# SIMULATION CHECKS
# The netlist comes from FINAL_NETLIST, by default the flow's final netlist when it exists and no
# other database is named, else OpenROAD writes it from FINAL_ODB.
FLOW_BUILD ?= build/flow
PYTHON ?= python3
CHECKS_SIM = build/checks_sim
FINAL_ODB ?= $(FLOW_BUILD)/final/ppe.odb
FINAL_NETLIST ?= $(if $(filter-out file undefined,$(origin FINAL_ODB)),,$(wildcard $(FLOW_BUILD)/final/ppe.v))
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.tsv
NETLIST_SOURCE = $(if $(FINAL_NETLIST),--netlist $(FINAL_NETLIST),--odb $(FINAL_ODB))

# A failing case passes when the check fails on it and reports every line of its .expected file.
define expect_failure
	@mkdir -p $(CHECKS_SIM)
	@if $(1) > $(CHECKS_SIM)/$(2).log 2>&1; then cat $(CHECKS_SIM)/$(2).log; echo "$(3) passed tests/cases/$(4)"; exit 1; fi
	@grep "^FAIL" $(CHECKS_SIM)/$(2).log
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(CHECKS_SIM)/$(2).log || { echo "not reported: $$expected"; exit 1; }; \
	done < tests/cases/$(basename $(4)).expected
	@echo "$(3) fails on tests/cases/$(4) as expected"
endef

.PHONY: scan-sim scan-sim-fails reset-sim reset-sim-fails sram-idle sram-idle-fails checks-sim checks-sim-fails

scan-sim:
	@mkdir -p $(CHECKS_SIM)
	$(PYTHON) scripts/scan_shift.py $(NETLIST_SOURCE) --chains $(SCAN_CHAINS) --work $(CHECKS_SIM)/scan

scan-sim-fails:
	$(call expect_failure,$(PYTHON) scripts/scan_shift.py $(NETLIST_SOURCE) --chains $(SCAN_CHAINS) \
	  --break-links tests/cases/scan_broken_links.txt --work $(CHECKS_SIM)/scan_broken,scan_broken,scan_shift,scan_broken_links.txt)

reset-sim:
	@mkdir -p $(CHECKS_SIM)
	$(PYTHON) scripts/reset_xcheck.py $(NETLIST_SOURCE) --rtl design.json --work $(CHECKS_SIM)/reset

reset-sim-fails:
	$(call expect_failure,$(PYTHON) scripts/reset_xcheck.py $(NETLIST_SOURCE) \
	  --cut tests/cases/reset_cut_out_full.txt --work $(CHECKS_SIM)/reset_cut,reset_cut,reset_xcheck,reset_cut_out_full.txt)

# The bench runs on the RTL and the netlist, and the duty of each macro in the workload goes to
# build/checks_sim/sram_duty.tsv for the power figures.
sram-idle:
	@mkdir -p $(CHECKS_SIM)
	$(PYTHON) scripts/sram_activity.py $(NETLIST_SOURCE) --work $(CHECKS_SIM)/sram --duty $(CHECKS_SIM)/sram_duty.tsv

sram-idle-fails:
	$(call expect_failure,$(PYTHON) scripts/sram_activity.py --work $(CHECKS_SIM)/sram --runs $(CHECKS_SIM)/sram_injected \
	  --inject tests/cases/sram_idle_pulse.txt --idle-only,sram_injected,sram_activity,sram_idle_pulse.txt)

checks-sim: scan-sim reset-sim sram-idle

checks-sim-fails: scan-sim-fails reset-sim-fails sram-idle-fails
