# Hillock-CCV: synthesis and layout of the ccv level
DESIGN := ccv
BUILD := build/$(DESIGN)

include tools/tools.mk
include tools/scripts.mk

RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW := flow/lib.tcl flow/$(DESIGN)/config.tcl
SCAN_SWAP := $(wildcard flow/scan/swap.tcl flow/scan/scan_clock.tcl)
SCAN_STITCH := $(wildcard flow/scan/stitch.tcl flow/scan/chain_order.tcl flow/scan/scan_clock.tcl)

# LANES=N overrides the RTL's default
PARAMETERS := $(if $(LANES),LANES=$(LANES))

.PHONY: synth floorplan pdn ir place early check cell_mix FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb

# $(call inputs,STAGE,FILES,SETTINGS,EARLIER): STAGE/inputs.sha holds the hash of the files and
# settings. It is rewritten only when these change, so a stage is redone when the content of
# its inputs changes, never for a new date alone. EARLIER is built first.
define inputs
$(BUILD)/$(1)/inputs.sha: FORCE | $(4)
	@mkdir -p $$(@D)/reports
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
$(eval $(call inputs,synth,$(RTL) $(CONSTRAINTS) $(SYNTH_TOOL_FILES),$(PARAMETERS) $(SYNTH_SETTINGS)))
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	$(call run_synth,$(DESIGN),$(RTL),constraints/$(DESIGN)_func.sdc,$@,$(BUILD)/synth/reports,$(PARAMETERS))

# Layout stages, each from the database of the one before
define stage
$(eval $(call inputs,$(1),$(2) $(FLOW) flow/$(DESIGN)/$(1).tcl $(CONSTRAINTS) $(PNR_TOOL_FILES) $(3),$(TOOL_SETTINGS),$(2)))
$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha
	FLOW_DESIGN=$(DESIGN) FLOW_BUILD=$(BUILD) FLOW_STAGE=$(1) FLOW_INPUT=$(2) \
	$$(call run_stage,flow/$(DESIGN)/$(1).tcl,$(BUILD)/$(1)/reports/$(1).log)
endef

# Pins come from the committed pin file where it exists
PIN_FILE := flow/$(DESIGN)/pins.txt
PINS := flow/pins.tcl $(wildcard $(PIN_FILE))

$(eval $(call stage,floorplan,$(BUILD)/synth/$(DESIGN).v,$(SCAN_SWAP) $(PINS)))
$(eval $(call stage,pdn,$(BUILD)/floorplan/$(DESIGN).odb))
$(eval $(call stage,place,$(BUILD)/pdn/$(DESIGN).odb,$(SCAN_STITCH) flow/$(DESIGN)/spares.tcl))

# Static IR drop of the grid at the estimated peak load
ir: $(BUILD)/ir/reports/ir.txt
$(eval $(call inputs,ir,$(BUILD)/pdn/$(DESIGN).odb $(FLOW) flow/$(DESIGN)/ir.tcl $(PNR_TOOL_FILES),$(TOOL_SETTINGS),$(BUILD)/pdn/$(DESIGN).odb))
$(BUILD)/ir/reports/ir.txt: $(BUILD)/ir/inputs.sha
	FLOW_DESIGN=$(DESIGN) FLOW_BUILD=$(BUILD) FLOW_STAGE=ir FLOW_INPUT=$(BUILD)/pdn/$(DESIGN).odb \
	$(call run_stage,flow/$(DESIGN)/ir.tcl,$(BUILD)/ir/reports/ir.log)

# Drop of the routed level with the bump array moved half a pitch in x, in y and in both: the
# sign-off's own drop check on copies of its configuration that differ only in the sources
IR_OFFSETS := x y xy
.PHONY: ir-offsets
ir-offsets: $(BUILD)/pdn/$(DESIGN).odb
	status=0; for offset in $(IR_OFFSETS); do \
	    python3 scripts/bump_variant.py signoff/$(DESIGN).toml $(BUILD)/pdn/reports/power_sources_$$offset.toml \
	        $(BUILD)/ir_offsets/$(DESIGN)_$$offset.toml || exit 1; \
	    signoff run $(BUILD)/ir_offsets/$(DESIGN)_$$offset.toml --only ir -j $(SIGNOFF_THREADS) \
	        --out build/signoff/ir-$$offset > $(BUILD)/ir_offsets/ir_$$offset.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|SIGNOFF)|ir' $(BUILD)/ir_offsets/ir_$$offset.log; \
	done; exit $$status

# Constraints and taps of the placed design, before routing
early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def --out build/flow/early

# Floorplan targets of the placed design and the flow's settings
CHECK_STAGE := place
CHECK_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
check: $(BUILD)/$(CHECK_STAGE)/$(DESIGN).odb
	CHECK_DB=$(BUILD)/$(CHECK_STAGE)/$(DESIGN).odb CHECK_NETLIST=$(CHECK_NETLIST) \
	$(call run_stage,scripts/check_floorplan.tcl,$(BUILD)/$(CHECK_STAGE)/reports/check_floorplan.txt); \
	status=$$?; grep -E "pass|FAIL|check" $(BUILD)/$(CHECK_STAGE)/reports/check_floorplan.txt; exit $$status

# Pin file from the final layout, which the floorplan then places pins from
.PHONY: pin-file
pin-file: $(BUILD)/final/$(DESIGN).odb
	PIN_DB=$< PIN_FILE=$(PIN_FILE) \
	$(call run_stage,scripts/write_pin_file.tcl,$(BUILD)/final/reports/write_pin_file.log); \
	status=$$?; tail -1 $(BUILD)/final/reports/write_pin_file.log; exit $$status

# SLVT share and hold-buffer share of the placed design (STAGE=cts and later once they exist)
STAGE ?= place
cell_mix: $(BUILD)/$(STAGE)/$(DESIGN).odb
	CHECK_DB=$(BUILD)/$(STAGE)/$(DESIGN).odb \
	$(call run_stage,scripts/check_cell_mix.tcl,$(BUILD)/$(STAGE)/reports/cell_mix.txt); \
	status=$$?; grep -E "pass|FAIL|check_cell_mix" $(BUILD)/$(STAGE)/reports/cell_mix.txt; exit $$status

# Revision cells of the final layout: each IDCODE version bit captured from its own tie, the other
# tie unloaded beside it, and the RTL's version; then the check on bad copies of the layout
REVISION_NETLIST ?= $(BUILD)/final/$(DESIGN).v
REVISION_DEF ?= $(BUILD)/final/$(DESIGN).def
.PHONY: check-revision check-revision-faults revision-wire
check-revision:
	python3 scripts/check_revision.py --netlist $(REVISION_NETLIST) --def $(REVISION_DEF) --platform $(PLATFORM_DIR)

check-revision-faults:
	python3 tests/revision_faults/run_faults.py --netlist $(REVISION_NETLIST) --def $(REVISION_DEF) \
	    --platform $(PLATFORM_DIR) --out $(BUILD)/revision_faults

# Netlist TAP runs on copies of the final netlist with version wires moved to the other tie, each
# entry as BITS:EXPECTED:READ. Moving bit 2 alone reads 7, and the three wires of a change from 3
# to 4 read 4. The last run expects 4 from bit 2 alone and must fail.
REVISION_WIRE := $(BUILD)/revision_wire
REVISION_MOVES := 2:7:7 0,1,2:4:4 2:4:7
revision-wire:
	@rm -rf $(REVISION_WIRE) && mkdir -p $(REVISION_WIRE)
	@idcode=$$(python3 scripts/revision_cells.py --netlist $(REVISION_NETLIST) --platform $(PLATFORM_DIR) --idcode) || exit 1; \
	low=$$(echo $${idcode#?} | tr A-F a-f); status=0; \
	for move in $(REVISION_MOVES); do \
	  set -- $$(echo $$move | tr : ' '); copy=$(REVISION_WIRE)/bits_$$(echo $$1 | tr , _).v; \
	  run=$(REVISION_WIRE)/bits_$$(echo $$1 | tr , _)_expect_$$2; \
	  [ -f $$copy ] || python3 scripts/revision_cells.py --netlist $(REVISION_NETLIST) --platform $(PLATFORM_DIR) \
	      --move $$1 -o $$copy || exit 1; \
	  version=$$(python3 scripts/revision_cells.py --netlist $$copy --platform $(PLATFORM_DIR) --version); \
	  $(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$$copy XCHECK_OUT=$$run SIMS_IDCODE=$$2$$low > $$run.log 2>&1; \
	  result=$$?; line="xcheck: IDCODE reads $$3$$low"; [ $$2 = $$3 ] || line="$$line, expected $$2$$low"; \
	  if [ "$$version" != $$3 ]; then echo "revision-wire: bits $$1 moved give version '$$version' in the netlist, not $$3"; status=1; \
	  elif ! grep -q -F -- "$$line" $$run.log; then echo "revision-wire: bits $$1 moved, no '$$line' ($$run.log)"; status=1; \
	  elif [ $$2 = $$3 ] && [ $$result -ne 0 ]; then echo "revision-wire: bits $$1 moved, the run failed ($$run.log)"; status=1; \
	  elif [ $$2 != $$3 ] && [ $$result -eq 0 ]; then echo "revision-wire: bits $$1 moved, the run passed expecting $$2"; status=1; \
	  else echo "revision-wire: bits $$1 moved, expecting version $$2: $$line, run $$([ $$result -eq 0 ] && echo passed || echo failed) as it must"; fi; \
	done; \
	[ $$status -eq 0 ] && echo "revision-wire: pass" || echo "revision-wire: FAIL"; exit $$status

# Spare cells of the final layout against the placement's cluster plan, the spare map of the
# hand-off, and the final netlist without its spares for the equivalence proof. The copy is
# refused when a net of a spare reaches any other cell or a port, so that the proof never drops
# a spare that a fix has connected. It does not wait for the whole check, whose reach items say
# nothing of the logic.
SPARES := $(BUILD)/spares
SPARE_PLAN := $(BUILD)/place/spares/plan.txt
SPARE_MAP := $(SPARES)/$(DESIGN)_spare_map.txt
SPARELESS_NETLIST := $(SPARES)/$(DESIGN)_without_spares.v
.PHONY: check-spares spare-map check-spares-faults
check-spares: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(SPARES)
	CHECK_DB=$< CHECK_PLAN=$(SPARE_PLAN) \
	$(call run_script,scripts/check_spares.tcl,$(SPARES)/check_spares.txt); \
	status=$$?; grep -E "pass|FAIL|check_spares" $(SPARES)/check_spares.txt; exit $$status

spare-map: $(SPARE_MAP)
$(SPARE_MAP): $(BUILD)/final/$(DESIGN).def scripts/spare_map.py
	python3 scripts/spare_map.py $< -o $@

$(SPARELESS_NETLIST): $(BUILD)/final/$(DESIGN).v scripts/strip_spares.py
	python3 scripts/strip_spares.py $(BUILD)/final/$(DESIGN).v -o $@

# The spare check on a bad copy of the final database for each fault it must find, the map on a
# DEF without spares and the netlist copy on a spare output that drives a register
SPARE_FAULTS := $(BUILD)/spare_faults
SPARE_FAULT_KINDS := cluster untied output clock chain far
check-spares-faults: $(BUILD)/final/$(DESIGN).odb
	rm -rf $(SPARE_FAULTS) && mkdir -p $(SPARE_FAULTS)
	CHECK_DB=$< CHECK_PLAN=$(SPARE_PLAN) $(call run_script,scripts/check_spares.tcl,$(SPARE_FAULTS)/base.txt); true
	for kind in $(SPARE_FAULT_KINDS); do \
	    FAULT_KIND=$$kind FAULT_IN=$< FAULT_PLAN=$(SPARE_PLAN) FAULT_OUT=$(SPARE_FAULTS)/$$kind.odb \
	    FAULT_OUT_PLAN=$(SPARE_FAULTS)/$$kind.plan FAULT_OUT_NETLIST=$(SPARE_FAULTS)/$$kind.v \
	    $(call run_script,tests/spare_faults/make_bad.tcl,$(SPARE_FAULTS)/make_$$kind.log) || exit 1; \
	    [ -f $(SPARE_FAULTS)/$$kind.plan ] || cp $(SPARE_PLAN) $(SPARE_FAULTS)/$$kind.plan; \
	    CHECK_DB=$(SPARE_FAULTS)/$$kind.odb CHECK_PLAN=$(SPARE_FAULTS)/$$kind.plan \
	    $(call run_script,scripts/check_spares.tcl,$(SPARE_FAULTS)/$$kind.txt); echo $$? > $(SPARE_FAULTS)/$$kind.status; \
	done
	grep -v '^ *- spare_' $(BUILD)/final/$(DESIGN).def > $(SPARE_FAULTS)/map_empty.def
	python3 scripts/spare_map.py $(SPARE_FAULTS)/map_empty.def -o $(SPARE_FAULTS)/map_empty.map \
	    > $(SPARE_FAULTS)/map_empty.txt 2>&1; echo $$? > $(SPARE_FAULTS)/map_empty.status
	python3 scripts/strip_spares.py $(SPARE_FAULTS)/output.v -o $(SPARE_FAULTS)/strip_output.out \
	    > $(SPARE_FAULTS)/strip_output.txt 2>&1; echo $$? > $(SPARE_FAULTS)/strip_output.status
	python3 tests/spare_faults/judge.py $(SPARE_FAULTS)

# Stages from the clock tree on
-include flow/backend.mk
-include tools/checks.mk
include tools/sims.mk
-include ci.mk

# Protocol models of the slot protocol, outside CI
.PHONY: model
model:
	model/murphi/run.sh

# SDC of each mode for the hand-off, written from the final database as the layout reads it, so
# that it stands without the sign-off helper
HANDOFF_MODES := func shift capture bist
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(BUILD)/sdc/$(DESIGN)_$(mode).sdc)
$(eval $(call inputs,sdc,$(BUILD)/final/$(DESIGN).odb $(BUILD)/parasitics/$(DESIGN)_SS.spef $(FLOW) \
	flow/$(DESIGN)/sdc.tcl $(CONSTRAINTS) $(PNR_TOOL_FILES) tools/scripts.mk,,$(SPEF)))
$(HANDOFF_SDC) &: $(BUILD)/sdc/inputs.sha
	for mode in $(HANDOFF_MODES); do \
	    FLOW_DESIGN=$(DESIGN) FLOW_BUILD=$(BUILD) FLOW_STAGE=sdc FLOW_MODE=$$mode \
	    FLOW_INPUT=$(BUILD)/final/$(DESIGN).odb \
	    $(call run_script,flow/$(DESIGN)/sdc.tcl,$(BUILD)/sdc/reports/sdc_$$mode.log) || exit 1; \
	done

# TAP register map from the RTL and the final netlist, whose revision cells give the IDCODE
# version, held to the interface document and the specification
TAP_MAP := $(BUILD)/tap/$(DESIGN)_tap_map.txt
TAP_LANES := $(if $(LANES),--lanes $(LANES))
$(TAP_MAP): $(RTL) scripts/tap_map.py scripts/revision_cells.py doc/interface.rst doc/plan.rst $(BUILD)/final/$(DESIGN).v
	python3 scripts/tap_map.py $(TAP_LANES) --doc doc --netlist $(BUILD)/final/$(DESIGN).v --platform $(PLATFORM_DIR) -o $@

# $(call check_sdc,NETLIST,SDC_FILES): each file alone in a fresh timing session, against what the
# layout session applied
HANDOFF_MACROS := fakeregfile_64x64 fakeram_256x128
check_sdc = python3 scripts/check_handoff_sdc.py --netlist $(1) --platform $(PLATFORM_DIR) \
	--macros '$(HANDOFF_MACROS)' --applied $(BUILD)/sdc --log $(BUILD)/sdc/reports/check.log $(2)

# $(call check_tap_map,NETLIST,MAP)
check_tap_map = python3 scripts/tap_map.py $(TAP_LANES) --doc doc --netlist $(1) --platform $(PLATFORM_DIR) --check $(2)

# Hand-off set beside the views: GDS, scan-inserted netlist, parasitics, constraints, chain order,
# the resolved SDC of each mode, the TAP map, the spare map and a manifest (RUN=NAME names the run in it)
HANDOFF := $(BUILD)/handoff
RUN ?=
.PHONY: handoff signoff check-handoff
handoff: gds views $(HANDOFF_SDC) $(TAP_MAP) $(SPARE_MAP)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/constraints $(HANDOFF)/scan
	cp $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).v $(VIEWS) $(SPEF) $(HANDOFF)/
	cp $(CONSTRAINTS) $(HANDOFF)/constraints/
	cp $(BUILD)/place/scan/*.txt $(BUILD)/place/scan/chains.rpt $(HANDOFF)/scan/
	cp $(HANDOFF_SDC) $(TAP_MAP) $(SPARE_MAP) $(HANDOFF)/
	$(call check_sdc,$(HANDOFF)/$(DESIGN).v,$(addprefix $(HANDOFF)/,$(notdir $(HANDOFF_SDC))))
	$(call check_tap_map,$(HANDOFF)/$(DESIGN).v,$(HANDOFF)/$(notdir $(TAP_MAP)))
	python3 scripts/handoff_manifest.py --run '$(RUN)' $(if $(MANIFEST_REPO),--repo $(MANIFEST_REPO)) $(HANDOFF)

# The hand-off SDC and TAP map of the final layout, then both checks on bad copies of their inputs
check-handoff: $(HANDOFF_SDC) $(TAP_MAP)
	$(call check_sdc,$(BUILD)/final/$(DESIGN).v,$(HANDOFF_SDC))
	$(call check_tap_map,$(BUILD)/final/$(DESIGN).v,$(TAP_MAP))
	python3 tests/handoff_faults/run_faults.py --sdc-dir $(BUILD)/sdc --map $(TAP_MAP) \
	    --netlist $(BUILD)/final/$(DESIGN).v --platform $(PLATFORM_DIR) --macros '$(HANDOFF_MACROS)' \
	    --out $(BUILD)/handoff_faults

# The LEF's size and pins held to release 1.1's, so that the chip top keeps its floorplan and pins.
# The reference is written from 1.1's hand-off LEF by scripts/lef_pin_abstract.py.
.PHONY: lef-pins
lef-pins:
	python3 scripts/lef_pins_same.py flow/$(DESIGN)/release_1.1_pins.lef $(BUILD)/views/$(DESIGN).lef

# The README picture and the floorplan figure, drawn from the final DEF, then both scripts on bad
# copies of their inputs: each must stop for its own fault (tests/picture_faults)
.PHONY: check-picture
check-picture: picture
	python3 tests/picture_faults/run_faults.py --def $(BUILD)/final/$(DESIGN).def \
	    --outline $(BUILD)/floorplan/reports/outline.txt --platform $(PLATFORM_DIR) --out $(BUILD)/picture_faults

# Whole sign-off from a clean checkout: the ccv level to GDS with its views and hand-off, the
# project's own checks, each held to signoff/pending under its own key, then one sign-off run. Its
# figures are held to runs/signoff.csv; a release run passes --release, and a run that records the
# figures anew passes --record.
SIGNOFF_THREADS ?= 4
SIGNOFF_FLAGS ?=
OWN_CHECKS := floorplan:check cell_mix:cell_mix scan_chains:check-chains clock_tree:check-clock \
	scan_shift:scan-shift bist_netlist:bist-netlist xcheck:xcheck sims_faults:sims-faults \
	review_faults:review-faults equivalence:equiv-final check_faults:check-faults \
	check_picture:check-picture view_faults:view-faults check_handoff:check-handoff \
	lef_pins:lef-pins spares:check-spares spares_faults:check-spares-faults revision:check-revision \
	revision_faults:check-revision-faults revision_wire:revision-wire
.PHONY: own-checks signoff
own-checks: handoff
	status=0; for entry in $(OWN_CHECKS); do \
	    python3 scripts/flow_gate.py signoff/pending --check $${entry%%:*} $(MAKE) $${entry##*:} STAGE=final || status=1; \
	done; \
	exit $$status

signoff:
	status=0; \
	$(MAKE) own-checks || status=1; \
	mkdir -p build/signoff; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/signoff/$(DESIGN).log 2>&1 || status=1; \
	cat build/signoff/$(DESIGN).log; \
	exit $$status

# The two view comparisons on bad copies of small views (tests/view_faults)
.PHONY: view-faults
view-faults:
	python3 tests/view_faults/run_faults.py --out $(BUILD)/view_faults

# The own layout checks and the flow gate on bad copies of their inputs: each must fail, with the
# failure that its copy plants (tests/check_faults)
FAULTS := $(BUILD)/check_faults
.PHONY: check-faults
check-faults: $(BUILD)/place/$(DESIGN).odb $(BUILD)/final/$(DESIGN).odb $(SPEF)
	rm -rf $(FAULTS) && mkdir -p $(FAULTS)
	for entry in floorplan:place:odb routed:final:odb cell_mix:final:odb clock:final:odb chains:place:def \
	    spare_chain:place:def; do \
	    set -- $$(echo $$entry | tr : ' '); \
	    FAULT_KIND=$$1 FAULT_IN=$(BUILD)/$$2/$(DESIGN).odb FAULT_OUT=$(FAULTS)/$$1.$$3 \
	    $(call run_stage,tests/check_faults/make_bad.tcl,$(FAULTS)/make_$$1.log) || exit 1; \
	done
	CHECK_DB=$(FAULTS)/floorplan.odb CHECK_NETLIST=$(BUILD)/synth/$(DESIGN).v \
	$(call run_stage,scripts/check_floorplan.tcl,$(FAULTS)/floorplan.txt); echo $$? > $(FAULTS)/floorplan.status
	CHECK_DB=$(FAULTS)/routed.odb CHECK_NETLIST=$(BUILD)/synth/$(DESIGN).v \
	$(call run_stage,scripts/check_floorplan.tcl,$(FAULTS)/routed.txt); echo $$? > $(FAULTS)/routed.status
	CHECK_DB=$(FAULTS)/cell_mix.odb \
	$(call run_stage,scripts/check_cell_mix.tcl,$(FAULTS)/cell_mix.txt); echo $$? > $(FAULTS)/cell_mix.status
	CHECK_DB=$(FAULTS)/clock.odb CHECK_CORNER=SS CHECK_SPEF=$(BUILD)/parasitics/$(DESIGN)_SS.spef \
	$(call run_stage,scripts/check_clock.tcl,$(FAULTS)/clock.txt); echo $$? > $(FAULTS)/clock.status
	CHAINS_DEF=$(FAULTS)/chains.def CHAINS_DIR=$(BUILD)/place/scan \
	openroad -no_init -exit scripts/check_chains.tcl > $(FAULTS)/chains.txt 2>&1; echo $$? > $(FAULTS)/chains.status
	CHAINS_DEF=$(FAULTS)/spare_chain.def CHAINS_DIR=$(BUILD)/place/scan \
	openroad -no_init -exit scripts/check_chains.tcl > $(FAULTS)/spare_chain.txt 2>&1; echo $$? > $(FAULTS)/spare_chain.status
	printf 'worst slack max -3.0\nworst slack min 5.0\n' > $(FAULTS)/setup.rpt
	printf 'worst slack max 3.0\nworst slack min -1.0\n' > $(FAULTS)/hold.rpt
	printf 'worst slack max 3.0\nworst slack min 5.0\n' > $(FAULTS)/clean.rpt
	printf 'violation type: Short\n' > $(FAULTS)/markers.rpt
	: > $(FAULTS)/empty.pending
	python3 scripts/flow_gate.py $(FAULTS)/empty.pending $(FAULTS)/setup.rpt > $(FAULTS)/gate_setup.txt 2>&1; echo $$? > $(FAULTS)/gate_setup.status
	python3 scripts/flow_gate.py $(FAULTS)/empty.pending $(FAULTS)/hold.rpt > $(FAULTS)/gate_hold.txt 2>&1; echo $$? > $(FAULTS)/gate_hold.status
	python3 scripts/flow_gate.py $(FAULTS)/empty.pending $(FAULTS)/clean.rpt $(FAULTS)/markers.rpt > $(FAULTS)/gate_drc.txt 2>&1; echo $$? > $(FAULTS)/gate_drc.status
	python3 scripts/flow_gate.py $(FAULTS)/empty.pending --check scan_chains false > $(FAULTS)/gate_check.txt 2>&1; echo $$? > $(FAULTS)/gate_check.status
	python3 tests/check_faults/judge.py $(FAULTS)
