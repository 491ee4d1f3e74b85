# the compositor at both values of LOW_POWER on the same inputs; included by the top Makefile after checks.mk

DIFF_DIR := build/checks_diff
DIFF_SIM = timeout 600 $(POPPY) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps --top compositor_diff_tb --seed 1 \
  --threads 2 --build-threads 2
DIFF_RUN := +seeds=8 +cycles=50000

.PHONY: check-palette-reuse check-palette-reuse-bad

# passes on DIFF PASS with every covered case seen at least once
check-palette-reuse:
	@mkdir -p $(DIFF_DIR)
	printf "%s\n" $(RTL) $(CLOCK_GATE_MODEL) $(SRAM_MODELS) scripts/compositor_diff_tb.sv > $(DIFF_DIR)/files.f
	$(DIFF_SIM) -f $(DIFF_DIR)/files.f $(DIFF_RUN) > $(DIFF_DIR)/run.log 2>&1 || { tail -20 $(DIFF_DIR)/run.log; exit 1; }
	grep -q "^DIFF PASS" $(DIFF_DIR)/run.log
	test $$(grep -c "^cover " $(DIFF_DIR)/run.log) -ge 40
	! grep -E "^cover .* 0$$" $(DIFF_DIR)/run.log
	grep "^DIFF" $(DIFF_DIR)/run.log

# the kept case sets the held-word flag on a ring write, and must fail
check-palette-reuse-bad:
	$(PYTHON_EXE) $(CASES)/palette_reuse/generate.py rtl $(DIFF_DIR)/bad
	cmp $(DIFF_DIR)/bad/compositor.sv $(CASES)/palette_reuse/compositor.sv
	printf "%s\n" $(filter-out rtl/compositor.sv,$(RTL)) $(CASES)/palette_reuse/compositor.sv $(CLOCK_GATE_MODEL) \
	  $(SRAM_MODELS) scripts/compositor_diff_tb.sv > $(DIFF_DIR)/bad/files.f
	! $(DIFF_SIM) -f $(DIFF_DIR)/bad/files.f $(DIFF_RUN) > $(DIFF_DIR)/bad/run.log 2>&1
	grep "^DIFF FAIL" $(DIFF_DIR)/bad/run.log
