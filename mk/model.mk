# Murphi models of the block's messages and of one bank pipeline (outside CI)

MODEL_BUILD := $(BUILD)/model
MODEL_CHECK := MODEL_OUT=$(MODEL_BUILD) model/check.sh

# bank pipeline sizes, one run per group of features
BANK_TAGS := SET_COUNT=1 WAY_COUNT=3 TAG_COUNT=4 PREDICTOR_UPDATE=false PARITY_INJECT=false
BANK_PARITY := SET_COUNT=1 WAY_COUNT=2 TAG_COUNT=4 PREDICTOR_UPDATE=false PARITY_INJECT=true
BANK_PREDICTOR := SET_COUNT=1 WAY_COUNT=2 TAG_COUNT=3 PREDICTOR_UPDATE=true PARITY_INJECT=false \
	FILL_MODIFIED=false FILL_BAD_STATE=false WITH_ERROR=false WITH_OTHER_SET=false

.PHONY: model
model:
	mkdir -p $(MODEL_BUILD)
	rm -f $(MODEL_BUILD)/summary.txt

# design as specified
	$(MODEL_CHECK) model/messages.m messages pass
	$(MODEL_CHECK) model/bank_pipeline.m bank_tags pass $(BANK_TAGS)
	$(MODEL_CHECK) model/bank_pipeline.m bank_parity pass $(BANK_PARITY)
	$(MODEL_CHECK) model/bank_pipeline.m bank_predictor pass $(BANK_PREDICTOR)

# each variant breaks one rule, and its check must stop on it
	$(MODEL_CHECK) model/messages.m messages_fill_held "fill-done FIFO overflow" \
		FILL_HELD_BY_RESPONSE_SPACE=true
	$(MODEL_CHECK) model/messages.m messages_stale_fill "stale fill done completes a new line" \
		SEQUENCER_KEEPS_FILLS_OVER_RESET=true
	$(MODEL_CHECK) model/messages.m messages_credit_merge 'invariant "credits conserved" failed' \
		INIT_CREDITS_SHARE_PULSE=true
	$(MODEL_CHECK) model/messages.m messages_ready_on_credit 'liveness property "traffic drains" violated' \
		READY_WAITS_FOR_CREDIT=true
	$(MODEL_CHECK) model/bank_pipeline.m bank_no_tag_forward "differs from the atomic reference" \
		$(BANK_PARITY) NO_TAG_FORWARD=true
	$(MODEL_CHECK) model/bank_pipeline.m bank_forward_any_set "differs from the atomic reference" \
		$(BANK_PARITY) FORWARD_ACROSS_SETS=true
	$(MODEL_CHECK) model/bank_pipeline.m bank_inject_row "differs from the atomic reference" \
		$(BANK_PARITY) INJECT_WHOLE_ROW=true
	$(MODEL_CHECK) model/bank_pipeline.m bank_no_pending_forward "differs from the atomic reference|read of undefined value" \
		$(BANK_PREDICTOR) NO_PENDING_WRITE_FORWARD=true
	$(MODEL_CHECK) model/bank_pipeline.m bank_no_update_loop "differs from the atomic reference" \
		$(BANK_PREDICTOR) NO_UPDATE_LOOP=true
