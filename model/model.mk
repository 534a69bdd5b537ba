# MODEL CHECKING
# Needs the Debian package rumur. Each model must end with no error inside the time limit.

MODEL_DIR := $(BUILD)/model
MODELS := messages pipeline recovery
MODEL_SECONDS ?= 300

.PHONY: model $(MODELS:%=model-%) model-bad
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

# BAD VARIANTS OF THE RECOVERY MODEL
# Each sets constants of model/fdb_recovery.m and must stop on the named error.
# $(call model_bad_run,NAME,CONSTANT=VALUE ...,ERROR)
define model_bad_run
	@command -v rumur > /dev/null || { echo "model-bad: rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)/bad
	@cp model/fdb_recovery.m $(MODEL_DIR)/bad/$(1).m
	@for setting in $(2); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: [A-Za-z0-9_]*;/  $$name: $$value;/" $(MODEL_DIR)/bad/$(1).m; \
	  grep -q "^  $$name: $$value;" $(MODEL_DIR)/bad/$(1).m || { echo "model-bad $(1): no constant $$name"; exit 1; }; \
	done
	@! cmp -s model/fdb_recovery.m $(MODEL_DIR)/bad/$(1).m || { echo "model-bad $(1): the model was not changed"; exit 1; }
	@rumur --quiet --threads $(THREADS) --output $(MODEL_DIR)/bad/$(1).c $(MODEL_DIR)/bad/$(1).m
	@gcc -O2 -mcx16 -o $(MODEL_DIR)/bad/$(1) $(MODEL_DIR)/bad/$(1).c -lpthread
	@status=0; \
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/bad/$(1) > $(MODEL_DIR)/bad/$(1).log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired" $(MODEL_DIR)/bad/$(1).log || true; \
	if [ $$status -eq 124 ]; then echo "model-bad $(1): stopped after $(MODEL_SECONDS) s"; exit 1; fi; \
	if ! grep -qx "[[:space:]]*$(3)" $(MODEL_DIR)/bad/$(1).log || ! grep -q "error(s) found" $(MODEL_DIR)/bad/$(1).log; then \
	  echo "model-bad $(1): the error \"$(3)\" was not found, log in $(MODEL_DIR)/bad/$(1).log"; exit 1; \
	fi; \
	echo "model-bad $(1): found \"$(3)\", as it must"
endef

model-bad:
	$(call model_bad_run,release20,RELEASE_21=false,DELETE_BUCKET broadcast after an identical one landed)
	$(call model_bad_run,no_pin_record,PIN_RECORD=false,DELETE_BUCKET broadcast after an identical one landed)
	$(call model_bad_run,history_other_subtable,HISTORY_KIND=false ZERO_KEY=false,DELETE_BUCKET of a new error discarded)
	$(call model_bad_run,history_zero_key,HISTORY_KIND=false,DELETE_BUCKET of a new error discarded)
	$(call model_bad_run,record_after_take,RECORD_AFTER_TAKE=true,DELETE_BUCKET of a new error discarded)
