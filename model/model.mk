MODEL_BUILD := build/model
MODEL_RUMUR := rumur --deadlock-detection stuttering
MODEL_CC := cc -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# Variants are made by editing constants of a model.
MODEL_REREAD := -e 's/^  TAG_RULE: 1;/  TAG_RULE: 2;/'
MODEL_FLOP_RACE := -e 's/^  RACE_RULE: 1;/  RACE_RULE: 0;/'
MODEL_KEPT_READS := -e 's/^  INTERCONNECT_RESET: 1;/  INTERCONNECT_RESET: 0;/'

# A record limit of 1 trips the bypass-only rule too, but only in a way that
# would need 12 appends in one cycle in the design, so it is left out there.
MODEL_BYPASS_ONLY := -e 's/^  TAG_RULE: 1;/  TAG_RULE: 0;/' \
  -e 's/^ruleset reads: 1..2; records: 1..RECORDS do/ruleset reads: 1..2; records: RECORDS..RECORDS do/'

# $(call model_variant,run,model,sed script,threads)
define model_variant
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(3) model/$(2).m > $(MODEL_BUILD)/$(1).m
	$(if $(3),! cmp -s model/$(2).m $(MODEL_BUILD)/$(1).m)
	$(MODEL_RUMUR) --threads $(4) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# $(call model_pass,run,model,sed script)
define model_pass
	$(call model_variant,$(1),$(2),$(3),$(MODEL_THREADS))
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$(1).log; false; }
	grep -q "No error found" $(MODEL_BUILD)/$(1).log
	@echo "$(1): `grep 'rules fired' $(MODEL_BUILD)/$(1).log | tail -n 1`"
endef

# One thread gives the shortest trace.
# $(call model_fail,run,model,sed script,expected error)
define model_fail
	$(call model_variant,$(1),$(2),$(3),1)
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1
	grep -q "$(4)" $(MODEL_BUILD)/$(1).log
	@echo "$(1): found \"$(4)\" as expected, trace in $(MODEL_BUILD)/$(1).log"
endef

MODEL_PASS_RUNS := \
  model-messages \
  model-pipeline \
  model-pipeline-reread

MODEL_FAIL_RUNS := \
  model-messages-kept-reads \
  model-pipeline-bypass-only \
  model-pipeline-flop-race

.PHONY: model model-tools $(MODEL_PASS_RUNS) $(MODEL_FAIL_RUNS)

model: $(MODEL_PASS_RUNS) $(MODEL_FAIL_RUNS)

model-tools:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

# MESSAGES

model-messages: model-tools
	$(call model_pass,messages,merge_messages,)

model-messages-kept-reads: model-tools
	$(call model_fail,messages_kept_reads,merge_messages,$(MODEL_KEPT_READS),the line buffer holds the line of its slot)

# PIPELINE

model-pipeline: model-tools
	$(call model_pass,pipeline,merge_pipeline,)

model-pipeline-reread: model-tools
	$(call model_pass,pipeline_reread,merge_pipeline,$(MODEL_REREAD))

model-pipeline-bypass-only: model-tools
	$(call model_fail,pipeline_bypass_only,merge_pipeline,$(MODEL_BYPASS_ONLY),M2 hit a slot that holds another line)

model-pipeline-flop-race: model-tools
	$(call model_fail,pipeline_flop_race,merge_pipeline,$(MODEL_FLOP_RACE),deadlock)
