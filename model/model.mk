# protocol models, run outside CI

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

# $(1) verifier name, $(2) model source
define model-build
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $(MODEL_BUILD)/$(1).c $(2)
	cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

define model-pass
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$(1).log; exit 1; }
	grep -A 3 "^State Space Explored" $(MODEL_BUILD)/$(1).log
endef

.PHONY: model model-tools model-fault

model-tools:
	@command -v rumur > /dev/null || { echo "rumur is missing: apt-get install -y rumur"; exit 1; }
	mkdir -p $(MODEL_BUILD)

# one model at a time, to stay within the thread count
model: model-tools
	$(call model-build,vrp_messages,model/vrp_messages.m)
	$(call model-pass,vrp_messages)
	$(call model-build,vrp_pipeline,model/vrp_pipeline.m)
	$(call model-pass,vrp_pipeline)

# a broken variant must fail, for example: make model-fault MODEL=vrp_pipeline FAULT=2
model-fault: model-tools
	test -n "$(MODEL)" -a -n "$(FAULT)"
	sed 's/^  Fault : 0;/  Fault : $(FAULT);/' model/$(MODEL).m > $(MODEL_BUILD)/$(MODEL)_fault$(FAULT).m
	grep -q "^  Fault : $(FAULT);" $(MODEL_BUILD)/$(MODEL)_fault$(FAULT).m
	$(call model-build,$(MODEL)_fault$(FAULT),$(MODEL_BUILD)/$(MODEL)_fault$(FAULT).m)
	! timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(MODEL)_fault$(FAULT) > $(MODEL_BUILD)/$(MODEL)_fault$(FAULT).log 2>&1
	grep -A 2 "error trace for the error" $(MODEL_BUILD)/$(MODEL)_fault$(FAULT).log
