# clock tree, routing and GDS of pdc_slice; included by the top Makefile after flow.mk

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
BACKEND_BUILD := build/backend$(grade_suffix)
STAGE_REPORT_DIR := $(BACKEND_BUILD)/reports
export STAGE_REPORT_DIR

BACKEND_SETTINGS := $(SETTINGS) flow/backend_load.tcl flow/stage_report.tcl
macro_lef = $(firstword $(wildcard $(PLATFORM)/lef/$(1).lef $(KIT)/sg13g2_sram/lef/$(1).lef))
LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(call macro_lef,$(BANK)) $(call macro_lef,$(PALETTE))
KIT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(BANK).gds $(KIT)/sg13g2_sram/gds/$(PALETTE).gds

.PHONY: cts route finish gds backend-pictures

cts: $(DB_DIR)/cts.odb
route: $(DB_DIR)/route.odb
finish: $(DB_DIR)/final.odb
gds: $(DB_DIR)/final.gds
backend-pictures: $(BACKEND_BUILD)/clock_tree.png $(BACKEND_BUILD)/routed.png

# timing and clock figures of a stage, one corner a session
define corner_reports
	@for corner in slow fast; do \
	  STAGE=$(1) CORNER=$$corner $(PNR) -log $(BACKEND_BUILD)/$(1)_$$corner.log flow/stage_report.tcl > /dev/null \
	    || { tail -20 $(BACKEND_BUILD)/$(1)_$$corner.log; rm -f $@; exit 1; }; \
	  head -3 $(STAGE_REPORT_DIR)/$(1)_$$corner.txt; \
	done
endef

# hold repair of a stage with the fast corner alone, as the corner reports time it
define fast_hold
	STAGE=$(1) $(PNR) -log $(BACKEND_BUILD)/$(1)_hold_fast.log flow/hold_fast.tcl > /dev/null \
	  || { tail -40 $(BACKEND_BUILD)/$(1)_hold_fast.log; rm -f $@; exit 1; }
endef

# a grade's slew round at the SRAM inputs on the kit's RC, then the fast corner's hold round again
define macro_slew
	$(PNR) -log $(BACKEND_BUILD)/route_slew.log flow/macro_slew.tcl > /dev/null \
	  || { tail -40 $(BACKEND_BUILD)/route_slew.log; rm -f $@; exit 1; }
	$(call fast_hold,route)
endef

# clock tree, timing repair and legal placement
$(BACKEND_BUILD)/cts.sum: $(DB_DIR)/place.odb FORCE
	$(call content_sum,$(DB_DIR)/place.odb $(CONSTRAINTS) $(BACKEND_SETTINGS) flow/cts.tcl flow/hold_fast.tcl,$(LAYPNR) -version)

$(DB_DIR)/cts.odb: $(BACKEND_BUILD)/cts.sum
	$(PNR) -log $(BACKEND_BUILD)/cts.log flow/cts.tcl > /dev/null || { tail -40 $(BACKEND_BUILD)/cts.log; exit 1; }
	$(call fast_hold,cts)
	$(call corner_reports,cts)

$(DB_DIR)/cts.def: $(DB_DIR)/cts.odb

# global route, repair, antennas, fill and detailed route; the script sets its own thread count
$(BACKEND_BUILD)/route.sum: $(DB_DIR)/cts.odb FORCE
	$(call content_sum,$(DB_DIR)/cts.odb $(CONSTRAINTS) $(BACKEND_SETTINGS) flow/route.tcl flow/hold_fast.tcl $(if $(GRADE),flow/macro_slew.tcl),$(LAYPNR) -version)

$(DB_DIR)/route.odb: $(BACKEND_BUILD)/route.sum
	$(PNR) -log $(BACKEND_BUILD)/route.log flow/route.tcl > /dev/null || { tail -40 $(BACKEND_BUILD)/route.log; exit 1; }
	$(call fast_hold,route)
	$(if $(GRADE),$(call macro_slew))
	@cat $(STAGE_REPORT_DIR)/route_summary.txt
	$(call corner_reports,route)

$(DB_DIR)/route.def: $(DB_DIR)/route.odb

# final checks and the hand-off database
$(BACKEND_BUILD)/finish.sum: $(DB_DIR)/route.odb FORCE
	$(call content_sum,$(DB_DIR)/route.odb $(CONSTRAINTS) $(BACKEND_SETTINGS) flow/finish.tcl,$(LAYPNR) -version)

$(DB_DIR)/final.odb: $(BACKEND_BUILD)/finish.sum
	$(PNR) -log $(BACKEND_BUILD)/finish.log flow/finish.tcl > /dev/null || { tail -40 $(BACKEND_BUILD)/finish.log; exit 1; }
	@cat $(STAGE_REPORT_DIR)/final_summary.txt
	$(call corner_reports,final)

$(DB_DIR)/final.def $(DB_DIR)/final.v: $(DB_DIR)/final.odb

# GDS from the kit's cell and SRAM layouts, read where the kit keeps them
$(BACKEND_BUILD)/gds.sum: $(DB_DIR)/final.def FORCE
	$(call content_sum,$(DB_DIR)/final.def flow/merge_gds.py $(LEFS) $(KIT_GDS),klayout -v)

$(DB_DIR)/final.gds: $(BACKEND_BUILD)/gds.sum
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(DB_DIR)/final.def $(addprefix --lef ,$(LEFS)) \
	  $(addprefix --gds ,$(KIT_GDS)) --map $(PLATFORM)/sg13g2.map --top pdc_slice --empty-layer TopMetal2 \
	  -o $@.next > $(BACKEND_BUILD)/gds.log 2>&1 || { tail -20 $(BACKEND_BUILD)/gds.log; exit 1; }
	@cat $(BACKEND_BUILD)/gds.log
	mv -f $@.next $@

# pictures of the routed clock nets and of the routed layout, drawn by OpenROAD from the DEF
$(BACKEND_BUILD)/clock_tree.png $(BACKEND_BUILD)/routed.png: $(BACKEND_BUILD)/%.png: $(DB_DIR)/final.def flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen VIEW=$(if $(filter clock_tree,$*),clock,routed) PICTURE=$@ DEF=$(DB_DIR)/final.def \
	  $(OPENROAD) -no_init -no_splash -exit flow/layout_picture.tcl > $(BACKEND_BUILD)/$*_picture.log 2>&1 \
	  || { tail -20 $(BACKEND_BUILD)/$*_picture.log; exit 1; }
