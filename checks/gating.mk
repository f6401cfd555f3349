# RTL CLOCK GATING
# The lockstep run compares every output port of the RTL with that of the frozen RTL, cycle by cycle,
# under the same random stimulus, so that a change to the gating shows any change at the ports.
LOCKSTEP_REFERENCE ?= c828ae2
LOCKSTEP_CYCLES ?= 2600000
LOCKSTEP_SEEDS ?= 1 2 3 4
LOCKSTEP = $(PYTHON) scripts/lockstep.py --reference $(LOCKSTEP_REFERENCE) --jobs 4

.PHONY: gate-duty lockstep lockstep-fails

gate-duty:
	$(PYTHON) scripts/gate_duty.py --work build/gate_duty

lockstep:
	$(LOCKSTEP) --work build/lockstep --cycles $(LOCKSTEP_CYCLES) --seeds $(LOCKSTEP_SEEDS)

# The comparison must fail on a copy of the RTL that drops the forwarding of a staged table write.
lockstep-fails:
	@mkdir -p build/lockstep_broken
	@if $(LOCKSTEP) --work build/lockstep_broken --cycles 1000000 --seeds 1 2 3 4 \
	    --patch tests/cases/lockstep_no_forward.patch > build/lockstep_broken/result.log 2>&1; then \
	  cat build/lockstep_broken/result.log; echo "lockstep passed tests/cases/lockstep_no_forward.patch"; exit 1; fi
	@grep "^FAIL" build/lockstep_broken/result.log
	@grep -qF -f tests/cases/lockstep_no_forward.expected build/lockstep_broken/result.log \
	  || { echo "not reported: $$(cat tests/cases/lockstep_no_forward.expected)"; exit 1; }
	@echo "lockstep fails on tests/cases/lockstep_no_forward.patch as expected"
