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

# Synthesis of the patched RTL with 1.0's script, constraints and settings
# $(call eco_synth,FOLDER,TREE): TREE/rtl is listed when the recipe runs, after the tree is
# patched, so that a file that a patch adds is synthesized too. FOLDER/inputs.sha changes only
# with the content of the inputs.
eco_rtl = $(sort $(shell ls $(1)/rtl/*.sv))

define eco_synth
$(1)/inputs.sha: FORCE | $(2)/.patched
	@mkdir -p $$(@D)/reports
	@{ sha256sum $$(call eco_rtl,$(2)) $(CONSTRAINTS) $(SYNTH_TOOL_FILES); echo '$(PARAMETERS) $(SYNTH_SETTINGS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/$(DESIGN).v: $(1)/inputs.sha
	$$(call run_synth,$(DESIGN),$$(call eco_rtl,$(2)),constraints/$(DESIGN)_func.sdc,$$@,$(1)/reports,$(PARAMETERS))
endef

ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v
$(eval $(call eco_synth,$(ECO_BUILD)/synth,$(ECO_TREE)))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# The patched netlist against 1.0's, register by register. Every point where they differ is
# listed, and the list must be exactly the expected one.
ECO_EXPECTED := eco/$(ECO)/changed_points.txt

.PHONY: eco-compare
eco-compare: $(BUILD)/synth/$(DESIGN).v $(ECO_NETLIST)
	$(call compare_netlists,$(BUILD)/synth/$(DESIGN).v,$(ECO_NETLIST),$(ECO_EXPECTED),$(ECO_BUILD)/compare)

# The patched netlist against the patched RTL, which the final netlist of the ECO is held to
.PHONY: eco-equiv
eco-equiv: $(ECO_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(ECO_NETLIST) EQUIV_SOURCES='$(call eco_rtl,$(ECO_TREE))' \
	    EQUIV_AGAINST= EQUIV_SCAN= EQUIV_STAGES= EQUIV_WORK=$(ECO_BUILD)/equiv

# The comparison on patched RTL with one unintended change more (eco/ccv_eco1/faults). Each
# must fail, with the lines of its .expect file, and an undecided proof does not count.
ECO_FAULTS := $(basename $(notdir $(wildcard eco/$(ECO)/faults/*.patch)))
ECO_FAULT_BUILD := $(ECO_BUILD)/compare_faults

$(ECO_FAULT_BUILD)/%/tree/.patched: eco/$(ECO)/faults/%.patch $(ECO_TREE)/.patched
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(ECO_TREE)/rtl $(@D)/
	patch -d $(@D) -p1 --batch --no-backup-if-mismatch < $<
	touch $@

$(foreach fault,$(ECO_FAULTS),$(eval $(call eco_synth,$(ECO_FAULT_BUILD)/$(fault)/synth,$(ECO_FAULT_BUILD)/$(fault)/tree)))

.PHONY: eco-compare-faults
eco-compare-faults: $(BUILD)/synth/$(DESIGN).v $(foreach fault,$(ECO_FAULTS),$(ECO_FAULT_BUILD)/$(fault)/synth/$(DESIGN).v)
	@[ -n "$(ECO_FAULTS)" ] || { echo "eco-compare-faults: no faults in eco/$(ECO)/faults"; exit 1; }
	@status=0; for fault in $(ECO_FAULTS); do \
	  folder=$(ECO_FAULT_BUILD)/$$fault; log=$$folder/compare.log; \
	  $(call compare_netlists,$(BUILD)/synth/$(DESIGN).v,$$folder/synth/$(DESIGN).v,$(ECO_EXPECTED),$$folder/compare) > $$log 2>&1; \
	  result=$$?; missing=0; [ -s eco/$(ECO)/faults/$$fault.expect ] || missing=1; \
	  while read -r line; do grep -q -F -- "$$line" $$log || missing=1; done < eco/$(ECO)/faults/$$fault.expect; \
	  if [ $$result -eq 0 ]; then echo "eco-compare-faults: the comparison passed on $$fault, which it must not"; status=1; \
	  elif [ $$result -ne 1 ]; then echo "eco-compare-faults: the comparison gave no answer on $$fault (exit $$result, $$log)"; status=1; \
	  elif [ $$missing -ne 0 ]; then echo "eco-compare-faults: the comparison failed on $$fault, but not for its fault ($$log)"; status=1; \
	  else echo "eco-compare-faults: the comparison failed on $$fault as it must"; grep -F -f eco/$(ECO)/faults/$$fault.expect $$log | sed 's/^/  /'; fi; \
	done; exit $$status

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
	CHECK_NETLIST=$(abspath $(BUILD)/synth/$(DESIGN).v) MANIFEST_REPO=$(CURDIR)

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
ECO_TOP_CHECKS := compare:eco-compare compare_faults:eco-compare-faults equivalence:eco-equiv \
	equivalence_final:eco-equiv-final lef_pins:eco-lef-pins picture:eco-picture
.PHONY: eco-checks
eco-checks: eco-handoff eco-synth
	status=0; for entry in $(ECO_OWN_CHECKS); do \
	    python3 scripts/flow_gate.py signoff/pending --check eco1_$${entry%%:*} \
	        $(ECO_MAKE) $${entry##*:} STAGE=final || status=1; \
	done; \
	for entry in $(ECO_TOP_CHECKS); do \
	    python3 scripts/flow_gate.py signoff/pending --check eco1_$${entry%%:*} $(MAKE) $${entry##*:} || status=1; \
	done; \
	exit $$status

# The ECO's final netlist, chains stitched and scan_en held low, against the patched synthesized
# netlist, register by register
.PHONY: eco-equiv-final
eco-equiv-final: $(ECO_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(ECO_BUILD)/final/$(DESIGN).v EQUIV_AGAINST=$(ECO_NETLIST) EQUIV_SCAN=1 \
	    EQUIV_SOURCES='$(call eco_rtl,$(ECO_TREE))' EQUIV_STAGES= EQUIV_WORK=$(ECO_BUILD)/equiv_final

# The LEF abstract of 1.1 has 1.0's size and pins
.PHONY: eco-lef-pins
eco-lef-pins:
	python3 scripts/lef_pins_same.py $(BUILD)/views/$(DESIGN).lef $(ECO_BUILD)/views/$(DESIGN).lef

# Picture of the ECO's cells among the 1.0 cells around them, from the ECO's final DEF; the script
# must stop on 1.0's DEF, which has none of them
.PHONY: eco-picture
eco-picture:
	klayout -zz -r flow/$(DESIGN)/eco1_picture.py -rd design=$(DESIGN) -rd platform=$(PLATFORM_DIR) \
	    -rd def_file=$(ECO_BUILD)/final/$(DESIGN).def -rd out=$(ECO_BUILD)/final/$(ECO)_cells.png \
	    > $(ECO_BUILD)/final/reports/eco1_picture.log 2>&1; \
	status=$$?; tail -1 $(ECO_BUILD)/final/reports/eco1_picture.log; [ $$status -eq 0 ] || exit 1
	if klayout -zz -r flow/$(DESIGN)/eco1_picture.py -rd design=$(DESIGN) -rd platform=$(PLATFORM_DIR) \
	    -rd def_file=$(BUILD)/final/$(DESIGN).def -rd out=$(ECO_BUILD)/final/reports/no_eco.png \
	    > $(ECO_BUILD)/final/reports/eco1_picture_fault.log 2>&1; then \
	    echo "eco-picture: drew 1.0's DEF, which has no ECO cells"; exit 1; \
	else grep "no ECO cells" $(ECO_BUILD)/final/reports/eco1_picture_fault.log; fi
