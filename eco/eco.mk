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
