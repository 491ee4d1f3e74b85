GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
LANES ?= 8

# A derivative of the base revision runs the same stages from its own settings, and its own
# constraints where they differ, in folders of its own: the speed grade GRADE=100mhz (settings
# flow/grade_100mhz.tcl, constraints/100mhz/) or VARIANT=compact (flow/compact.tcl, the base's
# constraints). Without either the base revision is built.
GRADE ?=
VARIANT ?= $(GRADE)
grade_suffix := $(if $(VARIANT),_$(VARIANT))
FLOW_BUILD := build/flow$(grade_suffix)
DB_DIR := build/pdc_slice$(grade_suffix)
# the ECO stages alone write under build/eco/
ifneq ($(filter build/eco/%,$(DB_DIR)),)
$(error the base flow's stages never write under build/eco/, and DB_DIR is $(DB_DIR))
endif
REPORT_DIR := $(FLOW_BUILD)/reports
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BANK := RM_IHPSG13_1P_2048x64_c2_bm_bist
PALETTE := RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/$(BANK)_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(PALETTE)_slow_1p08V_125C.lib

RTL := $(sort $(wildcard rtl/*.sv))
ifeq ($(VARIANT),)
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SETTINGS := flow/settings.tcl flow/load.tcl flow/grade_100mhz_pins.tcl
VARIANT_SETTINGS :=
else
VARIANT_SETTINGS := $(firstword $(wildcard flow/grade_$(VARIANT).tcl flow/$(VARIANT).tcl))
ifeq ($(VARIANT_SETTINGS),)
$(error no settings file for the derivative $(VARIANT))
endif
ifneq ($(wildcard constraints/$(VARIANT)/*.sdc),)
CONSTRAINTS := $(sort $(wildcard constraints/$(VARIANT)/*.sdc)) constraints/pdc_slice_shift.sdc constraints/pdc_slice_crossings.sdc
else
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
endif
# a derivative's settings may source another's, whose files count too
VARIANT_PARENTS := $(shell sed -n 's|^source \(flow/[a-z0-9_]*\.tcl\)$$|\1|p' $(VARIANT_SETTINGS))
SETTINGS := flow/settings.tcl flow/load.tcl $(VARIANT_SETTINGS) $(wildcard $(basename $(VARIANT_SETTINGS))_*.tcl) \
  $(foreach parent,$(VARIANT_PARENTS),$(parent) $(wildcard $(basename $(parent))_*.tcl)) flow/kit_rc.tcl
endif
# the RTL's LOW_POWER parameter, as the derivative's settings give it
LOW_POWER := $(if $(VARIANT_SETTINGS),$(shell sed -n 's/^set low_power \([01]\)$$/\1/p' $(VARIANT_SETTINGS)),)
LOW_POWER := $(if $(LOW_POWER),$(LOW_POWER),0)
# RTL simulations take it by the define, since the testbenches set no parameter
RTL_DEFINES := $(if $(filter 1,$(LOW_POWER)),-DPDC_LOW_POWER=1)
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl flow/report_timing.tcl

UNIT_AREAS := $(FLOW_BUILD)/synth/units.txt
comma := ,
space := $(subst ,, )
export PDK_ROOT FLOW_HOME DB_DIR REPORT_DIR UNIT_AREAS VARIANT_SETTINGS
PNR := $(LAYPNR) -no_init -no_splash -threads 4 -exit

# A stage reruns when the content of its inputs changes: each .sum file is rewritten only when
# the hashes of the files and the tool version differ from the last run.
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1) && $(2); } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

.PHONY: synth synth-lanes4 floorplan place equivalence placed-picture check-floorplan check-kept-nets \
  check-floorplan-case flow-ci FORCE
FORCE:

synth: $(DB_DIR)/synth.v
floorplan: $(DB_DIR)/floorplan.odb
place: $(DB_DIR)/place.odb
equivalence: $(FLOW_BUILD)/eqcheck/passed
placed-picture: $(FLOW_BUILD)/placed.png
flow-ci: place check-floorplan check-kept-nets check-floorplan-case equivalence

# synthesis
$(FLOW_BUILD)/synth.sum: FORCE
	$(call content_sum,$(RTL) $(CONSTRAINTS) $(SETTINGS) tools/synth.tcl,$(GATESYN) --version && echo LANES=$(LANES))

$(DB_DIR)/synth.v: $(FLOW_BUILD)/synth.sum
	@mkdir -p $(@D) $(FLOW_BUILD)/synth
	SYNTH_DIR=$(FLOW_BUILD)/synth SYNTH_NETLIST=$@.next LANES=$(LANES) \
	  $(GATESYN) tools/synth.tcl > $(FLOW_BUILD)/synth/synth.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/synth/synth.log; exit 1; }
	@grep "FLOW-040" $(FLOW_BUILD)/synth/synth.log
	SYNTH_DIR=$(FLOW_BUILD)/synth UNITS=1 LANES=$(LANES) \
	  $(GATESYN) tools/synth.tcl > $(FLOW_BUILD)/synth/units.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/synth/units.log; exit 1; }
	mv -f $@.next $@

# cell count at four lanes, for the choice of LANES
synth-lanes4: $(FLOW_BUILD)/lanes4/synth.v
$(FLOW_BUILD)/lanes4.sum: FORCE
	$(call content_sum,$(RTL) $(CONSTRAINTS) $(SETTINGS) tools/synth.tcl,$(GATESYN) --version)

$(FLOW_BUILD)/lanes4/synth.v: $(FLOW_BUILD)/lanes4.sum
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) SYNTH_NETLIST=$@.next LANES=4 \
	  $(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep "FLOW-040" $(@D)/synth.log
	mv -f $@.next $@

# floorplan: outline, macros, pins, scan flops, power grid
$(FLOW_BUILD)/floorplan.sum: $(DB_DIR)/synth.v FORCE
	$(call content_sum,$(DB_DIR)/synth.v $(UNIT_AREAS) $(CONSTRAINTS) $(SETTINGS) $(FLOORPLAN_SCRIPTS),$(LAYPNR) -version)

$(DB_DIR)/floorplan.odb: $(FLOW_BUILD)/floorplan.sum
	$(PNR) -log $(FLOW_BUILD)/floorplan.log flow/floorplan.tcl > /dev/null \
	  || { tail -40 $(FLOW_BUILD)/floorplan.log; exit 1; }

# global placement, scan stitching, repair, legal placement and timing at the slow corner
$(FLOW_BUILD)/place.sum: $(DB_DIR)/floorplan.odb FORCE
	$(call content_sum,$(DB_DIR)/floorplan.odb $(CONSTRAINTS) $(SETTINGS) $(PLACE_SCRIPTS),$(LAYPNR) -version)

$(DB_DIR)/place.odb: $(FLOW_BUILD)/place.sum
	$(PNR) -log $(FLOW_BUILD)/place.log flow/place.tcl > /dev/null \
	  || { tail -40 $(FLOW_BUILD)/place.log; exit 1; }
	@cat $(REPORT_DIR)/place_summary.txt

$(DB_DIR)/placed.def $(DB_DIR)/placed.v: $(DB_DIR)/place.odb

# floorplan and scan targets, and kept nets; the start area is the synthesized netlist's, macros included
START_AREA = $$(awk '$$1 == "area" {print $$2}' $(FLOW_BUILD)/synth/results.txt)
check-floorplan: $(DB_DIR)/placed.def
	CHECK_DEF=$(DB_DIR)/placed.def START_AREA=$(START_AREA) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# the check must fail on the kept case, a macro turned by 90 degrees
FLOORPLAN_CASE := tests/cases/floorplan_r90
check-floorplan-case:
	python3 $(FLOORPLAN_CASE)/generate.py $(FLOW_BUILD)/floorplan_r90
	cmp $(FLOW_BUILD)/floorplan_r90/design.def $(FLOORPLAN_CASE)/design.def
	! CHECK_DEF=$(FLOORPLAN_CASE)/design.def START_AREA=$$(cat $(FLOORPLAN_CASE)/start_area) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/floorplan_r90/check.log 2>&1
	grep "orientation R90" $(FLOW_BUILD)/floorplan_r90/check.log

check-kept-nets: $(DB_DIR)/synth.v $(DB_DIR)/placed.v
	python3 scripts/check_kept_nets.py --lanes $(LANES) $(addprefix --liberty ,$(SLOW_LIBS)) \
	  $(DB_DIR)/synth.v $(DB_DIR)/placed.v

# Equivalence with the RTL, in the real folder, inputs one level below: the placed netlist in CI, and
# the routed netlist (equivalence-final) among the own checks, which proves in full the compare points
# that sign-off's RTL check leaves to random cycles.
# $(1) name of the folder under FLOW_BUILD, $(2) the netlist
define eqcheck_rule
$(FLOW_BUILD)/$(1).sum: $(2) FORCE
	$$(call content_sum,$(2) $(RTL) tools/eqcheck_placed.yaml,$(EQCHECK) --version && $(GATESYN) --version && echo LOW_POWER=$(LOW_POWER))

$(FLOW_BUILD)/$(1)/passed: $(FLOW_BUILD)/$(1).sum
	rm -rf $(realpath build)/$(notdir $(FLOW_BUILD))/$(1) && mkdir -p $(realpath build)/$(notdir $(FLOW_BUILD))/$(1)/in
	$(GATESYN) ref --top pdc_slice -G LANES=$(LANES) -G LOW_POWER=$(LOW_POWER) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(FLOW_BUILD)/$(1)/findings.txt -o $(FLOW_BUILD)/$(1)/in/ref.v $(RTL) > $(FLOW_BUILD)/$(1)/ref.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/ref.log; exit 1; }
	python3 tools/strip_ports.py scan_out < $(2) > $(FLOW_BUILD)/$(1)/in/placed.v
	cp -r $(FLOW_BUILD)/synth/stages $(FLOW_BUILD)/$(1)/in/stages
	sed 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' tools/eqcheck_placed.yaml > $(FLOW_BUILD)/$(1)/job.yaml
	cd $(realpath build)/$(notdir $(FLOW_BUILD))/$(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	@tail -3 $(FLOW_BUILD)/$(1)/eqcheck.log
	grep -q "Verdict: EQUIVALENT" $(FLOW_BUILD)/$(1)/eqcheck.log
	touch $$@
endef
$(eval $(call eqcheck_rule,eqcheck,$(DB_DIR)/placed.v))
$(eval $(call eqcheck_rule,eqcheck_final,$(DB_DIR)/final.v))

.PHONY: equivalence-final
equivalence-final: $(FLOW_BUILD)/eqcheck_final/passed

# layout picture, drawn by OpenROAD from the DEF
$(FLOW_BUILD)/placed.png: $(DB_DIR)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ DEF=$(DB_DIR)/placed.def $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	  > $(FLOW_BUILD)/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }
