# Continuous integration: the function checks with coverage, the bench at two and three lanes, the
# review rules against bad copies of the RTL, the flow at full size through detailed routing and
# the ECO stage, the early constraint run on the placed design, the equivalence proofs, the gates,
# the spare and revision checks of the routed level, and the own layout checks on bad copies of
# their inputs

CI_OUT := build/ci
CI_LAST := final
CI_THREADS := 8

# The thread count is one of each stage's inputs, so every make call here names the same one
CI_SETTINGS := SYNTH_THREADS=$(CI_THREADS) PNR_THREADS=$(CI_THREADS)

.PHONY: ci ci-function ci-lanes ci-review ci-layout ci-early ci-gate ci-equiv ci-check-faults check-chains

ci: ci-function ci-lanes ci-review ci-layout ci-early ci-gate ci-equiv ci-check-faults

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/function

# Runs at more than one lane that fail and stay in as listed misses, by name (lanes2_test_lane_hits,
# say); none is listed. A listed run that passes fails the target.
LANES_MISSES :=

# The sign-off runs keep the RTL's default of one lane, so the other lane counts run here
ci-lanes:
	$(MAKE) lanes-bench SIMS_THREADS=$(CI_THREADS) LANES_MISSES="$(LANES_MISSES)"

ci-review:
	$(MAKE) review-faults SIMS_THREADS=$(CI_THREADS)

ci-layout:
	$(MAKE) $(CI_LAST) check cell_mix STAGE=$(CI_LAST) $(CI_SETTINGS)
	$(MAKE) check-spares check-revision $(CI_SETTINGS)
	python3 scripts/flow_gate.py signoff/pending --check scan_chains $(MAKE) check-chains $(CI_SETTINGS)
	$(MAKE) check-handoff $(CI_SETTINGS)

ci-early: ci-layout
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def --out $(CI_OUT)/early

# The synthesized netlist against the RTL, then the final netlist with its chains against it
ci-equiv: ci-layout
	$(MAKE) equiv-final $(CI_SETTINGS)

# The own layout checks, the gate and the picture scripts, each on a bad copy of its input
ci-check-faults: ci-layout
	$(MAKE) check-faults check-picture view-faults check-spares-faults check-revision-faults $(CI_SETTINGS)

# Timing after the ECO stage, and the router's markers of its own detailed route where it ran one
ci-gate: ci-layout
	drc=$(BUILD)/eco/reports/eco_drc.rpt; [ -f $$drc ] || drc=$(BUILD)/route/reports/route_drc.rpt; \
	python3 scripts/flow_gate.py signoff/pending $(BUILD)/eco/reports/eco.txt $$drc

# Scan chains of the placed design (an ECO's final design) against their targets
check-chains: $(BUILD)/$(CHECK_STAGE)/$(DESIGN).odb
	CHAINS_DEF=$(BUILD)/$(CHECK_STAGE)/$(DESIGN).def CHAINS_DIR=$(BUILD)/place/scan \
	openroad -no_init -exit scripts/check_chains.tcl > $(BUILD)/$(CHECK_STAGE)/reports/check_chains.txt 2>&1; \
	status=$$?; tail -12 $(BUILD)/$(CHECK_STAGE)/reports/check_chains.txt; exit $$status
