# Murphi models of the protocol (make model, outside CI)

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_LIMIT ?= 300
MODELS := $(wildcard model/*.m)
MODEL_NAMES := $(patsubst model/%.m,%,$(MODELS))

.PHONY: model

model: $(addprefix model-,$(MODEL_NAMES))

# rumur writes the verifier in C; its output must be built with -mcx16 for the lock-free set
$(MODEL_BUILD)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# every run is limited to five minutes and must end with no error
model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	grep -E "^[[:space:]]+[0-9]+ states," $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/  /'; \
	echo "  $$((end - start)) s wall, exit $$status, log $(MODEL_BUILD)/$*.log"; \
	if [ $$status -eq 124 ]; then echo "  model $* ran past $(MODEL_LIMIT) s"; fi; \
	[ $$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$*.log
