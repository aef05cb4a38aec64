# Release 1.1, the functional ECO on the routed ccv level, included by the Makefile.
# rtl/, tb/ and the release 1.0 scripts stay as they are. The change to the RTL, the
# testbench, the cases, the reference model and the own checks is a set of patches in
# eco/ccv_eco1/, applied in order to a copy of the tree in build/ccv_eco1/tree.

ECO := ccv_eco1
ECO_BUILD := build/$(ECO)
ECO_TREE := $(ECO_BUILD)/tree
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))

# Everything that the patched checks read; the run records and the build stay out
ECO_COPIED := Makefile ci.mk design.json constraints doc eco flow macros model rtl scripts tb tests tools

.PHONY: eco-tree
eco-tree: $(ECO_TREE)/.patched

# The copy is made again only when the content of a copied file or a patch changes
$(ECO_BUILD)/tree.sha: FORCE
	@mkdir -p $(@D)
	@find $(ECO_COPIED) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TREE)/.patched: $(ECO_BUILD)/tree.sha
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	tar -cf - --exclude=__pycache__ $(ECO_COPIED) | tar -xf - -C $(ECO_TREE)
	for patch in $(ECO_PATCHES); do \
	    echo "eco-tree: $$patch"; \
	    patch -d $(ECO_TREE) -p1 --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# The ECO stage: 1.0's final database with the change added as new cells, the new registers
# stitched into the chains, the changed nets routed again, and the chain order view written anew
ECO_START := $(BUILD)/final/$(DESIGN).odb
ECO_CHAINS := $(BUILD)/place/scan
ECO_STAGE_FILES := $(FLOW) $(BACKEND) flow/$(DESIGN)/eco1.tcl $(CONSTRAINTS) $(PNR_TOOL_FILES)

.PHONY: eco1
eco1: $(ECO_BUILD)/eco/$(DESIGN).odb

$(ECO_BUILD)/eco/inputs.sha: FORCE | $(ECO_START)
	@mkdir -p $(@D)/reports
	@{ sha256sum $(ECO_START) $(ECO_CHAINS)/chain_*.txt $(ECO_CHAINS)/chains.rpt $(ECO_STAGE_FILES); echo '$(TOOL_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/eco/$(DESIGN).odb: $(ECO_BUILD)/eco/inputs.sha
	FLOW_DESIGN=$(DESIGN) FLOW_BUILD=$(ECO_BUILD) FLOW_STAGE=eco FLOW_INPUT=$(ECO_START) \
	ECO_CHAINS_IN=$(ECO_CHAINS) ECO_CHAINS_OUT=$(ECO_BUILD)/place/scan \
	$(call run_stage,flow/$(DESIGN)/eco1.tcl,$(ECO_BUILD)/eco/reports/eco1.log)

# From the ECO's database on, the level is made by this Makefile in the patched tree, whose RTL,
# own checks and TAP map are release 1.1's, with the ECO's build folder as its own
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_TREE) ECO_RELEASE=$(ECO) BUILD=$(abspath $(ECO_BUILD)) \
	SYNTH_THREADS=$(SYNTH_THREADS) PNR_THREADS=$(PNR_THREADS) SIMS_OUT=$(abspath $(ECO_BUILD))/sims \
	CHECK_NETLIST=$(abspath $(BUILD)/synth/$(DESIGN).v)

.PHONY: eco-final eco-handoff
eco-final: $(ECO_BUILD)/eco/$(DESIGN).odb eco-tree
	$(ECO_MAKE) final gds views picture

eco-handoff: eco-final
	$(ECO_MAKE) handoff RUN='$(RUN)'

# Own checks of release 1.1, on the ECO's final database, netlist and chain order, each held to
# signoff/pending under its own key (eco1_NAME)
ECO_OWN_CHECKS := floorplan:check cell_mix:cell_mix scan_chains:check-chains clock_tree:check-clock \
	scan_shift:scan-shift bist_netlist:bist-netlist xcheck:xcheck sims_faults:sims-faults \
	check_handoff:check-handoff
.PHONY: eco-checks
eco-checks: eco-handoff
	status=0; for entry in $(ECO_OWN_CHECKS); do \
	    python3 scripts/flow_gate.py signoff/pending --check eco1_$${entry%%:*} \
	        $(ECO_MAKE) $${entry##*:} STAGE=final || status=1; \
	done; \
	exit $$status
