# proofs from each routed netlist back to its RTL; included by the top Makefile after eco.mk

CHAIN_DIR := $(FLOW_BUILD)/chain
ECO_CHAIN_DIR := $(ECO_DIR)/chain
CHAIN_LIBS := $(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))
ECO_RTL_COPY := $(ECO_DIR)/rev2/rtl
ECO_SYNTH := $(ECO_DIR)/rev2/synth.v
ECO_STAGES := $(ECO_DIR)/rev2/synth/stages
ECO_ROUTED := $(ECO_DIR)/eco2/final.v
WEIGHT_CASE := tests/cases/weight_product_gate

.PHONY: equivalence-chain equivalence-chain-eco equivalence-chain-bad equivalence-chain-all
.NOTPARALLEL: equivalence-chain equivalence-chain-eco equivalence-chain-all

# The netlists are read by content alone and never named as prerequisites, so that no proof can
# start the layout's stages. The RTL proof of flow.mk needs its netlist as a prerequisite, so it
# gets a copy.
$(CHAIN_DIR)/placed.v: FORCE
	@mkdir -p $(@D)
	@cmp -s $(DB_DIR)/placed.v $@ || cp $(DB_DIR)/placed.v $@

$(eval $(call eqcheck_rule,chain/rtl_placed,$(CHAIN_DIR)/placed.v))

# inputs of a netlist proof: $(1) folder, $(2) golden, $(3) candidate, $(4) job, $(5) outputs taken off both
define chain_inputs
	rm -rf $(1) && mkdir -p $(1)/in
	python3 tools/strip_ports.py $(5) < $(2) > $(1)/in/golden.v
	python3 tools/strip_ports.py $(5) < $(3) > $(1)/in/candidate.v
	sed 's|@LIBS@|$(CHAIN_LIBS)|' $(4) > $(1)/job.yaml
endef

# eqcheck refuses paths through the build link, so it runs in the real folder
define netlist_proof
$(1).sum: FORCE
	$$(call content_sum,$(2) $(3) $(4) $(SLOW_LIBS) tools/strip_ports.py,$(EQCHECK) --version && echo outputs off: $(5))

$(1)/passed: $(1).sum
	$(call chain_inputs,$(1),$(2),$(3),$(4),$(5))
	cd -P $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	@grep "Verdict:" $(1)/eqcheck.log
	grep -q "Verdict: EQUIVALENT (exit 0): .* register by register" $(1)/eqcheck.log
	touch $$@
endef

# placed against routed, registers paired and scan chains compared
$(eval $(call netlist_proof,$(CHAIN_DIR)/placed_routed,$(DB_DIR)/placed.v,$(DB_DIR)/final.v,tools/eqcheck_routed.yaml,))

CHAIN_LINKS := $(CHAIN_DIR)/rtl_placed $(CHAIN_DIR)/placed_routed
equivalence-chain: $(addsuffix /passed,$(CHAIN_LINKS))
	python3 tools/chain_summary.py $(CHAIN_LINKS) > $(CHAIN_DIR)/summary.txt; status=$$?; cat $(CHAIN_DIR)/summary.txt; exit $$status

# ECO 2: the patched RTL that eco-sources wrote against its synthesis, with that synthesis' stages as
# hints, then the synthesized netlist against the routed one
$(ECO_CHAIN_DIR)/rtl_synth.sum: FORCE
	$(call content_sum,$(ECO_RTL_COPY)/*.sv $(ECO_SYNTH) $(ECO_STAGES)/* tools/eqcheck_eco_synth.yaml $(SLOW_LIBS),$(EQCHECK) --version && $(GATESYN) --version && echo LANES=$(LANES))

$(ECO_CHAIN_DIR)/rtl_synth/passed: $(ECO_CHAIN_DIR)/rtl_synth.sum
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(GATESYN) ref --top pdc_slice -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS)) --findings $(@D)/findings.txt \
	  -o $(@D)/in/ref.v $(ECO_RTL_COPY)/*.sv > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	cp $(ECO_SYNTH) $(@D)/in/synth.v
	cp -r $(ECO_STAGES) $(@D)/in/stages
	sed 's|@LIBS@|$(CHAIN_LIBS)|' tools/eqcheck_eco_synth.yaml > $(@D)/job.yaml
	cd -P $(@D) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	@grep "Verdict:" $(@D)/eqcheck.log
	grep -q "Verdict: EQUIVALENT (exit 0)" $(@D)/eqcheck.log
	touch $@

# scan_out is taken off both, since only the routed netlist has the chains
$(eval $(call netlist_proof,$(ECO_CHAIN_DIR)/synth_routed,$(ECO_SYNTH),$(ECO_ROUTED),tools/eqcheck_eco_routed.yaml,scan_out))

ECO_CHAIN_LINKS := $(ECO_CHAIN_DIR)/rtl_synth $(ECO_CHAIN_DIR)/synth_routed
equivalence-chain-eco: $(addsuffix /passed,$(ECO_CHAIN_LINKS))
	python3 tools/chain_summary.py $(ECO_CHAIN_LINKS) > $(ECO_CHAIN_DIR)/summary.txt; status=$$?; cat $(ECO_CHAIN_DIR)/summary.txt; \
	  exit $$status

# The spare-cell revision against the ECO revision's synthesis, as ECO 2's routed netlist (the spares'
# outputs reach nothing; its layout is release 1.4's with the core reset mend in metal, so its chains
# are not the ECO revision's); ECO 3 as ECO 2, from its patched RTL to its synthesis on the spare kinds
# and on to its routed netlist.
SPARES_ROUTED := $(ECO_DIR)/spares/final.v
ECO3_RTL_COPY := $(ECO_DIR)/rev3/rtl
ECO3_SYNTH := $(ECO_DIR)/rev3_spare/synth.v
ECO3_STAGES := $(ECO_DIR)/rev3_spare/synth/stages
ECO3_ROUTED := $(ECO_DIR)/eco3/final.v
$(eval $(call netlist_proof,$(ECO_CHAIN_DIR)/synth_routed_spares,$(ECO_SYNTH),$(SPARES_ROUTED),tools/eqcheck_eco_routed.yaml,scan_out))

$(ECO_CHAIN_DIR)/rtl_synth_eco3.sum: FORCE $(ECO3_SYNTH)
	$(call content_sum,$(ECO3_RTL_COPY)/*.sv $(ECO3_SYNTH) $(ECO3_STAGES)/* tools/eqcheck_eco_synth.yaml $(SLOW_LIBS),$(EQCHECK) --version && $(GATESYN) --version && echo LANES=$(LANES))

$(ECO_CHAIN_DIR)/rtl_synth_eco3/passed: $(ECO_CHAIN_DIR)/rtl_synth_eco3.sum
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(GATESYN) ref --top pdc_slice -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS)) --findings $(@D)/findings.txt \
	  -o $(@D)/in/ref.v $(ECO3_RTL_COPY)/*.sv > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	cp $(ECO3_SYNTH) $(@D)/in/synth.v
	cp -r $(ECO3_STAGES) $(@D)/in/stages
	sed 's|@LIBS@|$(CHAIN_LIBS)|' tools/eqcheck_eco_synth.yaml > $(@D)/job.yaml
	cd -P $(@D) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	@grep "Verdict:" $(@D)/eqcheck.log
	grep -q "Verdict: EQUIVALENT (exit 0)" $(@D)/eqcheck.log
	touch $@

$(eval $(call netlist_proof,$(ECO_CHAIN_DIR)/synth_routed_eco3,$(ECO3_SYNTH),$(ECO3_ROUTED),tools/eqcheck_eco_routed.yaml,scan_out))
$(ECO_CHAIN_DIR)/synth_routed_eco3.sum: $(ECO3_SYNTH)

ECO3_CHAIN_LINKS := $(ECO_CHAIN_DIR)/synth_routed_spares $(ECO_CHAIN_DIR)/rtl_synth_eco3 $(ECO_CHAIN_DIR)/synth_routed_eco3
.PHONY: equivalence-chain-eco3 equivalence-chain-eco3-bad
equivalence-chain-eco3: $(addsuffix /passed,$(ECO3_CHAIN_LINKS))
	python3 tools/chain_summary.py $(ECO3_CHAIN_LINKS) > $(ECO_CHAIN_DIR)/summary_eco3.txt; status=$$?; \
	  cat $(ECO_CHAIN_DIR)/summary_eco3.txt; exit $$status

# ECO 3's routed netlist with one weight-product gate changed must not prove against its synthesis: the
# check ends not equivalent, or undecided at that register (the unused spare flops pair with no name)
ECO3_BAD_DIR := $(ECO_CHAIN_DIR)/synth_routed_eco3_bad
$(ECO3_BAD_DIR).sum: FORCE $(ECO3_SYNTH)
	$(call content_sum,$(ECO3_SYNTH) $(ECO3_ROUTED) $(WEIGHT_CASE)/generate.py tools/eqcheck_eco_routed.yaml $(SLOW_LIBS),$(EQCHECK) --version)

$(ECO3_BAD_DIR)/failed: $(ECO3_BAD_DIR).sum
	@mkdir -p $(ECO_CHAIN_DIR)
	python3 $(WEIGHT_CASE)/generate.py --liberty $(firstword $(SLOW_LIBS)) $(ECO3_ROUTED) $(ECO_CHAIN_DIR)/eco3_weight_product_gate.v
	$(call chain_inputs,$(ECO3_BAD_DIR),$(ECO3_SYNTH),$(ECO_CHAIN_DIR)/eco3_weight_product_gate.v,tools/eqcheck_eco_routed.yaml,scan_out)
	cd -P $(ECO3_BAD_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -E "Found difference for PO|suspect|Verdict:" eqcheck.log; [ $$status -ne 0 ]
	! grep -q "Verdict: EQUIVALENT" $(ECO3_BAD_DIR)/eqcheck.log
	grep -qE "Verdict: .*u_compositor.s4_weight_product_q\[[0-9]+\].*data differs|Found difference for PO: u_compositor.s4_weight_product_q" \
	  $(ECO3_BAD_DIR)/eqcheck.log
	touch $@

equivalence-chain-eco3-bad: $(ECO3_BAD_DIR)/failed

# The bad case changes one gate of a weight product in the routed netlist, and the placed-to-routed
# proof must then end not equivalent (exit 1) at a s4_weight_product_q register.
BAD_DIR := $(CHAIN_DIR)/placed_routed_bad
$(BAD_DIR).sum: FORCE
	$(call content_sum,$(DB_DIR)/placed.v $(DB_DIR)/final.v $(WEIGHT_CASE)/generate.py tools/eqcheck_routed.yaml $(SLOW_LIBS),$(EQCHECK) --version)

$(BAD_DIR)/failed: $(BAD_DIR).sum
	@mkdir -p $(CHAIN_DIR)
	python3 $(WEIGHT_CASE)/generate.py --liberty $(firstword $(SLOW_LIBS)) $(DB_DIR)/final.v $(CHAIN_DIR)/weight_product_gate.v
	$(call chain_inputs,$(BAD_DIR),$(DB_DIR)/placed.v,$(CHAIN_DIR)/weight_product_gate.v,tools/eqcheck_routed.yaml,)
	cd -P $(BAD_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -E "Found difference for PO|suspect|Verdict:" eqcheck.log; [ $$status -eq 1 ]
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(BAD_DIR)/eqcheck.log
	grep -q "Found difference for PO: u_compositor.s4_weight_product_q" $(BAD_DIR)/eqcheck.log
	touch $@

equivalence-chain-bad: $(BAD_DIR)/failed

# every delivered netlist; the low-power derivative's chain fails until its netlists exist
equivalence-chain-all:
	$(MAKE) equivalence-chain GRADE= VARIANT=
	$(MAKE) equivalence-chain-eco GRADE= VARIANT=
	$(MAKE) equivalence-chain-eco3 GRADE= VARIANT=
	$(MAKE) equivalence-chain GRADE=$(GRADE_NAME) VARIANT=$(GRADE_NAME)
	$(MAKE) equivalence-chain GRADE= VARIANT=$(COMPACT_NAME)
	$(MAKE) equivalence-chain GRADE= VARIANT=$(LOWPOWER_NAME)
