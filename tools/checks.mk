# the project's own checks of what sign-off does not measure; included by the top Makefile after flow.mk

POPPY ?= poppy
PYTHON_EXE ?= python3
CHECK_DIR := build/checks$(grade_suffix)
CASES := tests/cases

SCAN_NETLIST ?= $(DB_DIR)/final.v
SCAN_CHAIN_REPORT ?= $(REPORT_DIR)/scan_chains.txt
X_NETLIST ?= $(DB_DIR)/synth.v
CLOCK_DEF ?= $(DB_DIR)/final.def
CLOCK_SPEF ?=
OUTLINE_DEF ?= $(DB_DIR)/floorplan.def
TM2_GDS ?= $(DB_DIR)/final.gds

STDCELL_SLOW_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIBS := $(foreach macro,$(BANK) $(PALETTE),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
CLOCK_GATE_MODEL := tb/cells/sg13g2_slgcp_1.sv
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/$(BANK).v $(KIT)/sg13g2_sram/verilog/$(PALETTE).v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIMULATE = timeout 1800 $(POPPY) sim -DFUNCTIONAL $(RTL_DEFINES) -nospecify --timescale 1ns/1ps --top x_after_reset --seed 1 --threads 4 --build-threads 4
OPENROAD_CHECK = timeout 3600 $(OPENROAD) -no_init -no_splash -exit
PYTHON_CHECK = timeout 3600 $(PYTHON_EXE)

.PHONY: own-checks check-scan check-scan-bad check-x check-x-bad check-clock check-clock-bad check-clock-mean-bad \
  check-outline check-outline-bad check-tm2 check-tm2-bad
.NOTPARALLEL: own-checks

own-checks: check-scan check-scan-bad check-x check-x-bad check-clock check-clock-bad \
  check-outline check-outline-bad check-tm2 check-tm2-bad check-ring-pair check-ring-pair-bad \
  check-sram-pins check-sram-pins-bad check-views-spef-bad

# scan shift through every chain of the stitched netlist, cells from Liberty
check-scan:
	$(PYTHON_CHECK) scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --report $(SCAN_CHAIN_REPORT) \
	  --liberty $(STDCELL_SLOW_LIB) $(addprefix --macro-liberty ,$(MACRO_SLOW_LIBS)) --model $(CLOCK_GATE_MODEL) \
	  --work $(CHECK_DIR)/scan

# chains 2, 5 and 8 of the kept case are broken, and the others must still pass
check-scan-bad:
	$(PYTHON_EXE) $(CASES)/scan_shift/generate.py $(CHECK_DIR)/scan_bad
	cmp $(CHECK_DIR)/scan_bad/pdc_slice.v $(CASES)/scan_shift/pdc_slice.v
	! $(PYTHON_CHECK) scripts/scan_shift_sim.py --netlist $(CASES)/scan_shift/pdc_slice.v --liberty $(STDCELL_SLOW_LIB) \
	  --model $(CLOCK_GATE_MODEL) --work $(CHECK_DIR)/scan_bad/work > $(CHECK_DIR)/scan_bad/check.log 2>&1
	grep -E "^chain [258]: .* FAIL$$" $(CHECK_DIR)/scan_bad/check.log | wc -l | grep -qx 3
	grep -E "^chain [0134567]: .* pass$$" $(CHECK_DIR)/scan_bad/check.log | wc -l | grep -qx 6

# no unknown control output after each reset, in the RTL and in the netlist with the kit's cell models
check-x:
	@mkdir -p $(CHECK_DIR)/x_rtl $(CHECK_DIR)/x_netlist
	printf "%s\n" $(RTL) $(CELL_MODELS) $(SRAM_MODELS) scripts/x_after_reset.sv > $(CHECK_DIR)/x_rtl/files.f
	$(SIMULATE) -f $(CHECK_DIR)/x_rtl/files.f > $(CHECK_DIR)/x_rtl/sim.log 2>&1 || { tail -20 $(CHECK_DIR)/x_rtl/sim.log; exit 1; }
	grep -A1 "control outputs checked" $(CHECK_DIR)/x_rtl/sim.log
	grep -q "^X CHECK PASS" $(CHECK_DIR)/x_rtl/sim.log
	printf "%s\n" $(X_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) scripts/x_after_reset.sv > $(CHECK_DIR)/x_netlist/files.f
	$(SIMULATE) -f $(CHECK_DIR)/x_netlist/files.f > $(CHECK_DIR)/x_netlist/sim.log 2>&1 || { tail -20 $(CHECK_DIR)/x_netlist/sim.log; exit 1; }
	grep -A1 "control outputs checked" $(CHECK_DIR)/x_netlist/sim.log
	grep -q "^X CHECK PASS" $(CHECK_DIR)/x_netlist/sim.log

# the kept case holds inc_active in a register with no reset
check-x-bad:
	$(PYTHON_EXE) $(CASES)/x_after_reset/generate.py $(CHECK_DIR)/x_bad
	cmp $(CHECK_DIR)/x_bad/pdc_slice.sv $(CASES)/x_after_reset/pdc_slice.sv
	printf "%s\n" $(CASES)/x_after_reset/pdc_slice.sv scripts/x_after_reset.sv > $(CHECK_DIR)/x_bad/files.f
	! $(SIMULATE) -f $(CHECK_DIR)/x_bad/files.f > $(CHECK_DIR)/x_bad/sim.log 2>&1
	grep -q "inc_active x" $(CHECK_DIR)/x_bad/sim.log
	! grep -q "X CHECK PASS" $(CHECK_DIR)/x_bad/sim.log

# the register ring through two slices in a chain, the bench as ring controller
RING_PAIR_SOURCES := $(SRAM_MODELS) $(CLOCK_GATE_MODEL) tb/ring_pair_tb.sv
RING_PAIR_SIM = timeout 600 $(POPPY) sim -DFUNCTIONAL $(RTL_DEFINES) -nospecify --timescale 1ns/1ps --top ring_pair_tb --seed 1 \
  --threads 4 --build-threads 4

.PHONY: check-ring-pair check-ring-pair-bad

check-ring-pair:
	@mkdir -p $(CHECK_DIR)/ring_pair
	printf "%s\n" $(RTL) $(RING_PAIR_SOURCES) > $(CHECK_DIR)/ring_pair/files.f
	$(RING_PAIR_SIM) -f $(CHECK_DIR)/ring_pair/files.f > $(CHECK_DIR)/ring_pair/sim.log 2>&1 || { tail -30 $(CHECK_DIR)/ring_pair/sim.log; exit 1; }
	grep -E "^(retried write|ring pair):" $(CHECK_DIR)/ring_pair/sim.log
	grep -q "^RING PAIR PASS" $(CHECK_DIR)/ring_pair/sim.log

# one kept ring node consumes replies of hop count 0, the other forwards requests without the decrement
check-ring-pair-bad:
	$(PYTHON_EXE) $(CASES)/ring_pair/generate.py rtl/ring_node.sv $(CHECK_DIR)/ring_pair_bad
	cmp $(CHECK_DIR)/ring_pair_bad/ring_node_reply.sv $(CASES)/ring_pair/ring_node_reply.sv
	cmp $(CHECK_DIR)/ring_pair_bad/ring_node_hop.sv $(CASES)/ring_pair/ring_node_hop.sv
	printf "%s\n" $(filter-out rtl/ring_node.sv,$(RTL)) $(CASES)/ring_pair/ring_node_reply.sv $(RING_PAIR_SOURCES) \
	  > $(CHECK_DIR)/ring_pair_bad/reply.f
	! $(RING_PAIR_SIM) -f $(CHECK_DIR)/ring_pair_bad/reply.f > $(CHECK_DIR)/ring_pair_bad/reply.log 2>&1
	grep -q "^RING PAIR FAIL" $(CHECK_DIR)/ring_pair_bad/reply.log
	grep -q "^FAIL .* reply of the first slice .* passes the second unchanged" $(CHECK_DIR)/ring_pair_bad/reply.log
	printf "%s\n" $(filter-out rtl/ring_node.sv,$(RTL)) $(CASES)/ring_pair/ring_node_hop.sv $(RING_PAIR_SOURCES) \
	  > $(CHECK_DIR)/ring_pair_bad/hop.f
	! $(RING_PAIR_SIM) -f $(CHECK_DIR)/ring_pair_bad/hop.f > $(CHECK_DIR)/ring_pair_bad/hop.log 2>&1
	grep -q "^RING PAIR FAIL" $(CHECK_DIR)/ring_pair_bad/hop.log
	grep -q "^FAIL .* first slice forwards .* with hop 0" $(CHECK_DIR)/ring_pair_bad/hop.log

# the SRAM pin rule at every macro: a checker bound into the bench's runs that use the SRAMs
SRAM_PIN_DIR := $(CHECK_DIR)/sram_pins
SRAM_PIN_RUNS := workload palette_ring compose reset_core reset_palette scan_mode
SRAM_PIN_SYNTH ?= $(DB_DIR)/synth.v
SRAM_PIN_FINAL ?= $(DB_DIR)/final.v
SRAM_PIN_SIM = timeout 900 $(POPPY) sim -DFUNCTIONAL $(RTL_DEFINES) -nospecify --timescale 1ns/1ps --top pdc_slice_tb --seed 1

# $(1) folder, $(2) design and cell models, $(3) bench folder. A run passes only with all twelve macros checked.
define sram_pin_runs
	@mkdir -p $(1)
	printf "%s\n" $(2) $(SRAM_MODELS) $(3)/ref_model.sv $(3)/pdc_slice_tb.sv scripts/sram_pin_check.sv > $(1)/files.f
	status=0; for run in $(SRAM_PIN_RUNS); do \
	  if $(SRAM_PIN_SIM) --threads 4 --build-threads 4 -f $(1)/files.f +test=$$run > $(1)/$$run.log 2>&1 \
	    && grep -c "^sram pins .* accesses$$" $(1)/$$run.log | grep -qx 12; then echo "$(1) $$run: pass"; \
	  else grep -m 6 -E "ERROR|error" $(1)/$$run.log; echo "$(1) $$run: FAIL"; status=1; fi; \
	done; exit $$status
endef

# Each netlist also runs reset_core from a random start, both side by side. The two-state simulation
# keeps to one thread and takes about four minutes.
define sram_pin_random_start
	status=0; pids=""; for folder in $(1); do \
	  $(SRAM_PIN_SIM) --threads 1 --build-threads 1 --two-state=random:1 --two-state-module pdc_slice \
	    -f $$folder/files.f +test=reset_core > $$folder/random_start.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	for folder in $(1); do \
	  if grep -c "^sram pins .* accesses$$" $$folder/random_start.log | grep -qx 12; then echo "$$folder random start: pass"; \
	  else grep -m 6 -E "ERROR|error" $$folder/random_start.log; echo "$$folder random start: FAIL"; status=1; fi; \
	done; exit $$status
endef

.PHONY: check-sram-pins check-sram-pins-bad check-sram-pins-eco

check-sram-pins:
	$(call sram_pin_runs,$(SRAM_PIN_DIR)/rtl,$(RTL) $(CLOCK_GATE_MODEL),tb)
	$(call sram_pin_runs,$(SRAM_PIN_DIR)/synth,$(SRAM_PIN_SYNTH) $(CELL_MODELS),tb)
	$(call sram_pin_runs,$(SRAM_PIN_DIR)/final,$(SRAM_PIN_FINAL) $(CELL_MODELS),tb)
	$(call sram_pin_random_start,$(SRAM_PIN_DIR)/synth $(SRAM_PIN_DIR)/final)

# $(1) the RTL file that the kept case replaces, $(2) the bench run
define sram_pin_bad_run
	printf "%s\n" $(filter-out rtl/$(1),$(RTL)) $(CASES)/sram_pins/$(1) $(CLOCK_GATE_MODEL) $(SRAM_MODELS) \
	  tb/ref_model.sv tb/pdc_slice_tb.sv scripts/sram_pin_check.sv > $(SRAM_PIN_DIR)/bad/$(basename $(1)).f
	! $(SRAM_PIN_SIM) --threads 4 --build-threads 4 -f $(SRAM_PIN_DIR)/bad/$(basename $(1)).f +test=$(2) \
	  > $(SRAM_PIN_DIR)/bad/$(basename $(1)).log 2>&1
endef

# The kept palettes and banks are enabled in idle cycles, which the bench passes, and in the third case the
# banks lose their scan_mode gate.
check-sram-pins-bad:
	$(PYTHON_EXE) $(CASES)/sram_pins/generate.py rtl $(SRAM_PIN_DIR)/bad
	cmp $(SRAM_PIN_DIR)/bad/palette_sram.sv $(CASES)/sram_pins/palette_sram.sv
	cmp $(SRAM_PIN_DIR)/bad/bank_sched.sv $(CASES)/sram_pins/bank_sched.sv
	cmp $(SRAM_PIN_DIR)/bad/bank_sram.sv $(CASES)/sram_pins/bank_sram.sv
	$(call sram_pin_bad_run,palette_sram.sv,compose)
	grep -q "u_palette.u_macro.u_pin_check: A_MEN 1 with A_REN 0 and A_WEN 0$$" $(SRAM_PIN_DIR)/bad/palette_sram.log
	grep -q "^BENCH PASS" $(SRAM_PIN_DIR)/bad/palette_sram.log
	$(call sram_pin_bad_run,bank_sched.sv,compose)
	grep -q "u_bank[01].u_macro.u_pin_check: A_MEN 1 with A_REN 0 and A_WEN 0$$" $(SRAM_PIN_DIR)/bad/bank_sched.log
	grep -q "^BENCH PASS" $(SRAM_PIN_DIR)/bad/bank_sched.log
	$(call sram_pin_bad_run,bank_sram.sv,scan_mode)
	grep -q "u_bank[01].u_macro.u_pin_check: A_MEN high with scan_mode high$$" $(SRAM_PIN_DIR)/bad/bank_sram.log

# the same on the ECO revision, with its patched bench where that has been made
SRAM_PIN_ECO_RTL_DIR ?= build/eco/rev2/rtl
SRAM_PIN_ECO_SYNTH ?= build/eco/rev2/synth.v
SRAM_PIN_ECO_FINAL ?= build/eco/eco2/final.v
SRAM_PIN_ECO_BENCH ?= $(if $(wildcard build/eco/rev2/tb/pdc_slice_tb.sv),build/eco/rev2/tb,tb)

check-sram-pins-eco:
	test -f $(SRAM_PIN_ECO_RTL_DIR)/pdc_slice.sv
	@echo "bench: $(SRAM_PIN_ECO_BENCH)"
	$(call sram_pin_runs,$(SRAM_PIN_DIR)/eco_rtl,$(sort $(wildcard $(SRAM_PIN_ECO_RTL_DIR)/*.sv)) $(CLOCK_GATE_MODEL),$(SRAM_PIN_ECO_BENCH))
	$(call sram_pin_runs,$(SRAM_PIN_DIR)/eco_synth,$(SRAM_PIN_ECO_SYNTH) $(CELL_MODELS),$(SRAM_PIN_ECO_BENCH))
	$(call sram_pin_runs,$(SRAM_PIN_DIR)/eco_final,$(SRAM_PIN_ECO_FINAL) $(CELL_MODELS),$(SRAM_PIN_ECO_BENCH))
	$(call sram_pin_random_start,$(SRAM_PIN_DIR)/eco_synth $(SRAM_PIN_DIR)/eco_final)

# insertion delay and skew at every mode and corner, from the database with the clock tree
check-clock:
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) $(OPENROAD_CHECK) scripts/clock_tree_check.tcl

# the kept cases: clk spread by twelve buffers, and clk behind a chain whose arrival midway between
# early and late is under 3.0 ns and whose late arrival is over it; a derivative's mean-arrival rule is
# left out of both
check-clock-bad:
	$(PYTHON_EXE) $(CASES)/clock_tree/generate.py $(CHECK_DIR)/clock_bad
	cmp $(CHECK_DIR)/clock_bad/design.def $(CASES)/clock_tree/design.def
	cmp $(CHECK_DIR)/clock_bad/design_late.def $(CASES)/clock_tree/design_late.def
	cmp $(CHECK_DIR)/clock_bad/clocks.sdc $(CASES)/clock_tree/clocks.sdc
	! CLOCK_DEF=$(CASES)/clock_tree/design.def CLOCK_SDC=$(CASES)/clock_tree/clocks.sdc CLOCK_MEAN_REFERENCE= \
	  $(OPENROAD_CHECK) scripts/clock_tree_check.tcl > $(CHECK_DIR)/clock_bad/check.log 2>&1
	grep -E "^(func|shift) +slow +clk .* FAIL$$" $(CHECK_DIR)/clock_bad/check.log | wc -l | grep -qx 2
	! CLOCK_DEF=$(CASES)/clock_tree/design_late.def CLOCK_SDC=$(CASES)/clock_tree/clocks.sdc CLOCK_MEAN_REFERENCE= \
	  $(OPENROAD_CHECK) scripts/clock_tree_check.tcl > $(CHECK_DIR)/clock_bad/check_late.log 2>&1
	grep -E "^(func|shift) +slow +clk .* FAIL$$" $(CHECK_DIR)/clock_bad/check_late.log | wc -l | grep -qx 2
	grep -E "^func +slow +clk " $(CHECK_DIR)/clock_bad/check_late.log | awk '$$14 == "FAIL" && $$8 > 3.0 && ($$8 + $$11) / 2 < 3.0 { found = 1 } END { exit !found }'

# the mean-arrival rule of a derivative that has one: a reference 0.3 ns away must fail it
check-clock-mean-bad:
	@mkdir -p $(CHECK_DIR)/clock_mean_bad
	reference=$$(sed -n 's/^set clock_mean_reference \([0-9.]*\)$$/\1/p' $(VARIANT_SETTINGS)); test -n "$$reference"; \
	! CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_MEAN_REFERENCE=$$(awk -v mean=$$reference "BEGIN { print mean - 0.3 }") \
	  $(OPENROAD_CHECK) scripts/clock_tree_check.tcl > $(CHECK_DIR)/clock_mean_bad/check.log 2>&1
	grep -E "^func +slow +clk .* FAIL$$" $(CHECK_DIR)/clock_mean_bad/check.log

# utilization and aspect of the outline
check-outline:
	OUTLINE_DEF=$(OUTLINE_DEF) $(OPENROAD_CHECK) scripts/outline_check.tcl

# the kept case is square and too full; a derivative of fixed width names the rules that it breaks
OUTLINE_BAD_FAILS ?= utilization aspect
check-outline-bad:
	$(PYTHON_EXE) $(CASES)/outline/generate.py $(CHECK_DIR)/outline_bad
	cmp $(CHECK_DIR)/outline_bad/design.def $(CASES)/outline/design.def
	! OUTLINE_DEF=$(CASES)/outline/design.def $(OPENROAD_CHECK) scripts/outline_check.tcl > $(CHECK_DIR)/outline_bad/check.log 2>&1
	for rule in $(OUTLINE_BAD_FAILS); do grep -q "^$$rule .* FAIL$$" $(CHECK_DIR)/outline_bad/check.log || exit 1; done

# nothing on TopMetal2, and its spacing rule TM2.bR
check-tm2:
	$(PYTHON_CHECK) scripts/tm2_check.py $(TM2_GDS)

# the kept case breaks TM2.bR once, and fails on the rule alone too
check-tm2-bad:
	$(PYTHON_EXE) $(CASES)/tm2/generate.py $(CHECK_DIR)/tm2_bad
	cmp $(CHECK_DIR)/tm2_bad/topmetal2.gds $(CASES)/tm2/topmetal2.gds
	! $(PYTHON_CHECK) scripts/tm2_check.py --allow-shapes $(CASES)/tm2/topmetal2.gds > $(CHECK_DIR)/tm2_bad/check.log 2>&1
	grep -q "^TM2.bR violations: 1$$" $(CHECK_DIR)/tm2_bad/check.log
	! $(PYTHON_CHECK) scripts/tm2_check.py $(CASES)/tm2/topmetal2.gds > $(CHECK_DIR)/tm2_bad/shapes.log 2>&1
	grep -q "^TopMetal2 shapes: 8$$" $(CHECK_DIR)/tm2_bad/shapes.log

# the same checks on an ECO revision: ECO 2 on ECO 1 by default, or ECO_DB_DIR=build/eco/eco1 for ECO 1 on the base
ECO_DB_DIR ?= build/eco/eco2
ECO_NAME = $(notdir $(ECO_DB_DIR))
ECO_REV = $(if $(filter eco1,$(ECO_NAME)),rev1,rev2)
ECO_RTL_DIR ?= build/eco/$(ECO_REV)/rtl
ECO_SYNTH ?= build/eco/$(ECO_REV)/synth.v
ECO_START_DIR ?= $(if $(filter eco1,$(ECO_NAME)),$(DB_DIR),build/eco/eco1)
ECO_CLOCK_SPEF ?= $(if $(filter eco2,$(ECO_NAME)),build/checks_eco/spef,$(ECO_CHECK_DIR)/spef)/@CORNER@.spef
ECO_CHECK_DIR = build/checks_eco/$(ECO_NAME)
ECO_CASE_DIR := build/checks_eco/cases
ECO_RTL = $(sort $(wildcard $(ECO_RTL_DIR)/*.sv))
MAX_CHAIN_IMBALANCE := 8

.PHONY: own-checks-eco check-scan-eco check-scan-eco-bad check-x-eco check-clock-eco check-tm2-eco \
  check-frozen-eco check-frozen-eco-bad
.NOTPARALLEL: own-checks-eco

own-checks-eco: check-scan-eco check-scan-eco-bad check-x-eco check-clock-eco check-tm2-eco \
  check-frozen-eco check-frozen-eco-bad check-sram-pins-eco eco-base-sweep

# The ECO inserts its flops into the chains after stitching, so there is no chain report to compare.
# The core chains must stay balanced.
check-scan-eco:
	@mkdir -p $(ECO_CHECK_DIR)
	set -o pipefail; $(PYTHON_CHECK) scripts/scan_shift_sim.py --netlist $(ECO_DB_DIR)/final.v \
	  --max-imbalance $(MAX_CHAIN_IMBALANCE) --liberty $(STDCELL_SLOW_LIB) $(addprefix --macro-liberty ,$(MACRO_SLOW_LIBS)) \
	  --model $(CLOCK_GATE_MODEL) --work $(ECO_CHECK_DIR)/scan | tee $(ECO_CHECK_DIR)/scan.log

# every chain of the kept cases shifts, chain 6 is 9 flops longer than the others in one and 8 in the other
check-scan-eco-bad:
	$(PYTHON_EXE) $(CASES)/scan_balance/generate.py $(ECO_CASE_DIR)/scan_balance
	cmp $(ECO_CASE_DIR)/scan_balance/unbalanced.v $(CASES)/scan_balance/unbalanced.v
	cmp $(ECO_CASE_DIR)/scan_balance/limit.v $(CASES)/scan_balance/limit.v
	! $(PYTHON_CHECK) scripts/scan_shift_sim.py --netlist $(CASES)/scan_balance/unbalanced.v \
	  --max-imbalance $(MAX_CHAIN_IMBALANCE) --liberty $(STDCELL_SLOW_LIB) --model $(CLOCK_GATE_MODEL) \
	  --work $(ECO_CASE_DIR)/scan_balance/unbalanced > $(ECO_CASE_DIR)/scan_balance/unbalanced.log 2>&1
	grep -q "^core chains: 4 to 13 flops, imbalance 9, at most 8 FAIL$$" $(ECO_CASE_DIR)/scan_balance/unbalanced.log
	grep -E "^chain [0-8]: .* pass$$" $(ECO_CASE_DIR)/scan_balance/unbalanced.log | wc -l | grep -qx 9
	$(PYTHON_CHECK) scripts/scan_shift_sim.py --netlist $(CASES)/scan_balance/limit.v \
	  --max-imbalance $(MAX_CHAIN_IMBALANCE) --liberty $(STDCELL_SLOW_LIB) --model $(CLOCK_GATE_MODEL) \
	  --work $(ECO_CASE_DIR)/scan_balance/limit > $(ECO_CASE_DIR)/scan_balance/limit.log 2>&1
	grep -q "^core chains: 4 to 12 flops, imbalance 8, at most 8 pass$$" $(ECO_CASE_DIR)/scan_balance/limit.log

# no unknown control output after each reset, in the patched RTL and in its synthesized netlist
check-x-eco:
	@mkdir -p $(ECO_CHECK_DIR)/x_rtl $(ECO_CHECK_DIR)/x_netlist
	test -f $(ECO_RTL_DIR)/pdc_slice.sv
	printf "%s\n" $(ECO_RTL) $(CELL_MODELS) $(SRAM_MODELS) scripts/x_after_reset.sv > $(ECO_CHECK_DIR)/x_rtl/files.f
	$(SIMULATE) -f $(ECO_CHECK_DIR)/x_rtl/files.f > $(ECO_CHECK_DIR)/x_rtl/sim.log 2>&1 || { tail -20 $(ECO_CHECK_DIR)/x_rtl/sim.log; exit 1; }
	grep -A1 "control outputs checked" $(ECO_CHECK_DIR)/x_rtl/sim.log
	grep -q "^X CHECK PASS" $(ECO_CHECK_DIR)/x_rtl/sim.log
	printf "%s\n" $(ECO_SYNTH) $(CELL_MODELS) $(SRAM_MODELS) scripts/x_after_reset.sv > $(ECO_CHECK_DIR)/x_netlist/files.f
	$(SIMULATE) -f $(ECO_CHECK_DIR)/x_netlist/files.f > $(ECO_CHECK_DIR)/x_netlist/sim.log 2>&1 || { tail -20 $(ECO_CHECK_DIR)/x_netlist/sim.log; exit 1; }
	grep -A1 "control outputs checked" $(ECO_CHECK_DIR)/x_netlist/sim.log
	grep -q "^X CHECK PASS" $(ECO_CHECK_DIR)/x_netlist/sim.log

# Insertion delay and skew with the parasitics of the revision's own sign-off run, which signoff-spef-eco
# copies for ECO 2; ECO 1's are expected in its check folder. Never judge with ECO_CLOCK_SPEF empty:
# the estimate from placement reads 0.45 ns later and 0.34 ns wider than sign-off's on the base, and fails.
check-clock-eco:
	@mkdir -p $(ECO_CHECK_DIR)
	set -o pipefail; CLOCK_DEF=$(ECO_DB_DIR)/final.def CLOCK_SPEF=$(ECO_CLOCK_SPEF) \
	  $(OPENROAD_CHECK) scripts/clock_tree_check.tcl | tee $(ECO_CHECK_DIR)/clock.log

check-tm2-eco:
	@mkdir -p $(ECO_CHECK_DIR)
	set -o pipefail; $(PYTHON_CHECK) scripts/tm2_check.py $(ECO_DB_DIR)/final.gds | tee $(ECO_CHECK_DIR)/tm2.log

# macros and power grid against the ECO's start
check-frozen-eco:
	@mkdir -p $(ECO_CHECK_DIR)
	set -o pipefail; $(PYTHON_CHECK) scripts/frozen_extra.py --start $(ECO_START_DIR)/final.def \
	  --final $(ECO_DB_DIR)/final.def | tee $(ECO_CHECK_DIR)/frozen.log

# the kept final moves a bank by one site and a VSS strap by 2 um, and the start passes against itself
check-frozen-eco-bad:
	$(PYTHON_EXE) $(CASES)/frozen_extra/generate.py $(ECO_CASE_DIR)/frozen_extra
	cmp $(ECO_CASE_DIR)/frozen_extra/start.def $(CASES)/frozen_extra/start.def
	cmp $(ECO_CASE_DIR)/frozen_extra/final.def $(CASES)/frozen_extra/final.def
	! $(PYTHON_CHECK) scripts/frozen_extra.py --start $(CASES)/frozen_extra/start.def \
	  --final $(CASES)/frozen_extra/final.def > $(ECO_CASE_DIR)/frozen_extra/check.log 2>&1
	grep -q "^u_store.u_chan.\[1.\].u_bank0.u_macro .* FAIL x$$" $(ECO_CASE_DIR)/frozen_extra/check.log
	grep -q "^macros: 1 of 3 differ$$" $(ECO_CASE_DIR)/frozen_extra/check.log
	grep -qE "^VSS +Metal5 +2 +2 +1 +1$$" $(ECO_CASE_DIR)/frozen_extra/check.log
	grep -q "^grid: 2 shapes differ of 18 in the start$$" $(ECO_CASE_DIR)/frozen_extra/check.log
	grep -q "^frozen extra check FAIL$$" $(ECO_CASE_DIR)/frozen_extra/check.log
	$(PYTHON_CHECK) scripts/frozen_extra.py --start $(CASES)/frozen_extra/start.def \
	  --final $(CASES)/frozen_extra/start.def > $(ECO_CASE_DIR)/frozen_extra/same.log 2>&1

# The ECO revision's sweep under continuous increments on the base RTL, whose increments take every
# slot: the words that the base sweeps before the bench's cycle limit. A figure only, with no goal.
ECO_BASE_SWEEP_DIR := $(CHECK_DIR)/eco_base_sweep

.PHONY: eco-base-sweep

eco-base-sweep: eco-sources
	@mkdir -p $(ECO_BASE_SWEEP_DIR)
	printf "%s\n" $(RTL) $(CLOCK_GATE_MODEL) $(SRAM_MODELS) $(ECO_DIR)/rev2/tb/ref_model.sv \
	  $(ECO_DIR)/rev2/tb/pdc_slice_tb.sv > $(ECO_BASE_SWEEP_DIR)/files.f
	timeout 900 $(POPPY) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps --top pdc_slice_tb --seed 1 --threads 4 \
	  --build-threads 4 -f $(ECO_BASE_SWEEP_DIR)/files.f +test=sweep +base_sweep > $(ECO_DIR)/base_sweep.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/base_sweep.log; exit 1; }
	grep -E "^(FIGURE base_sweep|sweep: )" $(ECO_DIR)/base_sweep.log
	grep -q "^FIGURE base_sweep_words_at_limit [0-9]" $(ECO_DIR)/base_sweep.log
	grep -q "^BENCH PASS" $(ECO_DIR)/base_sweep.log

# The spare-cell and ECO 3 revisions, by the ECO revision's checks on their own databases, each with
# the parasitics of its own sign-off run for the clock check; the SRAM pin runs of ECO 3 take its
# patched RTL, its synthesis on the spare kinds, its routed netlist and its bench.
SPARES_SIGNOFF_SPEF ?= build/signoff/pdc_slice_spares/parasitics
ECO3_SIGNOFF_SPEF ?= build/signoff/pdc_slice_eco3/parasitics
.PHONY: own-checks-spares own-checks-eco3
define revision_spef
	mkdir -p build/checks_eco/$(1)/spef
	cp $(2)/slow_1p08V_125C.spef build/checks_eco/$(1)/spef/slow.spef
	cp $(2)/typ_1p20V_25C.spef build/checks_eco/$(1)/spef/typ.spef
	cp $(2)/fast_1p32V_m40C.spef build/checks_eco/$(1)/spef/fast.spef
endef
own-checks-spares:
	$(call revision_spef,spares,$(SPARES_SIGNOFF_SPEF))
	$(MAKE) check-scan-eco check-x-eco check-clock-eco check-tm2-eco check-frozen-eco ECO_DB_DIR=build/eco/spares \
	  ECO_START_DIR=build/release_1.4/build/eco/spares ECO_RTL_DIR=build/eco/rev2/rtl ECO_SYNTH=build/eco/rev2/synth.v
	$(MAKE) check-sram-pins-eco SRAM_PIN_DIR=build/checks_eco/spares/sram_pins SRAM_PIN_ECO_FINAL=build/eco/spares/final.v

own-checks-eco3: build/eco/rev3_spare/synth.v
	$(call revision_spef,eco3,$(ECO3_SIGNOFF_SPEF))
	$(MAKE) check-scan-eco check-x-eco check-clock-eco check-tm2-eco check-frozen-eco ECO_DB_DIR=build/eco/eco3 \
	  ECO_START_DIR=build/eco/spares ECO_RTL_DIR=build/eco/rev3/rtl ECO_SYNTH=build/eco/rev3_spare/synth.v
	$(MAKE) check-sram-pins-eco SRAM_PIN_DIR=build/checks_eco/eco3/sram_pins SRAM_PIN_ECO_RTL_DIR=build/eco/rev3/rtl \
	  SRAM_PIN_ECO_SYNTH=build/eco/rev3_spare/synth.v SRAM_PIN_ECO_FINAL=build/eco/eco3/final.v \
	  SRAM_PIN_ECO_BENCH=build/eco/rev3/tb
