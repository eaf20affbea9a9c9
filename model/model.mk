# Protocol models (rumur), run outside CI

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_LIMIT := 300
MODEL_CHECK := MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) MODEL_LIMIT=$(MODEL_LIMIT) bash model/check.sh

# spill model configurations
SPILL_STREAM :=
SPILL_FLOOD := SLOTS=1 LINE=1 ARRIVE_0=0 ARRIVE_1=4 ERRORS=0
SPILL_FLOOD_NEXT := SLOTS=1 LINE=1 ARRIVE_0=0 ARRIVE_1=1 ARRIVE_2=1 MEMORY_1=3 ERRORS=0
SPILL_APPEND := ARRIVE_0=3 ARRIVE_1=1 ERRORS=0
SPILL_OUT := START=0 MEMORY_0=0 ARRIVE_1=0 ARRIVE_2=3
SPILL_RESET := ERRORS=0 RESETS=1
SPILL_RESET_OUT := START=0 MEMORY_0=0 ARRIVE_1=0 ARRIVE_2=3 ERRORS=0 RESETS=1

LIVENESS_FAILS := liveness property "every ray leaves or is counted lost" violated

# Checkers run one after another, so that no more than MODEL_THREADS threads
# are busy. Each rule switched off must be caught.
model:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_CHECK) spill_stream spill pass $(SPILL_STREAM)
	$(MODEL_CHECK) spill_flood spill pass $(SPILL_FLOOD)
	$(MODEL_CHECK) spill_flood_next spill pass $(SPILL_FLOOD_NEXT)
	$(MODEL_CHECK) spill_append spill pass $(SPILL_APPEND)
	$(MODEL_CHECK) spill_out spill pass $(SPILL_OUT)
	$(MODEL_CHECK) spill_reset spill pass $(SPILL_RESET)
	$(MODEL_CHECK) spill_reset_out spill pass $(SPILL_RESET_OUT)
	$(MODEL_CHECK) queue_table queue_table pass
	$(MODEL_CHECK) no_reserve spill '$(LIVENESS_FAILS)' $(SPILL_FLOOD) RESERVE=false
	$(MODEL_CHECK) shared_reserve spill '$(LIVENESS_FAILS)' $(SPILL_FLOOD_NEXT) RESERVE_CURRENT_ONLY=false
	$(MODEL_CHECK) early_release spill 'ray leaves without its nodes' $(SPILL_STREAM) HOLD_WHILE_QUEUED=false
	$(MODEL_CHECK) failed_fetch_kept spill '$(LIVENESS_FAILS)' $(SPILL_STREAM) DROP_FAILED_FETCH=false
	$(MODEL_CHECK) error_beat_kept spill 'invariant "every live ray in one place" failed' $(SPILL_STREAM) ADVANCE_EVERY_BEAT=false
	$(MODEL_CHECK) no_fabric_reset spill 'unexpected node fetch beat' $(SPILL_RESET) FABRIC_RESET=false
	$(MODEL_CHECK) shared_append spill 'read-back beat has no reserved block' $(SPILL_APPEND) OWN_BLOCK=false
	$(MODEL_CHECK) spilling_next spill 'spill of a block without rays' $(SPILL_OUT) NEXT_NOT_SPILLING=false
	$(MODEL_CHECK) empty_tail_kept spill 'spill of a block without rays' $(SPILL_OUT) RETIRE_EMPTY_TAIL=false
	$(MODEL_CHECK) no_drain spill 'unexpected write response' $(SPILL_OUT) DRAIN_AFTER_ERROR=false
	$(MODEL_CHECK) next_buffer_released spill '$(LIVENESS_FAILS)' $(SPILL_STREAM) RELEASE_IDLE_ONLY=false
	$(MODEL_CHECK) no_claim_recheck queue_table 'spill takes a block of a stream' RECHECK_CLAIM=false
	$(MODEL_CHECK) no_free_check queue_table 'ray appended to another treelet' FREE_CHECK=false
	$(MODEL_CHECK) no_claim_compare queue_table 'invariant "treelet in at most one entry" failed' CLAIM_RECOMPARE=false
	$(MODEL_CHECK) forward_only queue_table 'invariant "treelet in at most one entry" failed' CLAIM_RECOMPARE=false CLAIM_FORWARD=true
	$(MODEL_CHECK) spilling_next_pipeline queue_table 'spill takes a block of a stream' NEXT_ACTIVE_ONLY=false
	@echo "model: 24 passed, 0 failed"

.PHONY: model
