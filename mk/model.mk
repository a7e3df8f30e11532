# Murphi models of the cache protocol

MODEL_DIR := model/murphi
MODEL_OUT ?= build/murphi
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CHECK = MODEL_OUT=$(MODEL_OUT) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) sh $(MODEL_DIR)/check.sh

MODEL_LINK := $(MODEL_DIR)/link.m
MODEL_PIPE := $(MODEL_DIR)/pipe.m

.PHONY: model model-link model-pipe model-faults

# Runs are chained so that each verifier gets all its threads
model: model-faults
	@cat $(MODEL_OUT)/*.result

# Message model at its checked sizes
model-link:
	$(MODEL_CHECK) link $(MODEL_LINK) pass
	$(MODEL_CHECK) link_words2 $(MODEL_LINK) pass WORDS=2 L2_DEPTH=1 RESETS=0 nolive

# Pipe model at its checked sizes
model-pipe: model-link
	$(MODEL_CHECK) pipe $(MODEL_PIPE) pass
	$(MODEL_CHECK) pipe_wb2 $(MODEL_PIPE) pass WB_ENTRIES=2
	$(MODEL_CHECK) pipe_slots2 $(MODEL_PIPE) pass SLOTS=2 TILES=3 VALUES=2 nolive
	$(MODEL_CHECK) pipe_banks2_wb1 $(MODEL_PIPE) pass WORDS=2 BANKS=2 VALUES=2 nolive
	$(MODEL_CHECK) pipe_banks2_wb2 $(MODEL_PIPE) pass WORDS=2 BANKS=2 VALUES=2 WB_ENTRIES=2 nolive

# Each protocol rule cleared once: the check must fail with its message
model-faults: model-pipe
	$(MODEL_CHECK) fault_link_fill_order $(MODEL_LINK) "fill returned a stale value" FILL_AFTER_EVICT=0
	$(MODEL_CHECK) fault_link_reserve $(MODEL_LINK) "deadlock" RESERVE_STAGING=0 WORDS=2 RESETS=0
	$(MODEL_CHECK) fault_link_drain $(MODEL_LINK) "credit" DRAIN_BEFORE_LINK_UP=0
	$(MODEL_CHECK) fault_link_flush $(MODEL_LINK) "flush done before the L2 holds an update" FLUSH_WAITS_FOR_L2=0
	$(MODEL_CHECK) fault_link_one_evict $(MODEL_LINK) "evict request while an evict is open" EVICT_WAITS_FOR_CREDITS=0
	$(MODEL_CHECK) fault_pipe_reserve $(MODEL_PIPE) "write buffer overflow" RESERVE_WB=0 nolive
	$(MODEL_CHECK) fault_pipe_forward $(MODEL_PIPE) "update lost" FORWARD_WRITE_BACK=0 nolive
	$(MODEL_CHECK) fault_pipe_claim $(MODEL_PIPE) "deadlock" CLAIM_EARLIER_ONLY=0 nolive
	$(MODEL_CHECK) fault_pipe_flush $(MODEL_PIPE) "deadlock" HOLD_AFTER_FLUSH=0 nolive
	$(MODEL_CHECK) fault_pipe_stall $(MODEL_PIPE) "unknown" STALL_AFTER_SCHEDULE=1 nolive
	$(MODEL_CHECK) fault_pipe_refill $(MODEL_PIPE) "update lost" EVICT_WAITS_FOR_CREDITS=0 FILL_AFTER_EVICT=0 nolive
	$(MODEL_CHECK) fault_pipe_rate $(MODEL_PIPE) "bank below its rate" RESERVE_WB=2 WORDS=2 BANKS=2 VALUES=2 nolive
