# power at the typical corner with the testbench's workload; included by the top Makefile after checks.mk

POPPY ?= poppy
PYTHON_EXE ?= python3
POWER_BUILD := $(FLOW_BUILD)/power
POWER_STAGES := place cts final
POWER_MODELS := $(CELL_MODELS) $(SRAM_MODELS)
POWER_INPUTS := $(CONSTRAINTS) $(SETTINGS) flow/backend_load.tcl flow/power.tcl flow/power_netlist.tcl \
  tools/workload_activity.sh scripts/saif_pins.py scripts/scan_shift_sim.py tb/pdc_slice_tb.sv tb/ref_model.sv
POWER_REPORT = timeout 3600 $(PNR)
POWER_SPEF ?=

ifeq ($(strip $(POWER_MODELS)),)
$(error tools/power.mk takes CELL_MODELS and SRAM_MODELS from tools/checks.mk, which must be included first)
endif

.PHONY: power-place power-cts power-final power-spef

power-place: $(POWER_BUILD)/place/summary.txt
power-cts: $(POWER_BUILD)/cts/summary.txt
power-final: $(POWER_BUILD)/final/summary.txt

# A stage's figure follows the content of its database, but never builds it: make the stage first.
$(POWER_STAGES:%=$(POWER_BUILD)/%.sum): $(POWER_BUILD)/%.sum: FORCE
	@test -f $(DB_DIR)/$*.odb || { echo "no $(DB_DIR)/$*.odb: make the $* stage first"; exit 1; }
	$(call content_sum,$(DB_DIR)/$*.odb $(POWER_INPUTS) $(POWER_MODELS),$(LAYPNR) -version && $(POPPY) --version)

$(POWER_STAGES:%=$(POWER_BUILD)/%/netlist.v): $(POWER_BUILD)/%/netlist.v: $(POWER_BUILD)/%.sum
	@mkdir -p $(@D)
	STAGE=$* POWER_NETLIST=$@.next $(POWER_REPORT) -log $(@D)/netlist.log flow/power_netlist.tcl > /dev/null \
	  || { tail -20 $(@D)/netlist.log; exit 1; }
	mv -f $@.next $@

# the workload on the stage's netlist, about two minutes
$(POWER_STAGES:%=$(POWER_BUILD)/%/workload.saif): $(POWER_BUILD)/%/workload.saif: $(POWER_BUILD)/%/netlist.v
	POPPY=$(POPPY) PYTHON_EXE=$(PYTHON_EXE) bash tools/workload_activity.sh $(@D) $< $(POWER_MODELS)

# $(1) stage, $(2) folder, $(3) SPEF or nothing
define power_report
	@mkdir -p $(2)
	rm -f $(2)/summary.txt
	STAGE=$(1) POWER_DIR=$(2) POWER_SAIF=$(POWER_BUILD)/$(1)/workload.saif POWER_SPEF=$(3) STAGE_REPORT_DIR=$(2) \
	  $(POWER_REPORT) -log $(2)/power.log flow/power.tcl > /dev/null || { tail -20 $(2)/power.log; exit 1; }
	$(PYTHON_EXE) scripts/power_breakdown.py --instances $(2)/instances.tsv --netlist $(POWER_BUILD)/$(1)/netlist.v \
	  --label "$(1), $(or $(VARIANT),base)" > $(2)/units.txt || { cat $(2)/units.txt; rm -f $(2)/summary.txt; exit 1; }
	@cat $(2)/summary.txt $(2)/units.txt
endef

$(POWER_STAGES:%=$(POWER_BUILD)/%/summary.txt): $(POWER_BUILD)/%/summary.txt: $(POWER_BUILD)/%/workload.saif
	$(call power_report,$*,$(@D),)

# the routed stage with a SPEF from elsewhere, such as sign-off's, beside the flow's own extraction
power-spef: $(POWER_BUILD)/final/workload.saif
	@test -n "$(POWER_SPEF)" || { echo "power-spef needs POWER_SPEF=FILE"; exit 1; }
	$(call power_report,final,$(POWER_BUILD)/spef,$(POWER_SPEF))
