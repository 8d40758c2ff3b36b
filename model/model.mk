# Protocol models, checked with rumur outside CI

MODEL_DIR   := $(BUILD)/model
MODELS      := packetized credit_loop lq_queue lq_queue_words lq_queue_depth lq_queue_bus lq_queue_live
MODEL_FLAGS := --threads $(THREADS)

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

# Scalings of the L_Q queue model, each a set of its constants
lq_queue_words.set := LQ_WORDS=2 MIN_WORDS=4 OFFSET_MAX=10 FIFO_SIZE=11 STORE_SIZE=2
lq_queue_depth.set := QUEUE_SIZE=5 OFFSET_MAX=9 FIFO_SIZE=10 STORE_SIZE=2
lq_queue_bus.set   := LQ_WORDS=5 MIN_WORDS=7 STATUS_WORDS=3 OFFSET_MAX=8 FIFO_SIZE=9 STORE_SIZE=2
lq_queue_live.set  := OFFSET_MAX=6 FIFO_SIZE=7 STORE_SIZE=2 CHECK_LIVENESS=true

# Variants that take back one rule, each with the message it must fail with
MODEL_FAILS := lq_no_store lq_limit_always lq_limit_always_live lq_queue_room lq_margin_room lq_whole_records \
               lq_margin_2

lq_no_store.set           := SPILL_STORE=false OFFSET_MIN=9 OFFSET_MAX=9 FIFO_SIZE=16
lq_no_store.expect        := L_Q finds the queue full
lq_limit_always.set       := SPILL_STORE=false LIMIT_WHEN_EMPTY=true OFFSET_MIN=8 OFFSET_MAX=8 FIFO_SIZE=9
lq_limit_always.expect    := deadlock
lq_limit_always_live.set  := $(lq_limit_always.set) CHECK_LIVENESS=true
lq_limit_always_live.flags := --deadlock-detection off
lq_limit_always_live.expect := liveness property .* violated
lq_queue_room.set         := STORE_ROOM_IN_LIMIT=false LIMIT_COUNTS_STORE=false OFFSET_MIN=4 OFFSET_MAX=4 FIFO_SIZE=16 \
                             STORE_SIZE=2
lq_margin_room.set        := LIMIT_SKIPS_MARGIN=false OFFSET_MIN=4 OFFSET_MAX=8 FIFO_SIZE=9 STORE_SIZE=3
lq_margin_room.expect     := spill store full
lq_queue_room.expect      := spill store full\|L_Qs within their bound
lq_whole_records.set      := MOVE_OPEN_RECORDS=false OFFSET_MIN=9 OFFSET_MAX=9 FIFO_SIZE=13
lq_whole_records.expect   := deadlock
lq_margin_2.set           := MARGIN=2 OFFSET_MIN=9 OFFSET_MAX=12 FIFO_SIZE=16
lq_margin_2.expect        := L_Q finds the queue full

# A scaling or variant is lq_queue.m with its constants set anew. Each setting
# must match one constant, so that a renamed constant cannot pass unnoticed.
$(MODEL_DIR)/lq_%.m: model/lq_queue.m
	@mkdir -p $(MODEL_DIR)
	sed $(foreach s,$($(basename $(notdir $@)).set),-e 's/^\(  $(firstword $(subst =, ,$(s))):\) [^;]*;/\1 $(lastword $(subst =, ,$(s)));/') $< > $@
	@for s in $($(basename $(notdir $@)).set); do \
	    grep -q "^  $${s%%=*}: $${s#*=};" $@ || { echo "$@: no constant for $$s"; rm -f $@; exit 1; }; \
	done

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur $(MODEL_FLAGS) --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur $(MODEL_FLAGS) $($*.flags) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits 1 on any error, and the log is kept only after a clean run.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	$< > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	grep -q '^	No error found' $@.tmp
	grep -A2 '^State Space Explored' $@.tmp | tail -n 1
	mv $@.tmp $@

# Each variant must fail, and with its own message
model-fails: $(addprefix $(MODEL_DIR)/,$(addsuffix .fails,$(MODEL_FAILS)))

$(MODEL_DIR)/%.fails: $(MODEL_DIR)/%
	@if $< > $@.tmp 2>&1; then echo "$*: the check passed"; exit 1; fi
	@grep -q '$($*.expect)' $@.tmp || { echo "$*: failed, but not with '$($*.expect)'"; tail -n 30 $@.tmp; exit 1; }
	@echo "$*: $$(grep -m1 '$($*.expect)' $@.tmp | sed 's/^[[:space:]]*//')"
	@mv $@.tmp $@

.PHONY: model model-fails
