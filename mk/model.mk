# Murphi models of the block's messages and of one bank pipeline (outside CI)

MODEL_BUILD := $(BUILD)/model

# message model sizes with line data
DATA_SIZE := LINE_DATA=true WITH_RESET=false CREDITS=2 RESP_DEPTH=2 LATENCY=2 SWEEP_CYCLES=1
DATA_ONE_WAY := $(DATA_SIZE) WAY_COUNT=1 TAG_COUNT=2
DATA_TWO_WAYS := $(DATA_SIZE) WAY_COUNT=2 TAG_COUNT=1 VERSION_MAX=2

# bank pipeline sizes, one run per group of features
BANK_TAGS := SET_COUNT=1 WAY_COUNT=3 TAG_COUNT=4 PREDICTOR_UPDATE=false PARITY_INJECT=false
BANK_PARITY := SET_COUNT=1 WAY_COUNT=2 TAG_COUNT=4 PREDICTOR_UPDATE=false PARITY_INJECT=true
BANK_PREDICTOR := SET_COUNT=1 WAY_COUNT=2 TAG_COUNT=3 PREDICTOR_UPDATE=true PARITY_INJECT=false \
	FILL_MODIFIED=false FILL_BAD_STATE=false WITH_ERROR=false WITH_OTHER_SET=false WITH_WRITEBACK=false

DATA_LOSS := read returned another line or data older than the newest write
BANK_DIFFERS := differs from the atomic reference

# One run a line: model, run name, and "pass" or the error that the run must stop on, then
# the constants. The design runs come first, then the variants that each break one rule.
define MODEL_RUNS
model/messages.m messages pass
model/messages.m messages_data_one_way pass $(DATA_ONE_WAY)
model/messages.m messages_data_two_ways pass $(DATA_TWO_WAYS)
model/bank_pipeline.m bank_tags pass $(BANK_TAGS)
model/bank_pipeline.m bank_parity pass $(BANK_PARITY)
model/bank_pipeline.m bank_predictor pass $(BANK_PREDICTOR)
model/messages.m messages_fill_held "fill-done FIFO overflow" FILL_HELD_BY_RESPONSE_SPACE=true
model/messages.m messages_stale_fill "stale fill done completes a new line" SEQUENCER_KEEPS_FILLS_OVER_RESET=true
model/messages.m messages_credit_merge 'invariant "credits conserved" failed' INIT_CREDITS_SHARE_PULSE=true
model/messages.m messages_ready_on_credit 'liveness property "traffic drains" violated' CREDITS=2 RESP_DEPTH=2 LATENCY=2 READY_WAITS_FOR_CREDIT=true
model/messages.m messages_read_not_held "$(DATA_LOSS)" $(DATA_ONE_WAY) MEMORY_READ_NOT_HELD=true
model/messages.m messages_writes_reorder "$(DATA_LOSS)" $(DATA_TWO_WAYS) WRITES_REORDER=true
model/messages.m messages_writeback_passes "$(DATA_LOSS)" $(DATA_ONE_WAY) WRITEBACK_UNDER_FILL_PASSES=true
model/messages.m messages_writeback_fill_pending "$(DATA_LOSS)" $(DATA_ONE_WAY) WRITEBACK_FILL_LEAVES_FILL_PENDING=true
model/messages.m messages_flush_ignored 'invariant "flushed line never revived" failed' $(DATA_ONE_WAY) FLUSH_UNDER_FILL_IGNORED=true
model/messages.m messages_flush_invalidates 'invariant "one owner per fill-pending way" failed' $(DATA_ONE_WAY) FLUSH_UNDER_FILL_INVALIDATES=true
model/bank_pipeline.m bank_no_tag_forward "$(BANK_DIFFERS)" $(BANK_PARITY) NO_TAG_FORWARD=true
model/bank_pipeline.m bank_forward_any_set "$(BANK_DIFFERS)" $(BANK_PARITY) FORWARD_ACROSS_SETS=true
model/bank_pipeline.m bank_inject_row "$(BANK_DIFFERS)" $(BANK_PARITY) INJECT_WHOLE_ROW=true
model/bank_pipeline.m bank_no_pending_forward "$(BANK_DIFFERS)|read of undefined value" $(BANK_PREDICTOR) NO_PENDING_WRITE_FORWARD=true
model/bank_pipeline.m bank_no_update_loop "$(BANK_DIFFERS)" $(BANK_PREDICTOR) NO_UPDATE_LOOP=true
endef
export MODEL_RUNS

# We compile the verifiers four at a time, one thread each, because compiling them one
# by one takes about four minutes. They then run one after another on four threads.
.PHONY: model
model:
	mkdir -p $(MODEL_BUILD)
	rm -f $(MODEL_BUILD)/summary.txt
	printf '%s\n' "$$MODEL_RUNS" | MODEL_OUT=$(MODEL_BUILD) MODEL_STEP=build xargs -L 1 -P 4 model/check.sh
	printf '%s\n' "$$MODEL_RUNS" | MODEL_OUT=$(MODEL_BUILD) MODEL_STEP=run xargs -L 1 model/check.sh
