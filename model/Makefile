BUILD ?= $(abspath $(CURDIR)/../build/model)
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300
MODELS := protocol pipeline

.PHONY: model $(addprefix check-,$(MODELS)) clean

model: $(addprefix check-,$(MODELS))

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# a run fails on an error, a deadlock, a cover that was never hit, a liveness
# failure or the time limit
$(addprefix check-,$(MODELS)): check-%: $(BUILD)/%
	@echo "model $*"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A2 "^Status:" $(BUILD)/$*.log | tail -1; \
	grep -E "states, .* rules fired" $(BUILD)/$*.log; \
	echo "	wall time $$((end - start)) s"; \
	if [ $$status -ne 0 ]; then echo "model $* failed (exit $$status), see $(BUILD)/$*.log"; exit 1; fi; \
	grep -q "No error found." $(BUILD)/$*.log || { echo "model $* gave no result"; exit 1; }

clean:
	rm -rf $(BUILD)
