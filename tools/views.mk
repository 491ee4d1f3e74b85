# hand-off views of pdc_slice for chip integration; included by the top Makefile after backend.mk

STA ?= sta
VIEWS_DIR := build/views
VIEW_LOG_DIR := $(VIEWS_DIR)/logs
VIEW_CORNERS := slow typ fast
export VIEWS_DIR

VIEW_SOURCES := $(DB_DIR)/final.odb $(DB_DIR)/final.def $(DB_DIR)/final.v $(DB_DIR)/final.gds
VIEW_COPIES := $(addprefix $(VIEWS_DIR)/pdc_slice.,gds v def)
VIEW_SDC_COPIES := $(VIEWS_DIR)/pdc_slice_shift.sdc $(VIEWS_DIR)/pdc_slice_crossings.sdc
MODEL_SDC := $(VIEWS_DIR)/pdc_slice_func_model.sdc
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pdc_slice_$(corner).lib)
VIEW_SPEFS := $(VIEW_LIBS:.lib=.spef)

.PHONY: views
.NOTPARALLEL: $(VIEWS_DIR)/checked

views: $(VIEWS_DIR)/checked

$(VIEWS_DIR)/views.sum: $(VIEW_SOURCES) FORCE
	$(call content_sum,$(DB_DIR)/final.odb $(CONSTRAINTS) $(SETTINGS) flow/views.tcl flow/views_corner.tcl,$(LAYPNR) -version)

# layout, netlist and the shift mode's constraints as they are
$(VIEW_COPIES): $(VIEWS_DIR)/pdc_slice.%: $(DB_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@.next && mv -f $@.next $@

$(VIEW_SDC_COPIES): $(VIEWS_DIR)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# The timing views are written without the input drivers, because write_timing_model would count
# the clock port's driving cell into every arc, and the drivers name the slow library at every corner.
$(MODEL_SDC): constraints/pdc_slice_func.sdc $(VIEWS_DIR)/pdc_slice_crossings.sdc
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.next
	! grep -q set_driving_cell $@.next
	mv -f $@.next $@

# abstract and the func constraints after the clock tree
$(VIEWS_DIR)/pdc_slice.lef: $(VIEWS_DIR)/views.sum
	@mkdir -p $(VIEW_LOG_DIR)
	REPORT_DIR=$(VIEW_LOG_DIR) $(PNR) -log $(VIEW_LOG_DIR)/views.log flow/views.tcl > /dev/null \
	  || { tail -40 $(VIEW_LOG_DIR)/views.log; exit 1; }

$(VIEWS_DIR)/pdc_slice.sdc: $(VIEWS_DIR)/pdc_slice.lef

# parasitics and timing model, one corner a session
$(VIEWS_DIR)/pdc_slice_%.lib $(VIEWS_DIR)/pdc_slice_%.spef: $(VIEWS_DIR)/views.sum $(MODEL_SDC)
	@mkdir -p $(VIEW_LOG_DIR)
	REPORT_DIR=$(VIEW_LOG_DIR) CORNER=$* MODEL_SDC=$(MODEL_SDC) \
	  $(PNR) -log $(VIEW_LOG_DIR)/corner_$*.log flow/views_corner.tcl > /dev/null \
	  || { tail -40 $(VIEW_LOG_DIR)/corner_$*.log; exit 1; }

# every view present, the timing views read back against the netlist's ports
$(VIEWS_DIR)/checked: $(VIEW_COPIES) $(VIEW_SDC_COPIES) $(VIEWS_DIR)/pdc_slice.lef $(VIEWS_DIR)/pdc_slice.sdc \
  $(VIEW_LIBS) $(VIEW_SPEFS) flow/views_check.tcl
	rm -f $@
	VIEW_CORNERS="$(VIEW_CORNERS)" timeout 1800 $(STA) -no_init -no_splash -threads 4 -exit flow/views_check.tcl \
	  > $(VIEW_LOG_DIR)/check.log 2>&1 || { tail -40 $(VIEW_LOG_DIR)/check.log; exit 1; }
	@cat $(VIEW_LOG_DIR)/check.log
	touch $@
