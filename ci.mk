# Continuous integration: the function checks, the flow at full size as far as it reaches,
# through detailed routing, the early constraint run on the placed design, the equivalence proof and the gates

CI_OUT := build/ci
CI_LAST := route
CI_THREADS := 8

# The thread count is one of each stage's inputs, so every make call here names the same one
CI_SETTINGS := SYNTH_THREADS=$(CI_THREADS) PNR_THREADS=$(CI_THREADS)

.PHONY: ci ci-function ci-layout ci-early ci-gate check-chains

ci: ci-function ci-layout ci-early ci-gate equiv

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants -j $(CI_THREADS) --out $(CI_OUT)/function

ci-layout:
	$(MAKE) $(CI_LAST) check cell_mix STAGE=$(CI_LAST) $(CI_SETTINGS)
	python3 scripts/flow_gate.py signoff/pending --check scan_chains $(MAKE) check-chains $(CI_SETTINGS)

ci-early: ci-layout
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def --out $(CI_OUT)/early

ci-gate: ci-layout
	python3 scripts/flow_gate.py signoff/pending $(BUILD)/route/reports/route.txt $(BUILD)/route/reports/route_drc.rpt

# Scan chains of the placed design against their targets
check-chains: $(BUILD)/place/$(DESIGN).odb
	CHAINS_DEF=$(BUILD)/place/$(DESIGN).def CHAINS_DIR=$(BUILD)/place/scan \
	openroad -no_init -exit scripts/check_chains.tcl > $(BUILD)/place/reports/check_chains.txt 2>&1; \
	status=$$?; tail -12 $(BUILD)/place/reports/check_chains.txt; exit $$status
