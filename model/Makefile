RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300
BUILD ?= $(abspath ../build/model)

models := credit_link bank_pipeline

# each decision a model relies on, undone, must fail with the named property
decisions := credit_link-rise_before_drain bank_pipeline-sweep_reads_in_flight \
	bank_pipeline-merge_to_t3 bank_pipeline-merge_to_t5

credit_link-rise_before_drain: edit := s/RISE_AFTER_DRAIN: true/RISE_AFTER_DRAIN: false/
credit_link-rise_before_drain: expect := flit sent on credits from before a reset was accepted
bank_pipeline-sweep_reads_in_flight: edit := s/SWEEP_MERGES: true/SWEEP_MERGES: false/
bank_pipeline-sweep_reads_in_flight: expect := invariant "one entry per word" failed
bank_pipeline-merge_to_t3: edit := s/LAST_MERGE_STAGE: 4/LAST_MERGE_STAGE: 3/
bank_pipeline-merge_to_t3: expect := invariant "one entry per word" failed
bank_pipeline-merge_to_t5: edit := s/LAST_MERGE_STAGE: 4/LAST_MERGE_STAGE: 5/
bank_pipeline-merge_to_t5: expect := invariant "(every increment reaches its word|one decay per sweep visit)" failed

.PHONY: all $(models) $(decisions) clean
.SECONDARY:

all: $(models) $(decisions)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -pthread -o $@ $<

$(models): %: $(BUILD)/%.verifier
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$@.log || status=$$?; \
	echo "$@: exit $$status, $$(grep -h 'states,' $(BUILD)/$@.log | tr -d '\t')"; \
	test $$status -eq 0 && grep -q 'No error found' $(BUILD)/$@.log

.SECONDEXPANSION:
$(addprefix $(BUILD)/,$(addsuffix .m,$(decisions))): $(BUILD)/%.m: $$(firstword $$(subst -, ,$$*)).m | $(BUILD)
	sed -e '$(edit)' $< > $@
	! cmp -s $< $@

$(decisions): %: $(BUILD)/%.verifier
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$@.log || status=$$?; \
	echo "$@: exit $$status, $$(grep -h -A2 'error trace for' $(BUILD)/$@.log | tail -1 | tr -d '\t')"; \
	test $$status -eq 1 && grep -Eq '$(expect)' $(BUILD)/$@.log

clean:
	rm -rf $(BUILD)
