# =============================================================================
# Makefile : generate, compile and run the protocol models
# =============================================================================

BUILD   ?= $(abspath $(CURDIR)/../../build/model)
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 300

MODELS     := group_table accumulate_pipeline
RUMURFLAGS := --deadlock-detection off --colour off
CFLAGS     := -std=c11 -O2 -mcx16
LDLIBS     := -lpthread

.PHONY: all broken clean $(addprefix run-,$(MODELS))
.SECONDARY:

all: $(addprefix run-,$(MODELS))

$(BUILD) $(BUILD)/broken:
	mkdir -p $@

# verifiers
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# A time-out exits with 124 and fails the run like any error.
$(addprefix run-,$(MODELS)): run-%: $(BUILD)/%
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	@printf '%-20s %s\n' $* "$$(grep 'states,' $(BUILD)/$*.log | sed 's/^[[:space:]]*//')"

# broken variants, each must fail with its own message
# arguments: variant, model, constant, value, expected message
# A variant runs on one thread, so that its counterexample is the same on
# every run.
define variant
.PHONY: broken-$(1)
broken: broken-$(1)
broken-$(1): $(2).m | $(BUILD)/broken
	sed 's/^\(  $(3) *: *\)[a-z0-9]*;/\1$(4);/' $$< > $(BUILD)/broken/$(1).m
	grep -q '^  $(3) *: *$(4);' $(BUILD)/broken/$(1).m
	$(RUMUR) $(RUMURFLAGS) --threads 1 --output $(BUILD)/broken/$(1).c $(BUILD)/broken/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/broken/$(1) $(BUILD)/broken/$(1).c $(LDLIBS)
	! timeout $(LIMIT) $(BUILD)/broken/$(1) > $(BUILD)/broken/$(1).log 2>&1
	grep -q '$(5)' $(BUILD)/broken/$(1).log
	@printf '%-20s fails as expected: %s\n' $(1) '$(5)'
endef

LIVENESS := liveness property "every group completes" violated
STUCK    := flit retried against a stuck entry

$(eval $(call variant,retry_blocks,group_table,HOL_RETRY,true,$(LIVENESS)))
$(eval $(call variant,config_at_arrival,group_table,CONFIG_AT_ARRIVAL,true,decision differs from the arrival-order model))
$(eval $(call variant,late_after_flush,group_table,LIVE_AFTER_FLUSH,true,$(STUCK)))
$(eval $(call variant,late_duplicate,group_table,LIVE_AFTER_FAULT,true,$(STUCK)))
$(eval $(call variant,late_after_release,group_table,LIVE_AFTER_RELEASE,true,$(STUCK)))
$(eval $(call variant,untagged_forward,accumulate_pipeline,TAGGED_FORWARD,false,sum differs from the arrival-order model))
$(eval $(call variant,stage_d_only,accumulate_pipeline,FORWARD_DEPTH,1,bank read met a write of the same row))
$(eval $(call variant,no_history1,accumulate_pipeline,FORWARD_DEPTH,3,bank read met a write of the same row))
$(eval $(call variant,read_always,accumulate_pipeline,READ_SKIP,false,bank read met a write of the same row))

clean:
	rm -rf $(BUILD)
