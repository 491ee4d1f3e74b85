# pdc_slice: simulation, flow, checks and hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/pdc_slice.toml
ECO_CONFIG := signoff/pdc_slice_eco.toml
ECO1_CONFIG := signoff/pdc_slice_eco1.toml
GRADE_NAME := 100mhz
GRADE_CONFIG := signoff/pdc_slice_100mhz.toml
SIGNOFF_CORES ?= 8
# --record renews runs/signoff.csv; --release applies the release bars and compares with that record,
# so the two go in separate runs
SIGNOFF_FLAGS ?=
ECO_DIR := build/eco

include tools/flow.mk
-include tools/backend.mk
-include tools/views.mk
-include tools/checks.mk
-include tools/eco.mk
-include tools/power.mk
-include tools/diff.mk
-include tools/chain.mk

.PHONY: help model ci-bench ci-place ci-equiv ci-early ci-floorplan ci-eco ci signoff signoff-run signoff-spef feeds views eco-sources \
  views-eco signoff-spef-eco signoff-inputs-check check-release-files

help:
	@echo "targets: model synth floorplan place equivalence cts route gds eco1 eco2 grade compact lowpower views views-eco views-grade views-compact views-lowpower ci signoff"

# protocol models, outside CI
model:
	$(MAKE) -C model

# continuous integration
ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-bench

ci-place: place placed-picture

ci-equiv: equivalence

ci-early: $(DB_DIR)/placed.def
	signoff run $(CONFIG) --early $(DB_DIR)/placed.def -j 4 --out build/signoff/ci-early

ci-floorplan: check-floorplan check-floorplan-case check-kept-nets

# the ECO revision's bench, coverage and mutants, and its constraints on the synthesized netlist
ci-eco: eco-sources $(ECO_DIR)/rev2/synth.v
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-eco-bench
	signoff run $(ECO_CONFIG) --early $(ECO_DIR)/rev2/synth.v -j 4 --out build/signoff/ci-eco-early

ci: ci-bench ci-place ci-equiv ci-early ci-floorplan ci-eco

# ECO 3's bench, coverage and mutants on its patched RTL, and its RTL against ECO 2's at the reset value
ci-eco3: eco-sources
	signoff run $(ECO3_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-eco3-bench
	$(MAKE) equivalence-eco3-reset equivalence-eco3-reset-bad check-eco3-write-cycle check-eco3-write-cycle-bad

# Whole sign-off from a clean checkout: all seven implementations to GDS (the base, both ECOs, the
# grade, the compact and the low-power derivatives, the spare-cell revision and ECO 3 in metal), then
# the command on each, started one after another as the memory allows (signoff-all, below). The
# project's own checks, the hand-off views and the equivalence chain of every delivered netlist
# follow. It ends by showing that the databases still hold what the sign-off runs read, and that the
# layouts are byte for byte those that release 1.5 lists (release 1.4's spare-cell and ECO 3 layouts,
# on which those two revisions take the core reset mend, are checked against release 1.4's listing
# where they are rebuilt, at that release's commit).
signoff: gds eco1 eco2 grade compact lowpower spares eco3 check-signoff-queue-bad signoff-all signoff-spef \
  signoff-spef-eco signoff-spef-grade signoff-spef-compact signoff-spef-lowpower \
  own-checks own-checks-eco views own-checks-grade own-checks-compact own-checks-lowpower own-checks-spares \
  own-checks-eco3 equivalence-eco3-reset equivalence-eco3-reset-bad check-eco3-write-cycle \
  check-eco3-write-cycle-bad equivalence-chain-all \
  equivalence-chain-bad equivalence-chain-eco3-bad signoff-inputs-check check-release-files

# All seven sign-off runs and ECO 1's frozen figures against the base, each started when the machine has
# room for it (scripts/signoff_queue.py): at least SIGNOFF_GAP_MIN minutes after the one before and with
# SIGNOFF_FREE_GB of memory available. A run holds most of its memory in its first half hour and then
# runs on for an hour and a half in the kit's long single-threaded DRC jobs, so with the default bars
# (the extra DRC rules included) the runs overlap there rather than waiting in pairs. The largest
# layouts go first, the compact derivative last. signoff-run, signoff-derivatives, signoff-lowpower and
# signoff-revisions still run the same configurations in their groups.
SIGNOFF_GAP_MIN ?= 12
SIGNOFF_FREE_GB ?= 30
SIGNOFF_QUEUE = $(PYTHON_EXE) scripts/signoff_queue.py --logs $(SIGNOFF_LOGS) --gap-min $(SIGNOFF_GAP_MIN) \
  --free-gb $(SIGNOFF_FREE_GB)
signoff_job = "$(basename $(notdir $(1)))=signoff run $(1) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)"
.PHONY: signoff-all check-signoff-queue-bad
signoff-all: $(ECO_DIR)/rev3_spare/synth.v
	mkdir -p $(SIGNOFF_LOGS)
	$(PYTHON_EXE) scripts/signoff_inputs.py $(SIGNOFF_CONFIGS) > $(SIGNOFF_INPUTS)
	$(PYTHON_EXE) scripts/signoff_inputs.py $(GRADE_CONFIG) > $(SIGNOFF_GRADE_INPUTS)
	$(PYTHON_EXE) scripts/signoff_inputs.py $(COMPACT_CONFIG) > $(SIGNOFF_COMPACT_INPUTS)
	$(PYTHON_EXE) scripts/signoff_inputs.py $(LOWPOWER_CONFIG) > $(SIGNOFF_LOWPOWER_INPUTS)
	$(PYTHON_EXE) scripts/signoff_inputs.py $(SPARES_CONFIG) $(ECO3_CONFIG) > $(SIGNOFF_REVISION_INPUTS)
	$(SIGNOFF_QUEUE) $(foreach config,$(CONFIG) $(ECO_CONFIG) $(GRADE_CONFIG) $(LOWPOWER_CONFIG) $(SPARES_CONFIG) \
	  $(ECO3_CONFIG) $(COMPACT_CONFIG),$(call signoff_job,$(config))) \
	  "pdc_slice_eco1=signoff run $(ECO1_CONFIG) --only frozen --out build/signoff/pdc_slice_eco1"
	sha256sum -c $(SIGNOFF_INPUTS) $(SIGNOFF_GRADE_INPUTS) $(SIGNOFF_COMPACT_INPUTS) $(SIGNOFF_LOWPOWER_INPUTS) \
	  $(SIGNOFF_REVISION_INPUTS)

# kept case of the queue: a job that fails makes the whole queue fail, and one that can't start too
check-signoff-queue-bad:
	! $(PYTHON_EXE) scripts/signoff_queue.py --logs build/signoff/queue_case --gap-min 0 --free-gb 0 --poll-s 0.2 \
	  "ends=true" "fails=false" "ends_too=true"
	grep -q "2 of 3 jobs ended with exit 0" build/signoff/queue_case/queue.log
	! $(PYTHON_EXE) scripts/signoff_queue.py --logs build/signoff/queue_case --gap-min 0 --free-gb 0 --poll-s 0.2 \
	  "missing=/nonexistent/command"
	$(PYTHON_EXE) scripts/signoff_queue.py --logs build/signoff/queue_case --gap-min 0 --free-gb 0 --poll-s 0.2 \
	  "ends=true" "ends_too=true"
	@echo "kept cases: a failing job and one that can't start fail the queue, as they must"

# the spare-cell and ECO 3 revisions side by side
SIGNOFF_REVISION_INPUTS := build/signoff/inputs_revisions.sha256
.PHONY: signoff-revisions
signoff-revisions: $(ECO_DIR)/rev3_spare/synth.v
	mkdir -p $(SIGNOFF_LOGS)
	$(PYTHON_EXE) scripts/signoff_inputs.py $(SPARES_CONFIG) $(ECO3_CONFIG) > $(SIGNOFF_REVISION_INPUTS)
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/pdc_slice_spares.log 2>&1 & spares=$$!; \
	  signoff run $(ECO3_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/pdc_slice_eco3.log 2>&1 & eco3=$$!; \
	  wait $$spares; spares_status=$$?; wait $$eco3; eco3_status=$$?; \
	  tail -n 4 $(SIGNOFF_LOGS)/pdc_slice_spares.log $(SIGNOFF_LOGS)/pdc_slice_eco3.log; \
	  [ $$spares_status -eq 0 ] && [ $$eco3_status -eq 0 ]
	sha256sum -c $(SIGNOFF_REVISION_INPUTS)

SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_CONFIGS := $(CONFIG) $(ECO_CONFIG) $(ECO1_CONFIG)
SIGNOFF_INPUTS := build/signoff/inputs.sha256
SIGNOFF_GRADE_INPUTS := build/signoff/inputs_$(GRADE_NAME).sha256
signoff-run:
	mkdir -p $(SIGNOFF_LOGS)
	$(PYTHON_EXE) scripts/signoff_inputs.py $(SIGNOFF_CONFIGS) > $(SIGNOFF_INPUTS)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/pdc_slice.log 2>&1 & base=$$!; \
	  signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/pdc_slice_eco.log 2>&1 & eco=$$!; \
	  wait $$base; base_status=$$?; wait $$eco; eco_status=$$?; \
	  signoff run $(ECO1_CONFIG) --only frozen --out build/signoff/pdc_slice_eco1 > $(SIGNOFF_LOGS)/pdc_slice_eco1.log 2>&1; \
	  eco1_status=$$?; tail -n 4 $(SIGNOFF_LOGS)/*.log; \
	  [ $$base_status -eq 0 ] && [ $$eco_status -eq 0 ] && [ $$eco1_status -eq 0 ]
	sha256sum -c $(SIGNOFF_INPUTS)

# the files that the sign-off runs read, unchanged at the end of make signoff
signoff-inputs-check:
	sha256sum -c $(SIGNOFF_INPUTS) $(SIGNOFF_GRADE_INPUTS) $(SIGNOFF_COMPACT_INPUTS) $(SIGNOFF_LOWPOWER_INPUTS) \
	  $(SIGNOFF_REVISION_INPUTS)
	$(PYTHON_EXE) scripts/signoff_inputs.py $(SIGNOFF_CONFIGS) | cmp - $(SIGNOFF_INPUTS)
	$(PYTHON_EXE) scripts/signoff_inputs.py $(GRADE_CONFIG) | cmp - $(SIGNOFF_GRADE_INPUTS)
	$(PYTHON_EXE) scripts/signoff_inputs.py $(COMPACT_CONFIG) | cmp - $(SIGNOFF_COMPACT_INPUTS)
	$(PYTHON_EXE) scripts/signoff_inputs.py $(LOWPOWER_CONFIG) | cmp - $(SIGNOFF_LOWPOWER_INPUTS)
	$(PYTHON_EXE) scripts/signoff_inputs.py $(SPARES_CONFIG) $(ECO3_CONFIG) | cmp - $(SIGNOFF_REVISION_INPUTS)

# the released layouts rebuild byte for byte: the files of release 1.5's listing (all seven); the
# listings of releases 1.0.1 to 1.4 rebuild at commit a618e31
RELEASE_FILES := runs/release_1.5.sha256
check-release-files:
	for listing in $(RELEASE_FILES); do $(PYTHON_EXE) scripts/signoff_inputs.py --check $$listing || exit 1; done

# IR drop is fed where the chip's TopMetal2 straps (151.2 um apart for each net) cross the block's pins
feeds: views-base
	python3 scripts/feed_points.py build/views/pdc_slice.lef --pitch 151.2 --output signoff/pdc_slice_feeds.toml

# the clock check reads the parasitics that the sign-off run extracted, one file a corner
SIGNOFF_SPEF := build/signoff/pdc_slice/parasitics
CLOCK_SPEF := build/checks$(grade_suffix)/spef/@CORNER@.spef
signoff-spef:
	mkdir -p build/checks/spef
	cp $(SIGNOFF_SPEF)/slow_1p08V_125C.spef build/checks/spef/slow.spef
	cp $(SIGNOFF_SPEF)/typ_1p20V_25C.spef build/checks/spef/typ.spef
	cp $(SIGNOFF_SPEF)/fast_1p32V_m40C.spef build/checks/spef/fast.spef

SIGNOFF_ECO_SPEF := build/signoff/pdc_slice_eco/parasitics
signoff-spef-eco:
	mkdir -p build/checks_eco/spef
	cp $(SIGNOFF_ECO_SPEF)/slow_1p08V_125C.spef build/checks_eco/spef/slow.spef
	cp $(SIGNOFF_ECO_SPEF)/typ_1p20V_25C.spef build/checks_eco/spef/typ.spef
	cp $(SIGNOFF_ECO_SPEF)/fast_1p32V_m40C.spef build/checks_eco/spef/fast.spef

# Hand-off views of both revisions and the grade, the ECO revision's made by the same rules from ECO 2's database
# alone: VIEW_DB names the database, while the base flow's stages keep to build/pdc_slice. Each
# revision's views must be byte for byte the files that its sign-off configuration names.
views: views-base views-eco views-grade views-compact views-lowpower views-spares views-eco3

views-eco:
	$(MAKE) views-base VIEW_DB=$(ECO_DIR)/eco2 VIEW_CONFIG=$(ECO_CONFIG) VIEWS_DIR=build/views_eco
	$(MAKE) check-views-source-bad VIEWS_DIR=build/views_eco

# the spare-cell and ECO 3 revisions, each with its list of spare cells (instance, kind, place, state)
SPARES_CONFIG := signoff/pdc_slice_spares.toml
ECO3_CONFIG := signoff/pdc_slice_eco3.toml
.PHONY: views-spares views-eco3
build/views_%/pdc_slice_spare_cells.tsv: $(ECO_DIR)/%/final.def scripts/spare_list.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/spare_list.py $< --output $@

views-spares: build/views_spares/pdc_slice_spare_cells.tsv
	$(MAKE) views-base VIEW_DB=$(ECO_DIR)/spares VIEW_CONFIG=$(SPARES_CONFIG) VIEWS_DIR=build/views_spares \
	  VIEW_EXTRAS=build/views_spares/pdc_slice_spare_cells.tsv

views-eco3: build/views_eco3/pdc_slice_spare_cells.tsv
	$(MAKE) views-base VIEW_DB=$(ECO_DIR)/eco3 VIEW_CONFIG=$(ECO3_CONFIG) VIEWS_DIR=build/views_eco3 \
	  VIEW_EXTRAS=build/views_eco3/pdc_slice_spare_cells.tsv

# The 100 MHz grade of the base revision: the same stages from constraints/100mhz and
# flow/grade_100mhz.tcl, in folders of their own (build/pdc_slice_100mhz, build/flow_100mhz, ...).
GRADE_VIEWS := build/views_$(GRADE_NAME)
GRADE_CHECKS := build/checks_$(GRADE_NAME)
SIGNOFF_GRADE_SPEF := build/signoff/pdc_slice_$(GRADE_NAME)/parasitics

.PHONY: signoff-derivatives grade grade-place views-grade signoff-grade signoff-spef-grade own-checks-grade check-lef-grade \
  check-lef-grade-bad ci-grade

grade:
	$(MAKE) gds placed-picture backend-pictures GRADE=$(GRADE_NAME)

grade-place:
	$(MAKE) place placed-picture GRADE=$(GRADE_NAME)

views-grade:
	$(MAKE) views-base GRADE=$(GRADE_NAME) VIEWS_DIR=$(GRADE_VIEWS) VIEW_CONFIG=$(GRADE_CONFIG)

signoff-grade:
	mkdir -p $(SIGNOFF_LOGS)
	$(PYTHON_EXE) scripts/signoff_inputs.py $(GRADE_CONFIG) > $(SIGNOFF_GRADE_INPUTS)
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/pdc_slice_$(GRADE_NAME).log 2>&1; \
	  status=$$?; tail -n 4 $(SIGNOFF_LOGS)/pdc_slice_$(GRADE_NAME).log; exit $$status

# the grade and the compact derivative side by side
signoff-derivatives:
	mkdir -p $(SIGNOFF_LOGS)
	$(PYTHON_EXE) scripts/signoff_inputs.py $(GRADE_CONFIG) > $(SIGNOFF_GRADE_INPUTS)
	$(PYTHON_EXE) scripts/signoff_inputs.py $(COMPACT_CONFIG) > $(SIGNOFF_COMPACT_INPUTS)
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/pdc_slice_$(GRADE_NAME).log 2>&1 & grade=$$!; \
	  signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/pdc_slice_$(COMPACT_NAME).log 2>&1 & compact=$$!; \
	  wait $$grade; grade_status=$$?; wait $$compact; compact_status=$$?; \
	  tail -n 4 $(SIGNOFF_LOGS)/pdc_slice_$(GRADE_NAME).log $(SIGNOFF_LOGS)/pdc_slice_$(COMPACT_NAME).log; \
	  [ $$grade_status -eq 0 ] && [ $$compact_status -eq 0 ]
	sha256sum -c $(SIGNOFF_GRADE_INPUTS) $(SIGNOFF_COMPACT_INPUTS)

signoff-spef-grade:
	mkdir -p $(GRADE_CHECKS)/spef
	cp $(SIGNOFF_GRADE_SPEF)/slow_1p08V_125C.spef $(GRADE_CHECKS)/spef/slow.spef
	cp $(SIGNOFF_GRADE_SPEF)/typ_1p20V_25C.spef $(GRADE_CHECKS)/spef/typ.spef
	cp $(SIGNOFF_GRADE_SPEF)/fast_1p32V_m40C.spef $(GRADE_CHECKS)/spef/fast.spef

# the base's own checks on the grade, and its abstract against the base's: outline and pins
own-checks-grade:
	$(MAKE) own-checks GRADE=$(GRADE_NAME)
	$(MAKE) check-lef-grade check-lef-grade-bad

check-lef-grade: views-base views-grade
	python3 scripts/lef_compare.py build/views/pdc_slice.lef $(GRADE_VIEWS)/pdc_slice.lef

# the kept case moves one pin of the base's abstract by one site
check-lef-grade-bad: views-base
	@mkdir -p $(GRADE_CHECKS)/lef_bad
	python3 tests/cases/lef_moved_pin/generate.py build/views/pdc_slice.lef $(GRADE_CHECKS)/lef_bad/moved.lef
	! python3 scripts/lef_compare.py build/views/pdc_slice.lef $(GRADE_CHECKS)/lef_bad/moved.lef > $(GRADE_CHECKS)/lef_bad/check.log
	@cat $(GRADE_CHECKS)/lef_bad/check.log
	grep -q "^DIFF pin tile_valid: moved" $(GRADE_CHECKS)/lef_bad/check.log
	grep -q "^LEF comparison FAIL: 1 differences$$" $(GRADE_CHECKS)/lef_bad/check.log

# CI: the grade through global placement, its equivalence with the RTL, and its constraints and taps
ci-grade:
	$(MAKE) place equivalence GRADE=$(GRADE_NAME)
	signoff run $(GRADE_CONFIG) --early build/pdc_slice_$(GRADE_NAME)/placed.def -j 4 --out build/signoff/ci-grade-early

# The compact derivative: the base revision in the base's width without the band north of the bank
# block (flow/compact.tcl), from the base's constraints and synthesized netlist, in folders of its
# own (build/pdc_slice_compact, build/flow_compact, ...).
COMPACT_NAME := compact
COMPACT_CONFIG := signoff/pdc_slice_compact.toml
COMPACT_VIEWS := build/views_$(COMPACT_NAME)
COMPACT_CHECKS := build/checks_$(COMPACT_NAME)
SIGNOFF_COMPACT_SPEF := build/signoff/pdc_slice_$(COMPACT_NAME)/parasitics
SIGNOFF_COMPACT_INPUTS := build/signoff/inputs_$(COMPACT_NAME).sha256

.PHONY: compact compact-place compact-synth-check views-compact feeds-compact signoff-compact signoff-spef-compact \
  own-checks-compact check-lef-compact check-lef-compact-bad ci-compact

# the derivative's synthesis must give the base's netlist byte for byte
compact-synth-check:
	$(MAKE) synth
	$(MAKE) synth VARIANT=$(COMPACT_NAME)
	cmp build/pdc_slice/synth.v build/pdc_slice_$(COMPACT_NAME)/synth.v

compact: compact-synth-check
	$(MAKE) gds placed-picture backend-pictures VARIANT=$(COMPACT_NAME)

compact-place: compact-synth-check
	$(MAKE) place placed-picture VARIANT=$(COMPACT_NAME)

views-compact:
	$(MAKE) views-base VARIANT=$(COMPACT_NAME) VIEWS_DIR=$(COMPACT_VIEWS) VIEW_CONFIG=$(COMPACT_CONFIG)

# IR drop is fed where the chip's TopMetal2 straps cross the derivative's own supply pins
feeds-compact:
	$(MAKE) $(COMPACT_VIEWS)/pdc_slice.lef VARIANT=$(COMPACT_NAME) VIEWS_DIR=$(COMPACT_VIEWS) VIEW_CONFIG=$(COMPACT_CONFIG)
	python3 scripts/feed_points.py $(COMPACT_VIEWS)/pdc_slice.lef --pitch 151.2 --output signoff/pdc_slice_compact_feeds.toml

signoff-compact:
	mkdir -p $(SIGNOFF_LOGS)
	$(PYTHON_EXE) scripts/signoff_inputs.py $(COMPACT_CONFIG) > $(SIGNOFF_COMPACT_INPUTS)
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/pdc_slice_$(COMPACT_NAME).log 2>&1; \
	  status=$$?; tail -n 4 $(SIGNOFF_LOGS)/pdc_slice_$(COMPACT_NAME).log; exit $$status

signoff-spef-compact:
	mkdir -p $(COMPACT_CHECKS)/spef
	cp $(SIGNOFF_COMPACT_SPEF)/slow_1p08V_125C.spef $(COMPACT_CHECKS)/spef/slow.spef
	cp $(SIGNOFF_COMPACT_SPEF)/typ_1p20V_25C.spef $(COMPACT_CHECKS)/spef/typ.spef
	cp $(SIGNOFF_COMPACT_SPEF)/fast_1p32V_m40C.spef $(COMPACT_CHECKS)/spef/fast.spef

# the base's own checks on the derivative, its outline rules, and its abstract against the base's
own-checks-compact:
	$(MAKE) own-checks VARIANT=$(COMPACT_NAME) OUTLINE_BAD_FAILS="die_width band"
	$(MAKE) check-lef-compact check-lef-compact-bad

check-lef-compact: views-base views-compact
	python3 scripts/lef_compare.py --north-edge build/views/pdc_slice.lef $(COMPACT_VIEWS)/pdc_slice.lef

# kept cases: a west pin moved along its edge, and a north pin at another x, by one site each
check-lef-compact-bad: views-compact
	@mkdir -p $(COMPACT_CHECKS)/lef_bad
	for pin in inc_valid ring_clk; do \
	  python3 tests/cases/lef_moved_pin/generate.py $(COMPACT_VIEWS)/pdc_slice.lef $(COMPACT_CHECKS)/lef_bad/$$pin.lef $$pin || exit 1; \
	  ! python3 scripts/lef_compare.py --north-edge build/views/pdc_slice.lef $(COMPACT_CHECKS)/lef_bad/$$pin.lef \
	    > $(COMPACT_CHECKS)/lef_bad/$$pin.log || exit 1; \
	  cat $(COMPACT_CHECKS)/lef_bad/$$pin.log; \
	  grep -q "^DIFF pin $$pin: moved" $(COMPACT_CHECKS)/lef_bad/$$pin.log || exit 1; \
	  grep -q "^LEF comparison FAIL: 1 differences$$" $(COMPACT_CHECKS)/lef_bad/$$pin.log || exit 1; \
	done

# CI: the derivative through global placement, its equivalence with the RTL, and its constraints and taps
ci-compact: compact-synth-check
	$(MAKE) place equivalence VARIANT=$(COMPACT_NAME)
	signoff run $(COMPACT_CONFIG) --early build/pdc_slice_$(COMPACT_NAME)/placed.def -j 4 --out build/signoff/ci-compact-early

# The low-power derivative: the compact derivative's outline, pins and constraints with the RTL's
# LOW_POWER parameter at 1 and smaller leaf clock buffers (flow/lowpower.tcl), in folders of its own.
LOWPOWER_NAME := lowpower
LOWPOWER_CONFIG := signoff/pdc_slice_lowpower.toml
LOWPOWER_VIEWS := build/views_$(LOWPOWER_NAME)
LOWPOWER_CHECKS := build/checks_$(LOWPOWER_NAME)
SIGNOFF_LOWPOWER_SPEF := build/signoff/pdc_slice_$(LOWPOWER_NAME)/parasitics
SIGNOFF_LOWPOWER_INPUTS := build/signoff/inputs_$(LOWPOWER_NAME).sha256

.PHONY: lowpower lowpower-place lowpower-power views-lowpower signoff-lowpower signoff-spef-lowpower \
  own-checks-lowpower check-lef-lowpower check-lef-lowpower-bad ci-lowpower

lowpower:
	$(MAKE) gds placed-picture backend-pictures VARIANT=$(LOWPOWER_NAME)

lowpower-place:
	$(MAKE) place placed-picture VARIANT=$(LOWPOWER_NAME)

# power with the workload's activity at placement, clock tree and routing
lowpower-power:
	$(MAKE) power-place power-cts power-final VARIANT=$(LOWPOWER_NAME)

views-lowpower:
	$(MAKE) views-base VARIANT=$(LOWPOWER_NAME) VIEWS_DIR=$(LOWPOWER_VIEWS) VIEW_CONFIG=$(LOWPOWER_CONFIG)

signoff-lowpower:
	mkdir -p $(SIGNOFF_LOGS)
	$(PYTHON_EXE) scripts/signoff_inputs.py $(LOWPOWER_CONFIG) > $(SIGNOFF_LOWPOWER_INPUTS)
	signoff run $(LOWPOWER_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/pdc_slice_$(LOWPOWER_NAME).log 2>&1; \
	  status=$$?; tail -n 4 $(SIGNOFF_LOGS)/pdc_slice_$(LOWPOWER_NAME).log; exit $$status

signoff-spef-lowpower:
	mkdir -p $(LOWPOWER_CHECKS)/spef
	cp $(SIGNOFF_LOWPOWER_SPEF)/slow_1p08V_125C.spef $(LOWPOWER_CHECKS)/spef/slow.spef
	cp $(SIGNOFF_LOWPOWER_SPEF)/typ_1p20V_25C.spef $(LOWPOWER_CHECKS)/spef/typ.spef
	cp $(SIGNOFF_LOWPOWER_SPEF)/fast_1p32V_m40C.spef $(LOWPOWER_CHECKS)/spef/fast.spef

# the own checks as on the compact, with the mean-arrival rule and its kept case, the differential
# test of the palette word reuse, and the abstract against the compact's with no difference allowed
own-checks-lowpower:
	$(MAKE) own-checks check-clock-mean-bad VARIANT=$(LOWPOWER_NAME) OUTLINE_BAD_FAILS="die_width band"
	$(MAKE) check-palette-reuse check-palette-reuse-bad check-lef-lowpower check-lef-lowpower-bad

check-lef-lowpower: views-compact views-lowpower
	python3 scripts/lef_compare.py $(COMPACT_VIEWS)/pdc_slice.lef $(LOWPOWER_VIEWS)/pdc_slice.lef

# kept cases: a west pin and a north pin moved along their edges by one site each
check-lef-lowpower-bad: views-lowpower
	@mkdir -p $(LOWPOWER_CHECKS)/lef_bad
	for pin in inc_valid ring_clk; do \
	  python3 tests/cases/lef_moved_pin/generate.py $(LOWPOWER_VIEWS)/pdc_slice.lef $(LOWPOWER_CHECKS)/lef_bad/$$pin.lef $$pin || exit 1; \
	  ! python3 scripts/lef_compare.py $(COMPACT_VIEWS)/pdc_slice.lef $(LOWPOWER_CHECKS)/lef_bad/$$pin.lef \
	    > $(LOWPOWER_CHECKS)/lef_bad/$$pin.log || exit 1; \
	  cat $(LOWPOWER_CHECKS)/lef_bad/$$pin.log; \
	  grep -q "^DIFF pin $$pin: moved" $(LOWPOWER_CHECKS)/lef_bad/$$pin.log || exit 1; \
	  grep -q "^LEF comparison FAIL: 1 differences$$" $(LOWPOWER_CHECKS)/lef_bad/$$pin.log || exit 1; \
	done

# CI: the testbench, coverage and mutants at LOW_POWER = 1, the derivative through global placement,
# its equivalence with the RTL at that value, and its constraints and taps
ci-lowpower:
	signoff run $(LOWPOWER_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-lowpower-bench
	$(MAKE) place equivalence VARIANT=$(LOWPOWER_NAME)
	signoff run $(LOWPOWER_CONFIG) --early build/pdc_slice_$(LOWPOWER_NAME)/placed.def -j 4 --out build/signoff/ci-lowpower-early

# ECO revisions: the base sources with the patches of eco/ applied in order, rev1 after ECO 1 and
# rev2 after both, rev3 after ECO 3 too. Files whose content is unchanged keep their dates.
ECO1_PATCHES := eco/eco1_slot_reservation.patch
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2_saturation_flag.patch
ECO3_PATCHES := $(ECO2_PATCHES) eco/eco3_reservation_period.patch

define eco_copy
	rm -rf $(ECO_DIR)/$(1).next && mkdir -p $(ECO_DIR)/$(1).next $(ECO_DIR)/$(1)
	cp -r rtl tb $(ECO_DIR)/$(1).next/
	for patch in $(2); do patch -s -p1 -d $(ECO_DIR)/$(1).next < $$patch || exit 1; done
	! find $(ECO_DIR)/$(1).next -name "*.rej" -o -name "*.orig" | grep .
	rsync -rc --delete $(ECO_DIR)/$(1).next/rtl $(ECO_DIR)/$(1).next/tb $(ECO_DIR)/$(1)/
	rm -rf $(ECO_DIR)/$(1).next
endef

# ECO 3's RTL with RESERVE held at its reset value against ECO 2's, by the open synthesis suite's
# equivalence passes; the kept case holds it at 1 (every second slot) and must not prove
RESET_EQUIV_DIR := build/eco/reset_equiv
RESET_EQUIV_MODELS := --model $(BANK)=$(KIT)/sg13g2_sram/verilog/$(BANK).v \
  --model $(PALETTE)=$(KIT)/sg13g2_sram/verilog/$(PALETTE).v \
  --clock-gate sg13g2_slgcp_1=$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
define reset_equiv
	@mkdir -p $(RESET_EQUIV_DIR)
	$(PYTHON_EXE) scripts/blackbox_stub.py $(RESET_EQUIV_MODELS) --output $(RESET_EQUIV_DIR)/models.v
	sed -e "s#@STUBS@#$(RESET_EQUIV_DIR)/models.v#" -e "s#@FIELD@#$(1)#" \
	  -e "s#@GOLD@#$(sort $(wildcard $(ECO_DIR)/rev2/rtl/*.sv))#" -e "s#@GATE@#$(sort $(wildcard $(ECO_DIR)/rev3/rtl/*.sv))#" \
	  scripts/eco3_reset_equiv.ys > $(RESET_EQUIV_DIR)/$(2).ys
endef
.PHONY: equivalence-eco3-reset equivalence-eco3-reset-bad
equivalence-eco3-reset: eco-sources
	$(call reset_equiv,2'b00,reset)
	yosys -q -l $(RESET_EQUIV_DIR)/reset.log $(RESET_EQUIV_DIR)/reset.ys > /dev/null || { tail -20 $(RESET_EQUIV_DIR)/reset.log; exit 1; }
	@grep "Equivalence successfully proven" $(RESET_EQUIV_DIR)/reset.log
equivalence-eco3-reset-bad: eco-sources
	$(call reset_equiv,2'b01,reset_bad)
	! yosys -q -l $(RESET_EQUIV_DIR)/reset_bad.log $(RESET_EQUIV_DIR)/reset_bad.ys > /dev/null
	@grep "Of those cells" $(RESET_EQUIV_DIR)/reset_bad.log | tail -1
	@echo "kept case: RESERVE held at 1 does not prove, as it must not"

# ECO 3's write cycle and read-back: its configuration registers and a slot arbiter against the
# specification's model, proven by the model checker; the kept case takes a write in its own cycle,
# and must fail with a counterexample
WRITE_CYCLE_DIR := $(ECO_DIR)/write_cycle
define write_cycle_job
	@mkdir -p $(WRITE_CYCLE_DIR)
	sed -e "s#@ROOT@#$(CURDIR)#" -e "s#@RTL@#$(ECO_DIR)/rev3/rtl#" -e "s#@DEFINE@#$(1)#" \
	  scripts/eco3_write_cycle.sby > $(WRITE_CYCLE_DIR)/$(2).sby
endef
.PHONY: check-eco3-write-cycle check-eco3-write-cycle-bad
check-eco3-write-cycle: eco-sources
	$(call write_cycle_job,,proof)
	cd $(WRITE_CYCLE_DIR) && timeout 600 sby -f proof.sby > proof.log 2>&1 || { tail -20 $(WRITE_CYCLE_DIR)/proof.log; exit 1; }
	@grep "DONE (PASS" $(WRITE_CYCLE_DIR)/proof.log
check-eco3-write-cycle-bad: eco-sources
	$(call write_cycle_job,-DEARLY,early)
	cd $(WRITE_CYCLE_DIR) && ! timeout 600 sby -f early.sby > early.log 2>&1
	@grep "Assert failed" $(WRITE_CYCLE_DIR)/early.log | head -1
	@grep -q "DONE (FAIL" $(WRITE_CYCLE_DIR)/early.log
	@echo "kept case: a model that takes the write in its own cycle fails, as it must"

eco-sources:
	$(call eco_copy,rev1,$(ECO1_PATCHES))
	$(call eco_copy,rev2,$(ECO2_PATCHES))
	$(call eco_copy,rev3,$(ECO3_PATCHES))
