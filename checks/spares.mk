# OWN SPARE-CELL CHECK
# The final database's spare groups are held to the place stage's table, their tie connections and the
# distance target. The database, folders and helpers are those of checks/views.mk.
SPARE_TABLE ?= $(FLOW_BUILD)/spares.tsv
CHECK_SPARES = $(PYTHON) scripts/check_spares.py --table $(SPARE_TABLE) --chains $(SCAN_CHAINS)

.PHONY: check-spares check-spares-fails

check-spares:
	mkdir -p $(LAYOUT_CHECKS_DIR)
	$(CHECK_SPARES) $(FINAL_ODB) --report $(LAYOUT_CHECKS_DIR)/check_spares.txt

# A .tcl case edits a copy of the database, and an .args case runs the check on the database itself with
# those arguments. The check must fail on each and report every line of the case's .expected.
SPARE_EDIT_CASES = spares_signal_input spares_missing_group
SPARE_ARGS_CASES = spares_tight_limit

check-spares-fails:
	mkdir -p $(LAYOUT_BAD_DIR)
	for case in $(SPARE_EDIT_CASES); do \
	  BAD_ODB=$(FINAL_ODB) BAD_OUT=$(LAYOUT_BAD_DIR)/$$case.odb $(LAYOUT_OPENROAD) tests/cases/$$case.tcl \
	    > $(LAYOUT_BAD_DIR)/$$case.edit.log 2>&1 || { tail -20 $(LAYOUT_BAD_DIR)/$$case.edit.log; exit 1; }; \
	done
	@for case in $(SPARE_EDIT_CASES) $(SPARE_ARGS_CASES); do \
	  if [ -f tests/cases/$$case.args ]; then input=tests/cases/$$case.args; run="$(FINAL_ODB) $$(cat $$input)"; \
	  else input=tests/cases/$$case.tcl; run=$(LAYOUT_BAD_DIR)/$$case.odb; fi; \
	  test -s tests/cases/$$case.expected || { echo "tests/cases/$$case.expected is missing or empty"; exit 1; }; \
	  if $(CHECK_SPARES) $$run > $(LAYOUT_BAD_DIR)/$$case.log 2>&1; then echo "check_spares passed $$input"; exit 1; fi; \
	  $(call layout_expect,$(LAYOUT_BAD_DIR)/$$case.log,tests/cases/$$case.expected); \
	  echo "check_spares fails on $$input as expected"; \
	done
