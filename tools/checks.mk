# Equivalence proof by eqcheck and four-state reset check by poppy, for the Makefile

.PHONY: equiv xcheck

# Netlist under proof; a netlist with stitched chains needs EQUIV_SCAN=1
EQUIV_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
EQUIV_SCAN ?=
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 3600

# Stages of the run that wrote the netlist; without them the proof synthesizes again to get them
EQUIV_STAGES ?= $(wildcard $(BUILD)/synth/stages)

equiv: $(EQUIV_NETLIST)
	python3 tools/eqcheck/equiv.py --netlist $(EQUIV_NETLIST) --work build/equiv/$(notdir $(patsubst %/,%,$(dir $(EQUIV_NETLIST)))) \
	  --parameters '$(PARAMETERS)' --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) \
	  $(if $(EQUIV_STAGES),--stages $(EQUIV_STAGES)) $(if $(EQUIV_SCAN),--scan)

XCHECK_NETLIST ?= $(BUILD)/synth/$(DESIGN).v

xcheck: $(XCHECK_NETLIST)
	python3 tools/xcheck/xcheck.py --flow-home $(FLOW_HOME) --out build/equiv/xcheck $(XCHECK_NETLIST)
