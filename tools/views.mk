# hand-off views of pdc_slice for chip integration; included by the top Makefile after backend.mk

STA ?= sta
PYTHON_EXE ?= python3
# The views are written from VIEW_DB alone, the database that VIEW_CONFIG's sign-off reads; the ECO
# revision and a grade set both, and the base flow's stages keep to their own folders.
VIEWS_DIR := build/views
VIEW_DB ?= $(DB_DIR)
VIEW_CONFIG ?= $(CONFIG)
# further hand-off files of a revision, made before the views are summed
VIEW_EXTRAS ?=
VIEW_LOG_DIR := $(VIEWS_DIR)/logs
VIEW_CORNERS := slow typ fast
export VIEWS_DIR VIEW_CORNERS

VIEW_SOURCES := $(VIEW_DB)/final.odb $(VIEW_DB)/final.def $(VIEW_DB)/final.v $(VIEW_DB)/final.gds
VIEW_SCRIPTS := flow/views.tcl flow/views_extract.tcl flow/views_sdc.tcl flow/views_corner.tcl
VIEW_COPIES := $(addprefix $(VIEWS_DIR)/pdc_slice.,gds v def)
VIEW_SDCS := $(VIEWS_DIR)/pdc_slice.sdc $(VIEWS_DIR)/pdc_slice_shift.sdc
MODEL_SDC := $(VIEWS_DIR)/pdc_slice_func_model.sdc
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pdc_slice_$(corner).lib)
VIEW_SPEFS := $(VIEW_LIBS:.lib=.spef)
VIEW_STA = timeout 1800 $(STA) -no_init -no_splash -threads 4 -exit
VIEW_SPEF_CASE := tests/cases/views_spef

.PHONY: views-base check-views-spef-bad check-views-source-bad
.NOTPARALLEL: $(VIEWS_DIR)/checked
# A view that is deleted is made again, also where a global .SECONDARY would keep its dependants.
.NOTINTERMEDIATE: $(VIEW_COPIES) $(VIEWS_DIR)/pdc_slice.lef $(VIEW_SPEFS) $(VIEW_SDCS) $(MODEL_SDC) $(VIEW_LIBS) \
  $(VIEWS_DIR)/checked

views-base: $(VIEWS_DIR)/checked

$(VIEWS_DIR)/views.sum: $(VIEW_SOURCES) FORCE
	$(call content_sum,$(VIEW_DB)/final.odb $(CONSTRAINTS) $(SETTINGS) $(VIEW_SCRIPTS) scripts/spef_scale.py,$(LAYPNR) -version)

# layout and netlist as they are
$(VIEW_COPIES): $(VIEWS_DIR)/pdc_slice.%: $(VIEW_DB)/final.%
	@mkdir -p $(@D)
	cp $< $@.next && mv -f $@.next $@

# abstract
$(VIEWS_DIR)/pdc_slice.lef: $(VIEWS_DIR)/views.sum
	@mkdir -p $(VIEW_LOG_DIR)
	DB_DIR=$(VIEW_DB) REPORT_DIR=$(VIEW_LOG_DIR) $(PNR) -log $(VIEW_LOG_DIR)/views.log flow/views.tcl > /dev/null \
	  || { tail -40 $(VIEW_LOG_DIR)/views.log; exit 1; }

# parasitics, one extraction, each corner's capacitance values at sign-off's scale under C_UNIT 1 PF
VIEW_CAP_SCALES := slow=1.12 typ=1.0 fast=0.88
$(VIEW_SPEFS) &: $(VIEWS_DIR)/views.sum
	@mkdir -p $(VIEW_LOG_DIR)
	DB_DIR=$(VIEW_DB) REPORT_DIR=$(VIEW_LOG_DIR) $(PNR) -log $(VIEW_LOG_DIR)/extract.log flow/views_extract.tcl > /dev/null \
	  || { tail -40 $(VIEW_LOG_DIR)/extract.log; exit 1; }
	$(PYTHON_EXE) scripts/spef_scale.py $(VIEWS_DIR)/pdc_slice_nominal.spef $(addprefix --corner ,$(VIEW_CAP_SCALES)) \
	  --out-dir $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/pdc_slice_nominal.spef

# each mode's constraints after the clock tree, port budgets resolved against the extracted corners
$(VIEWS_DIR)/pdc_slice.sdc: MODE := func
$(VIEWS_DIR)/pdc_slice_shift.sdc: MODE := shift
$(VIEW_SDCS): $(VIEW_SPEFS)
	DB_DIR=$(VIEW_DB) REPORT_DIR=$(VIEW_LOG_DIR) MODE=$(MODE) SDC_OUTPUT=$@ \
	  $(PNR) -log $(VIEW_LOG_DIR)/sdc_$(MODE).log flow/views_sdc.tcl > /dev/null \
	  || { tail -40 $(VIEW_LOG_DIR)/sdc_$(MODE).log; exit 1; }
	@grep "budgets from" $(VIEW_LOG_DIR)/sdc_$(MODE).log

# The timing views are written without the input drivers, because write_timing_model would count
# the clock port's driving cell into every arc, and the drivers name the slow library at every corner.
$(MODEL_SDC): $(VIEWS_DIR)/pdc_slice.sdc
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.next
	! grep -q set_driving_cell $@.next
	mv -f $@.next $@

# timing model, one corner a session, from that corner's SPEF
$(VIEWS_DIR)/pdc_slice_%.lib: $(VIEWS_DIR)/pdc_slice_%.spef $(MODEL_SDC)
	DB_DIR=$(VIEW_DB) REPORT_DIR=$(VIEW_LOG_DIR) CORNER=$* MODEL_SDC=$(MODEL_SDC) \
	  $(PNR) -log $(VIEW_LOG_DIR)/corner_$*.log flow/views_corner.tcl > /dev/null \
	  || { tail -40 $(VIEW_LOG_DIR)/corner_$*.log; exit 1; }
	@grep "setup WNS" $(VIEW_LOG_DIR)/corner_$*.log

# every view present, the corners' SPEFs at sign-off's ratios, the timing views and constraints
# read back against the netlist
$(VIEWS_DIR)/checked: $(VIEW_COPIES) $(VIEWS_DIR)/pdc_slice.lef $(VIEW_SDCS) $(VIEW_LIBS) $(VIEW_SPEFS) \
  flow/views_spef.tcl flow/views_check.tcl scripts/views_source_check.py $(VIEW_CONFIG) $(VIEW_EXTRAS)
	rm -f $@
	$(VIEW_STA) flow/views_spef.tcl > $(VIEW_LOG_DIR)/spef.log 2>&1 || { cat $(VIEW_LOG_DIR)/spef.log; exit 1; }
	@cat $(VIEW_LOG_DIR)/spef.log
	$(VIEW_STA) flow/views_check.tcl > $(VIEW_LOG_DIR)/check.log 2>&1 || { tail -40 $(VIEW_LOG_DIR)/check.log; exit 1; }
	@cat $(VIEW_LOG_DIR)/check.log
	$(PYTHON_EXE) scripts/views_source_check.py --config $(VIEW_CONFIG) --views $(VIEWS_DIR) --sums $(VIEWS_DIR)/SHA256SUMS
	touch $@

# The SPEF check must refuse both kept cases: three corners at one capacitance, and the corner's scale
# written as the unit in the header over equal values.
VIEW_SPEF_UNIT_CASE := tests/cases/views_spef_unit
check-views-spef-bad:
	@mkdir -p $(VIEW_LOG_DIR)/spef_bad $(VIEW_LOG_DIR)/spef_unit_bad
	$(PYTHON_EXE) $(VIEW_SPEF_CASE)/generate.py $(VIEW_LOG_DIR)/spef_bad
	$(PYTHON_EXE) $(VIEW_SPEF_CASE)/generate.py --form=header $(VIEW_LOG_DIR)/spef_unit_bad
	for corner in $(VIEW_CORNERS); do \
	  cmp $(VIEW_LOG_DIR)/spef_bad/pdc_slice_$$corner.spef $(VIEW_SPEF_CASE)/pdc_slice_$$corner.spef || exit 1; \
	  cmp $(VIEW_LOG_DIR)/spef_unit_bad/pdc_slice_$$corner.spef $(VIEW_SPEF_UNIT_CASE)/pdc_slice_$$corner.spef || exit 1; \
	done
	! VIEWS_DIR=$(VIEW_SPEF_CASE) $(VIEW_STA) flow/views_spef.tcl > $(VIEW_LOG_DIR)/spef_bad/check.log 2>&1
	grep -E "ratio .* expected .* FAIL$$" $(VIEW_LOG_DIR)/spef_bad/check.log | wc -l | grep -qx 3
	grep -E "nets compared, .* FAIL$$" $(VIEW_LOG_DIR)/spef_bad/check.log | wc -l | grep -qx 3
	grep -q "^SPEF check failed" $(VIEW_LOG_DIR)/spef_bad/check.log
	@cat $(VIEW_LOG_DIR)/spef_bad/check.log
	! VIEWS_DIR=$(VIEW_SPEF_UNIT_CASE) $(VIEW_STA) flow/views_spef.tcl > $(VIEW_LOG_DIR)/spef_unit_bad/check.log 2>&1
	grep -E "where each corner's values must stand under C_UNIT 1 PF" $(VIEW_LOG_DIR)/spef_unit_bad/check.log | wc -l | grep -qx 2
	grep -E "nets compared, .* FAIL$$" $(VIEW_LOG_DIR)/spef_unit_bad/check.log | wc -l | grep -qx 3
	@cat $(VIEW_LOG_DIR)/spef_unit_bad/check.log

# The source check must refuse the kept case: the ECO revision's views with the base's DEF in place of
# ECO 2's, judged against the ECO revision's configuration. The netlist and GDS are ECO 2's and pass.
VIEW_SOURCE_CASE := $(VIEW_LOG_DIR)/source_bad
check-views-source-bad:
	rm -rf $(VIEW_SOURCE_CASE) && mkdir -p $(VIEW_SOURCE_CASE)
	ln -s $(CURDIR)/$(DB_DIR)/final.def $(VIEW_SOURCE_CASE)/pdc_slice.def
	ln -s $(CURDIR)/$(ECO_DIR)/eco2/final.v $(VIEW_SOURCE_CASE)/pdc_slice.v
	ln -s $(CURDIR)/$(ECO_DIR)/eco2/final.gds $(VIEW_SOURCE_CASE)/pdc_slice.gds
	! $(PYTHON_EXE) scripts/views_source_check.py --config $(ECO_CONFIG) --views $(VIEW_SOURCE_CASE) \
	  > $(VIEW_SOURCE_CASE)/check.log 2>&1
	@cat $(VIEW_SOURCE_CASE)/check.log
	grep -q "^DEF .* FAIL$$" $(VIEW_SOURCE_CASE)/check.log
	grep -q "^netlist .* pass$$" $(VIEW_SOURCE_CASE)/check.log
	grep -q "^GDS .* pass$$" $(VIEW_SOURCE_CASE)/check.log
