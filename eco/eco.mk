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
