# Protocol models, checked with rumur outside CI

MODEL_DIR   := $(BUILD)/model
MODELS      := packetized credit_loop
MODEL_FLAGS := --threads $(THREADS)

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur $(MODEL_FLAGS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits 1 on any error, and the log is kept only after a clean run.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	$< > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	grep -q '^	No error found' $@.tmp
	grep -A2 '^State Space Explored' $@.tmp | tail -n 1
	mv $@.tmp $@
