# protocol models, run by make model outside CI

MODEL_SOURCE ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 600
RUMUR ?= rumur

# pipeline sizes besides the model's own, as constant=value pairs
model_pipeline_three_loads := MAX_LOADS=3 STORE_DEPTH=1 LOOKUP_LIMIT=1 TRY_LIMIT=1 LOOKUP_BOUND=12
model_pipeline_two_sets := SETS=2 LINES=3 MAX_LOADS=1 LOOKUP_BOUND=15

.PHONY: model model-rumur

model-rumur:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: $(RUMUR) not found; install the Debian package rumur"; exit 1; }

# $(call model_size,NAME,SETTINGS) copies the pipeline model with new constants
define model_size
	cp $(MODEL_SOURCE)/l1d_pipeline.m $(MODEL_BUILD)/$(1).m
	@for setting in $(2); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: [0-9]*;" $(MODEL_BUILD)/$(1).m || { \
	    echo "model: constant $$name not found in l1d_pipeline.m"; exit 1; }; \
	  sed -i "s/^  $$name: [0-9]*;/  $$name: $$value;/" $(MODEL_BUILD)/$(1).m; \
	done
endef

# $(call model_check,NAME,SOURCE) builds and runs one verifier
define model_check
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $(MODEL_BUILD)/$(1).c $(2)
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model: checking $(1)"
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	  grep -v "states explored" $(MODEL_BUILD)/$(1).log | tail -n 60; \
	  echo "model: $(1) FAILED (exit $$status), log in $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi
	@echo "model: $(1) passed, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$(1).log)"
endef

model: model-rumur
	mkdir -p $(MODEL_BUILD)
	$(call model_check,messages,$(MODEL_SOURCE)/l1d_messages.m)
	$(call model_check,pipeline,$(MODEL_SOURCE)/l1d_pipeline.m)
	$(call model_size,pipeline_three_loads,$(model_pipeline_three_loads))
	$(call model_check,pipeline_three_loads,$(MODEL_BUILD)/pipeline_three_loads.m)
	$(call model_size,pipeline_two_sets,$(model_pipeline_two_sets))
	$(call model_check,pipeline_two_sets,$(MODEL_BUILD)/pipeline_two_sets.m)
