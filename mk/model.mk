# Murphi models of the cache protocol

MODEL_DIR := model/murphi
MODEL_OUT ?= build/murphi
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CHECK = MODEL_OUT=$(MODEL_OUT) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) sh $(MODEL_DIR)/check.sh

LINK := $(MODEL_DIR)/link.m
PIPE := $(MODEL_DIR)/pipe.m

.PHONY: model model-link model-pipe model-faults

model: model-link model-pipe model-faults
	@cat $(MODEL_OUT)/*.result

# Message model at its checked sizes
model-link:
	$(MODEL_CHECK) link $(LINK) pass
	$(MODEL_CHECK) link_words2 $(LINK) pass WORDS=2 L2_DEPTH=1 RESETS=0 nolive

# Pipe model at its checked sizes
model-pipe:
	$(MODEL_CHECK) pipe $(PIPE) pass
	$(MODEL_CHECK) pipe_wb2 $(PIPE) pass WB_ENTRIES=2
	$(MODEL_CHECK) pipe_slots2 $(PIPE) pass SLOTS=2 TILES=3 VALUES=2 nolive
	$(MODEL_CHECK) pipe_banks2_wb1 $(PIPE) pass WORDS=2 BANKS=2 VALUES=2 nolive
	$(MODEL_CHECK) pipe_banks2_wb2 $(PIPE) pass WORDS=2 BANKS=2 VALUES=2 WB_ENTRIES=2 nolive

# Each protocol rule cleared once: the check must fail with its message
model-faults:
	$(MODEL_CHECK) fault_link_fill_order $(LINK) "fill returned a stale value" FILL_AFTER_EVICT=0
	$(MODEL_CHECK) fault_link_reserve $(LINK) "deadlock" RESERVE_STAGING=0 WORDS=2 RESETS=0
	$(MODEL_CHECK) fault_link_drain $(LINK) "credit" DRAIN_BEFORE_LINK_UP=0
	$(MODEL_CHECK) fault_link_flush $(LINK) "flush done before the L2 holds an update" FLUSH_WAITS_FOR_L2=0
	$(MODEL_CHECK) fault_link_one_evict $(LINK) "evict request while an evict is open" EVICT_WAITS_FOR_CREDITS=0
	$(MODEL_CHECK) fault_pipe_reserve $(PIPE) "write buffer overflow" RESERVE_WB=0 nolive
	$(MODEL_CHECK) fault_pipe_forward $(PIPE) "update lost" FORWARD_WRITE_BACK=0 nolive
	$(MODEL_CHECK) fault_pipe_claim $(PIPE) "deadlock" CLAIM_EARLIER_ONLY=0 nolive
	$(MODEL_CHECK) fault_pipe_flush $(PIPE) "deadlock" HOLD_AFTER_FLUSH=0 nolive
	$(MODEL_CHECK) fault_pipe_stall $(PIPE) "unknown" STALL_AFTER_SCHEDULE=1 nolive
	$(MODEL_CHECK) fault_pipe_fill_order $(PIPE) "update lost" FILL_AFTER_EVICT=0 nolive
	$(MODEL_CHECK) fault_pipe_rate $(PIPE) "bank below its rate" RESERVE_WB=2 WORDS=2 BANKS=2 VALUES=2 nolive
