MODEL_BUILD := build/model
MODEL_RUN := python3 formal/murphi/run_model.py --build $(MODEL_BUILD)
PROTOCOL_MODEL := formal/murphi/protocol.m
PIPELINE_MODEL := formal/murphi/pipeline.m
PIPELINE_STRESS := SET_COUNT=3 WAY_COUNT=1 CONTEXT_COUNT=4 CHECK_LIVENESS=false CONFIG_PACKETS=false

.PHONY: model
model:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the rumur package"; exit 1; }
	@command -v cc >/dev/null || { echo "model: cc not found"; exit 1; }
	@command -v python3 >/dev/null || { echo "model: python3 not found"; exit 1; }
	@status=0; \
	$(MODEL_RUN) protocol $(PROTOCOL_MODEL) pass || status=1; \
	$(MODEL_RUN) protocol_inbound_any_order $(PROTOCOL_MODEL) pass \
		INBOUND_IN_ORDER=false || status=1; \
	$(MODEL_RUN) protocol_no_receiver_rule $(PROTOCOL_MODEL) fail:deadlock \
		RECEIVER_RULE=false || status=1; \
	$(MODEL_RUN) protocol_disabled_holds $(PROTOCOL_MODEL) fail:deadlock \
		REFUSE_WHEN_DISABLED=false || status=1; \
	$(MODEL_RUN) protocol_outbound_reordered $(PROTOCOL_MODEL) "fail:recall answered without data" \
		OUTBOUND_IN_ORDER=false || status=1; \
	$(MODEL_RUN) pipeline $(PIPELINE_MODEL) pass || status=1; \
	$(MODEL_RUN) pipeline_stress $(PIPELINE_MODEL) pass \
		$(PIPELINE_STRESS) || status=1; \
	$(MODEL_RUN) pipeline_stress_eight_entries_with_issue_rule $(PIPELINE_MODEL) pass \
		$(PIPELINE_STRESS) PENDING_DEPTH=8 ISSUE_RULE=true || status=1; \
	$(MODEL_RUN) pipeline_drain_not_forwarded $(PIPELINE_MODEL) "fail:read missed the latest directory write" \
		FORWARD_DRAINING=false || status=1; \
	$(MODEL_RUN) pipeline_compare_in_s4 $(PIPELINE_MODEL) "fail:read missed the latest directory write" \
		COMPARE_STAGE=4 || status=1; \
	$(MODEL_RUN) pipeline_barrier_ignores_buffer $(PIPELINE_MODEL) "fail:missed the latest directory write" \
		BARRIER_WAITS_FOR_BUFFER=false || status=1; \
	$(MODEL_RUN) pipeline_barrier_ignores_sweep $(PIPELINE_MODEL) "fail:missed the latest directory write" \
		BARRIER_WAITS_FOR_SWEEP=false || status=1; \
	$(MODEL_RUN) pipeline_two_entries_without_issue_rule $(PIPELINE_MODEL) "fail:pending-write buffer overflow" \
		$(PIPELINE_STRESS) PENDING_DEPTH=2 || status=1; \
	$(MODEL_RUN) --threads 4 pipeline_four_entries_hold_issue $(PIPELINE_MODEL) "fail:holds back a ready context" \
		$(PIPELINE_STRESS) ISSUE_RULE=true HOLD_LIMIT=2 || status=1; \
	$(MODEL_RUN) --threads 4 pipeline_witness_three_pending $(PIPELINE_MODEL) "fail:witness event reached" \
		$(PIPELINE_STRESS) WITNESS=3 || status=1; \
	$(MODEL_RUN) --threads 4 pipeline_witness_merge $(PIPELINE_MODEL) "fail:witness event reached" \
		$(PIPELINE_STRESS) WITNESS=1 || status=1; \
	$(MODEL_RUN) --threads 4 pipeline_witness_beside_drain $(PIPELINE_MODEL) "fail:witness event reached" \
		$(PIPELINE_STRESS) WITNESS=2 || status=1; \
	if [ $$status -eq 0 ]; then echo "model: every run as expected"; else echo "model: FAILED"; fi; \
	exit $$status
