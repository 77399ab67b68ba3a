# Ring protocol models

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16

# The message model ends in idle states once its stream is spent, so it
# leaves deadlocks to its liveness properties. The pipeline model always
# has a clock edge to fire, so a stuck pipeline shows as a repeated state.
ring_messages_DEADLOCK := off
ring_pipeline_DEADLOCK := stuttering

RING_MODELS := ring_messages ring_pipeline

.PHONY: model model-tools $(addprefix model-,$(RING_MODELS))

model: $(addprefix model-,$(RING_MODELS))
	@echo "model: all models passed"

# install the checker if the machine lacks it
model-tools:
	@command -v $(RUMUR) > /dev/null || { \
	  echo "model: installing rumur"; \
	  { apt-get update -qq && apt-get install -y -qq rumur; } > /dev/null || { echo "model: cannot install rumur"; exit 1; }; }

$(RING_MODELS:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating the $* verifier"
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(RING_MODELS:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# run, keep the log, and fail on any error or a missing verdict
$(RING_MODELS:%=model-%): model-%: $(MODEL_BUILD)/%
	@echo "model: checking $* with $(MODEL_THREADS) threads, at most $(MODEL_TIMEOUT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep "cover .* hit" $(MODEL_BUILD)/$*.log; \
	grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -1; \
	echo "model: $* took $$((end - start)) s"; \
	if [ $$status -eq 124 ]; then echo "model: $* FAILED, time limit reached"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -m1 -A3 "error trace for\|violated" $(MODEL_BUILD)/$*.log; \
	  echo "model: $* FAILED, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model: $* passed"
