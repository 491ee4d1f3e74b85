# ECO stages on the routed base: ECO 1 starts from the signed-off database, ECO 2 from ECO 1's.
# Included by the top Makefile after backend.mk; eco-sources there makes the patched copies.

ECO_LIBS := $(SLOW_LIBS)
ECO_KEPT := '.*\.sat_any' '.*\.grant_(increment|readout|sweep)'
eco_start_odb = $(if $(filter eco1,$(1)),$(DB_DIR)/final.odb,$(ECO_DIR)/eco1/final.odb)
eco_start_def = $(if $(filter eco1,$(1)),$(DB_DIR)/final.def,$(if $(filter eco2,$(1)),$(ECO_DIR)/eco1/final.def,\
  $(if $(filter spares,$(1)),$(ECO_DIR)/eco2/final.def,$(ECO_DIR)/spares/final.def)))
eco_start_netlist = $(if $(filter eco1,$(1)),$(DB_DIR)/final.v,$(if $(filter eco3,$(1)),$(ECO_DIR)/eco2/final.v,$(ECO_DIR)/eco1/final.v))
eco_old_synth = $(if $(filter eco1,$(1)),$(DB_DIR)/synth.v,$(if $(filter eco3,$(1)),$(ECO_DIR)/rev2/synth.v,$(ECO_DIR)/rev1/synth.v))
eco_rev = $(if $(filter eco1,$(1)),rev1,$(if $(filter eco3,$(1)),rev3,rev2))
eco_registers = $(if $(filter eco1,$(1)),8,$(if $(filter eco3,$(1)),6,4))

.PHONY: eco1 eco2 eco-synth
.PRECIOUS: $(ECO_DIR)/%/synth.sum $(ECO_DIR)/%/synth.v $(ECO_DIR)/%/edits.tcl $(ECO_DIR)/%/route.odb \
  $(ECO_DIR)/%/final.odb $(ECO_DIR)/%/final.def $(ECO_DIR)/%/final.v
eco1: $(ECO_DIR)/eco1/final.gds
eco2: $(ECO_DIR)/eco2/final.gds
eco-synth: $(ECO_DIR)/rev1/synth.v $(ECO_DIR)/rev2/synth.v

# synthesis of a patched copy, as the base: the script reads rtl/ and flow/ from the folder it runs in
$(ECO_DIR)/%/synth.sum: FORCE
	@$(MAKE) -s eco-sources > /dev/null
	@ln -sfn $(CURDIR)/flow $(ECO_DIR)/$*/flow
	@ln -sfn $(CURDIR)/constraints $(ECO_DIR)/$*/constraints
	$(call content_sum,$(sort $(wildcard $(ECO_DIR)/$*/rtl/*.sv)) $(CONSTRAINTS) $(SETTINGS) tools/synth.tcl,$(GATESYN) --version)

$(ECO_DIR)/%/synth.v: $(ECO_DIR)/%/synth.sum
	@mkdir -p $(ECO_DIR)/$*/synth
	cd $(ECO_DIR)/$* && SYNTH_DIR=synth SYNTH_NETLIST=synth.v.next LANES=$(LANES) \
	  $(GATESYN) $(CURDIR)/tools/synth.tcl > synth/synth.log 2>&1 || { tail -40 synth/synth.log; exit 1; }
	@grep "FLOW-040" $(ECO_DIR)/$*/synth/synth.log
	mv -f $@.next $@

# the same with the spare kinds alone (flow/spare_settings.tcl), for the spare plan and a metal-only change
$(ECO_DIR)/%_spare/synth.v: $(ECO_DIR)/%/synth.sum flow/spare_settings.tcl tools/synth_spares.tcl
	@mkdir -p $(ECO_DIR)/$*_spare/synth
	@ln -sfn $(CURDIR)/$(ECO_DIR)/$*/rtl $(ECO_DIR)/$*_spare/rtl
	@ln -sfn $(CURDIR)/flow $(ECO_DIR)/$*_spare/flow
	@ln -sfn $(CURDIR)/constraints $(ECO_DIR)/$*_spare/constraints
	cd $(ECO_DIR)/$*_spare && SYNTH_DIR=synth SYNTH_NETLIST=synth.v.next LANES=$(LANES) \
	  $(GATESYN) $(CURDIR)/tools/synth_spares.tcl > synth/synth.log 2>&1 || { tail -40 synth/synth.log; exit 1; }
	@grep "FLOW-040" $(ECO_DIR)/$*_spare/synth/synth.log
	mv -f $@.next $@

# edit list, the ECO stage, the final checks and the GDS of each ECO
.SECONDEXPANSION:
$(ECO_DIR)/%/edits.tcl: $$(call eco_old_synth,$$*) $(ECO_DIR)/$$(call eco_rev,$$*)/synth.v $$(call eco_start_netlist,$$*) scripts/eco_cones.py
	@mkdir -p $(@D)
	PYTHONHASHSEED=0 $(PYTHON_EXE) scripts/eco_cones.py $(addprefix --liberty ,$(ECO_LIBS)) --old $(call eco_old_synth,$*) \
	  --new $(ECO_DIR)/$(call eco_rev,$*)/synth.v --start $(call eco_start_netlist,$*) $(addprefix --kept ,$(ECO_KEPT)) \
	  --prefix $* --scan-master sg13g2_sdfrbpq_1 --flop-master sg13g2_dfrbpq_1 \
	  --expect-registers $(call eco_registers,$*) --output $@.next > $(@D)/edits.log 2>&1 || { tail -20 $(@D)/edits.log; exit 1; }
	@tail -3 $(@D)/edits.log
	mv -f $@.next $@

$(ECO_DIR)/%/route.odb: $(ECO_DIR)/%/edits.tcl $$(call eco_start_odb,$$*) flow/eco.tcl $(BACKEND_SETTINGS) $(CONSTRAINTS)
	@mkdir -p $(@D)/reports
	DB_DIR=$(@D) STAGE_REPORT_DIR=$(@D)/reports ECO=$* ECO_START=$(call eco_start_odb,$*) ECO_EDITS=$< \
	  $(PNR) -log $(@D)/eco.log flow/eco.tcl > /dev/null || { tail -40 $(@D)/eco.log; exit 1; }
	@cat $(@D)/reports/$*_summary.txt

# Release 1.4's spare-cell and ECO 3 layouts, rebuilt from its commit in a folder of their own and
# checked byte for byte against that release's listing. The two revisions take the core reset mend in
# metal alone on them, so that their base layers stay release 1.4's; the stages that made them (spare
# placement, ECO 3's cones and rectification) run at that commit and not in this tree's build.
RELEASE14_COMMIT := a618e316d7111cd167b0bf0b2e2f8f56c96aa2fd
RELEASE14_TREE := build/release_1.4
RELEASE14_ECO := $(RELEASE14_TREE)/build/eco
.PHONY: release-1.4-revisions
release-1.4-revisions: $(RELEASE14_TREE)/built
$(RELEASE14_TREE)/built:
	rm -rf $(RELEASE14_TREE) && mkdir -p $(RELEASE14_TREE)
	git archive $(RELEASE14_COMMIT) | tar -x -C $(RELEASE14_TREE)
	cd $(RELEASE14_TREE) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u DB_DIR -u REPORT_DIR -u VARIANT_SETTINGS \
	  -u UNIT_AREAS $(MAKE) gds eco1 eco2 spares eco3 > build.log 2>&1 || { tail -40 build.log; exit 1; }
	cd $(RELEASE14_TREE) && $(PYTHON_EXE) scripts/signoff_inputs.py --check runs/release_1.4.sha256
	touch $@

# The core reset mend in metal alone on each of the two (flow/mend_ack.tcl): the ack flop's clear pin
# taken off its tie onto the core reset, the two nets routed with every other wire held, and their
# routes put into the layout. ECO 3's synthesis on the spare kinds from this tree's patched RTL is the
# netlist that its sign-off configuration, its own checks and its equivalence chain read, so eco3
# makes it too.
.PHONY: spares eco3
spares: $(ECO_DIR)/spares/final.gds
eco3: $(ECO_DIR)/eco3/final.gds $(ECO_DIR)/rev3_spare/synth.v
define mend_stage
$(ECO_DIR)/$(1)/edited.def: $(RELEASE14_TREE)/built flow/mend_ack.tcl $(BACKEND_SETTINGS)
	@mkdir -p $$(@D)/reports
	DB_DIR=$$(@D) STAGE_REPORT_DIR=$$(@D)/reports ECO=$(1) ECO_START=$(RELEASE14_ECO)/$(1)/final.odb \
	  $$(PNR) -log $$(@D)/mend.log flow/mend_ack.tcl > /dev/null || { tail -40 $$(@D)/mend.log; exit 1; }
	@cat $$(@D)/reports/$(1)_summary.txt

$(ECO_DIR)/$(1)/rerouted.def: $(ECO_DIR)/$(1)/edited.def flow/eco_metal_route.tcl scripts/def_rects.py scripts/def_nets_near.py
	rm -f $$(@D)/released.txt
	$$(PYTHON_EXE) scripts/def_rects.py $$< --output $$(@D)/edited_rects.txt
	for round in 1 2 3 4; do \
	  DB_DIR=$$(@D) STAGE_REPORT_DIR=$$(@D)/reports ECO=$(1) \
	    $$(PNR) -log $$(@D)/route_$$$$round.log flow/eco_metal_route.tcl > /dev/null && break; \
	  cat $$(@D)/reports/$(1)_route_summary.txt; \
	  test $$$$round -lt 4 || { tail -20 $$(@D)/route_$$$$round.log; exit 1; }; \
	  $$(PYTHON_EXE) scripts/def_nets_near.py --def $$< --boxes $$(@D)/markers.txt --skip $$(@D)/touched.txt \
	    --output $$(@D)/near_$$$$round.txt && cat $$(@D)/near_$$$$round.txt >> $$(@D)/released.txt; \
	done
	@cat $$(@D)/reports/$(1)_route_summary.txt
	@test -f $$(@D)/released.txt && cat $$(@D)/released.txt | sort -u > $$(@D)/released_nets.txt || : > $$(@D)/released_nets.txt

$(ECO_DIR)/$(1)/spliced.def: $(ECO_DIR)/$(1)/edited.def $(ECO_DIR)/$(1)/rerouted.def scripts/def_splice.py
	cat $$(@D)/touched.txt $$(@D)/released_nets.txt > $$(@D)/spliced_nets.txt
	$$(PYTHON_EXE) scripts/def_splice.py --base $(ECO_DIR)/$(1)/edited.def --routed $(ECO_DIR)/$(1)/rerouted.def \
	  --nets $$(@D)/spliced_nets.txt --output $$@.next
	mv -f $$@.next $$@

$(ECO_DIR)/$(1)/route.odb: $(ECO_DIR)/$(1)/spliced.def flow/eco_metal_join.tcl
	DB_DIR=$$(@D) STAGE_REPORT_DIR=$$(@D)/reports ECO=$(1) \
	  $$(PNR) -log $$(@D)/join.log flow/eco_metal_join.tcl > /dev/null || { tail -40 $$(@D)/join.log; exit 1; }
	@cat $$(@D)/reports/$(1)_join_summary.txt
endef
$(eval $(call mend_stage,spares))
$(eval $(call mend_stage,eco3))

$(ECO_DIR)/%/final.odb: $(ECO_DIR)/%/route.odb flow/finish.tcl
	DB_DIR=$(@D) STAGE_REPORT_DIR=$(@D)/reports $(PNR) -log $(@D)/finish.log flow/finish.tcl > /dev/null \
	  || { tail -40 $(@D)/finish.log; exit 1; }
	@cat $(@D)/reports/final_summary.txt

$(ECO_DIR)/%/final.def $(ECO_DIR)/%/final.v: $(ECO_DIR)/%/final.odb
	@test -f $@

$(ECO_DIR)/%/final.gds: $(ECO_DIR)/%/final.def flow/merge_gds.py
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $< $(addprefix --lef ,$(LEFS)) \
	  $(addprefix --gds ,$(KIT_GDS)) --map $(PLATFORM)/sg13g2.map --top pdc_slice --empty-layer TopMetal2 \
	  -o $@.next > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	mv -f $@.next $@

# the ECO's new cells marked over the macros and the existing cells, drawn from the DEF
$(ECO_DIR)/%/eco.png: $(ECO_DIR)/%/final.def scripts/eco_picture.py
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --def $< --start $(call eco_start_def,$*) --output $@ > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }
