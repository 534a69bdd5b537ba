# MODEL CHECKING
# Needs the Debian package rumur. Each model must end with no error inside the time limit.

MODEL_DIR := $(BUILD)/model
MODELS := messages pipeline
MODEL_SECONDS ?= 300

.PHONY: model $(MODELS:%=model-%)
model: $(MODELS:%=model-%)

$(MODELS:%=model-%): model-%: model/fdb_%.m
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(THREADS) --output $(MODEL_DIR)/$*.c $<
	gcc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired|error\(s\) found|No error found" $(MODEL_DIR)/$*.log || true; \
	if [ $$status -eq 124 ]; then echo "model $*: stopped after $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "model $*: FAILED, trace in $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	echo "model $*: passed"
