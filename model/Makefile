BUILD ?= ../build/model
THREADS ?= 4
CFLAGS = -O2 -mcx16 -pthread

.PHONY: model faults credit_link pipeline \
        credit_link_r7 credit_link_early_grant pipeline_r3 pipeline_r4 pipeline_r5 pipeline_delete

model: credit_link pipeline

faults: credit_link_r7 credit_link_early_grant pipeline_r3 pipeline_r4 pipeline_r5 pipeline_delete

$(BUILD):
	mkdir -p $(BUILD)

# BUILD AND RUN ONE VERIFIER
define run
	rumur --quiet --threads $(THREADS) -o $(BUILD)/$(1).c $(BUILD)/$(1).m
	cc $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c
	$(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || true
endef

define expect_pass
	@if grep -q "No error found" $(BUILD)/$(1).log; then \
	  echo "PASS $(1): $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$(1).log)"; \
	else \
	  echo "FAIL $(1): $$(grep -A2 'error trace for' $(BUILD)/$(1).log | tail -1)"; exit 1; \
	fi
endef

define expect_counterexample
	@if grep -q "error trace for" $(BUILD)/$(1).log; then \
	  echo "COUNTEREXAMPLE $(1):$$(grep -A2 'error trace for' $(BUILD)/$(1).log | tail -1) (trace in $(BUILD)/$(1).log)"; \
	else \
	  echo "MISSED $(1): no counterexample"; exit 1; \
	fi
endef

# FIXED DESIGN
credit_link pipeline: %: %.m | $(BUILD)
	cp $< $(BUILD)/$@.m
	$(call run,$@)
	$(call expect_pass,$@)

# FAULT SWITCHES
credit_link_r7: credit_link.m | $(BUILD)
	sed 's/^  BOTH_ENDS_RESET : true;/  BOTH_ENDS_RESET : false;/' $< > $(BUILD)/$@.m
	$(call run,$@)
	$(call expect_counterexample,$@)

credit_link_early_grant: credit_link.m | $(BUILD)
	sed 's/^  GRANT_DELAY     : 8;/  GRANT_DELAY     : 2;/' $< > $(BUILD)/$@.m
	$(call run,$@)
	$(call expect_counterexample,$@)

pipeline_r3: SWITCH = RESERVE_NOTIFY
pipeline_r4: SWITCH = RESERVE_ID
pipeline_r5: SWITCH = ALLOC_TAGS
pipeline_delete: SWITCH = DELETE_CLAIMS

pipeline_r3 pipeline_r4 pipeline_r5 pipeline_delete: pipeline.m | $(BUILD)
	sed 's/^\(  $(SWITCH) *\): true;/\1: false;/' $< > $(BUILD)/$@.m
	grep -q "^  $(SWITCH) *: false;" $(BUILD)/$@.m
	$(call run,$@)
	$(call expect_counterexample,$@)
