# pdc_slice: simulation, flow, checks and hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/pdc_slice.toml
SIGNOFF_CORES ?= 8

include tools/flow.mk
-include tools/backend.mk
-include tools/views.mk
-include tools/checks.mk

.PHONY: help model ci-bench ci-place ci-equiv ci-early ci-floorplan ci signoff signoff-run views

help:
	@echo "targets: model synth floorplan place equivalence cts route gds views ci signoff"

# protocol models, outside CI
model:
	$(MAKE) -C model

# continuous integration
ci-bench:
	signoff run $(CONFIG) --only lock,design,bench -j 4 --out build/signoff/ci-bench

ci-place: place placed-picture

ci-equiv: equivalence

ci-early: $(DB_DIR)/placed.def
	signoff run $(CONFIG) --early $(DB_DIR)/placed.def -j 4 --out build/signoff/ci-early

ci-floorplan: check-floorplan check-floorplan-case check-kept-nets

ci: ci-bench ci-place ci-equiv ci-early ci-floorplan

# whole sign-off from a clean checkout: every stage to GDS, the command, then the project's own checks
signoff: gds signoff-run own-checks

signoff-run:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)
