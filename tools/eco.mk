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

# The spare plan: ECO 1 and ECO 2 mapped onto the spare kinds, each new cell in the region of its
# neighbours in the layout that the ECO started from. ECO 3, laid onto ECO 2's layout, joined the
# plan in its one revision, when its copy found the east end short of inverters.
SPARE_PLAN := $(ECO_DIR)/plan/spare_plan.txt
.PHONY: spare-plan
spare-plan: $(SPARE_PLAN)
$(ECO_DIR)/plan/%.json: $$(call eco_old_synth,$$*) $(ECO_DIR)/$$(call eco_rev,$$*)_spare/synth.v $$(call eco_start_netlist,$$*) scripts/eco_cones.py
	@mkdir -p $(@D)
	PYTHONHASHSEED=0 $(PYTHON_EXE) scripts/eco_cones.py $(addprefix --liberty ,$(ECO_LIBS)) --old $(call eco_old_synth,$*) \
	  --new $(ECO_DIR)/$(call eco_rev,$*)_spare/synth.v --start $(call eco_start_netlist,$*) $(addprefix --kept ,$(ECO_KEPT)) \
	  --prefix $* --scan-master sg13g2_sdfrbpq_1 --flop-master sg13g2_dfrbpq_1 \
	  --expect-registers $(call eco_registers,$*) --output $(@D)/$*.tcl --json $@.next > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	mv -f $@.next $@

$(SPARE_PLAN): $(ECO_DIR)/plan/eco1.json $(ECO_DIR)/plan/eco2.json $(ECO_DIR)/plan/eco3.json scripts/spare_plan.py flow/spare_settings.tcl
	$(PYTHON_EXE) scripts/spare_plan.py $(addprefix --lef ,$(LEFS)) --eco eco1=$(ECO_DIR)/plan/eco1.json,$(DB_DIR)/final.def \
	  --eco eco2=$(ECO_DIR)/plan/eco2.json,$(ECO_DIR)/eco1/final.def --eco eco3=$(ECO_DIR)/plan/eco3.json,$(ECO_DIR)/eco2/final.def --settings flow/spare_settings.tcl --output $@.next > /dev/null || { tail -12 $@.next; exit 1; }
	mv -f $@.next $@

$(ECO_DIR)/%/route.odb: $(ECO_DIR)/%/edits.tcl $$(call eco_start_odb,$$*) flow/eco.tcl $(BACKEND_SETTINGS) $(CONSTRAINTS)
	@mkdir -p $(@D)/reports
	DB_DIR=$(@D) STAGE_REPORT_DIR=$(@D)/reports ECO=$* ECO_START=$(call eco_start_odb,$*) ECO_EDITS=$< \
	  $(PNR) -log $(@D)/eco.log flow/eco.tcl > /dev/null || { tail -40 $(@D)/eco.log; exit 1; }
	@cat $(@D)/reports/$*_summary.txt

# spare cells on ECO 2's routed database
.PHONY: spares
spares: $(ECO_DIR)/spares/final.gds
$(ECO_DIR)/spares/route.odb: $(ECO_DIR)/eco2/final.odb flow/spares.tcl flow/spare_settings.tcl $(BACKEND_SETTINGS) $(CONSTRAINTS)
	@mkdir -p $(@D)/reports
	DB_DIR=$(@D) STAGE_REPORT_DIR=$(@D)/reports SPARE_START=$< \
	  $(PNR) -log $(@D)/spares.log flow/spares.tcl > /dev/null || { tail -40 $(@D)/spares.log; exit 1; }
	@cat $(@D)/reports/spares_summary.txt

# ECO 3, in metal alone on the spare-cell revision: the cones of ECO 3's synthesis on the spare kinds,
# the spares taken and wired, the touched nets routed with every other wire held, and their routes
# put into the edited layout
.PHONY: eco3
eco3: $(ECO_DIR)/eco3/final.gds
$(ECO_DIR)/eco3/cones.json: $(ECO_DIR)/rev2/synth.v $(ECO_DIR)/rev3_spare/synth.v $(ECO_DIR)/spares/final.v scripts/eco_cones.py
	@mkdir -p $(@D)
	PYTHONHASHSEED=0 $(PYTHON_EXE) scripts/eco_cones.py $(addprefix --liberty ,$(ECO_LIBS)) --old $(ECO_DIR)/rev2/synth.v \
	  --new $(ECO_DIR)/rev3_spare/synth.v --start $(ECO_DIR)/spares/final.v $(addprefix --kept ,$(ECO_KEPT)) \
	  --prefix eco3 --scan-master sg13g2_sdfrbpq_1 --flop-master sg13g2_dfrbpq_1 \
	  --expect-registers 6 --output $(@D)/cones.tcl --json $@.next > $(@D)/cones.log 2>&1 || { tail -20 $(@D)/cones.log; exit 1; }
	@tail -1 $(@D)/cones.log
	mv -f $@.next $@

# the grants rectified at each arbiter's reserved term rather than copied whole
$(ECO_DIR)/eco3/edits.tcl: $(ECO_DIR)/eco3/cones.json $(ECO_DIR)/spares/final.v scripts/eco3_rectify.py scripts/eco_cones.py
	PYTHONHASHSEED=0 $(PYTHON_EXE) scripts/eco3_rectify.py $(addprefix --liberty ,$(ECO_LIBS)) --start $(ECO_DIR)/spares/final.v \
	  --edits $< --output $@.next > $(@D)/edits.log 2>&1 || { tail -20 $(@D)/edits.log; exit 1; }
	@cat $(@D)/edits.log
	mv -f $@.next $@

$(ECO_DIR)/eco3/edited.def: $(ECO_DIR)/eco3/edits.tcl $(ECO_DIR)/spares/final.odb flow/eco_metal.tcl $(BACKEND_SETTINGS) $(CONSTRAINTS)
	@mkdir -p $(@D)/reports
	DB_DIR=$(@D) STAGE_REPORT_DIR=$(@D)/reports ECO=eco3 ECO_START=$(ECO_DIR)/spares/final.odb ECO_EDITS=$< \
	  $(PNR) -log $(@D)/eco.log flow/eco_metal.tcl > /dev/null || { tail -40 $(@D)/eco.log; exit 1; }
	@grep -v " on spare_" $(@D)/reports/eco3_summary.txt

$(ECO_DIR)/eco3/rerouted.def: $(ECO_DIR)/eco3/edited.def flow/eco_metal_route.tcl scripts/def_rects.py scripts/def_nets_near.py
	rm -f $(@D)/released.txt
	$(PYTHON_EXE) scripts/def_rects.py $< --output $(@D)/edited_rects.txt
	for round in 1 2 3 4; do \
	  DB_DIR=$(@D) STAGE_REPORT_DIR=$(@D)/reports ECO=eco3 \
	    $(PNR) -log $(@D)/route_$$round.log flow/eco_metal_route.tcl > /dev/null && break; \
	  cat $(@D)/reports/eco3_route_summary.txt; \
	  test $$round -lt 4 || { tail -20 $(@D)/route_$$round.log; exit 1; }; \
	  $(PYTHON_EXE) scripts/def_nets_near.py --def $< --boxes $(@D)/markers.txt --skip $(@D)/touched.txt \
	    --output $(@D)/near_$$round.txt && cat $(@D)/near_$$round.txt >> $(@D)/released.txt; \
	done
	@cat $(@D)/reports/eco3_route_summary.txt
	@test -f $(@D)/released.txt && cat $(@D)/released.txt | sort -u > $(@D)/released_nets.txt || : > $(@D)/released_nets.txt

$(ECO_DIR)/eco3/spliced.def: $(ECO_DIR)/eco3/edited.def $(ECO_DIR)/eco3/rerouted.def scripts/def_splice.py
	cat $(@D)/touched.txt $(@D)/released_nets.txt > $(@D)/spliced_nets.txt
	$(PYTHON_EXE) scripts/def_splice.py --base $(ECO_DIR)/eco3/edited.def --routed $(ECO_DIR)/eco3/rerouted.def \
	  --nets $(@D)/spliced_nets.txt --output $@.next
	mv -f $@.next $@

$(ECO_DIR)/eco3/route.odb: $(ECO_DIR)/eco3/spliced.def flow/eco_metal_join.tcl
	DB_DIR=$(@D) STAGE_REPORT_DIR=$(@D)/reports ECO=eco3 \
	  $(PNR) -log $(@D)/join.log flow/eco_metal_join.tcl > /dev/null || { tail -40 $(@D)/join.log; exit 1; }
	@cat $(@D)/reports/eco3_join_summary.txt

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
