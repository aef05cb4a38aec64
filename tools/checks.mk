# Equivalence proof by eqcheck and four-state reset check by poppy, for the Makefile

.PHONY: equiv

# Netlist under proof; a netlist with stitched chains needs EQUIV_SCAN=1. EQUIV_AGAINST names a
# netlist to prove it against, register by register, in place of the RTL.
EQUIV_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
EQUIV_AGAINST ?=
EQUIV_SCAN ?=
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 600
EQUIV_WORK ?= build/equiv/$(notdir $(patsubst %/,%,$(dir $(EQUIV_NETLIST))))

# RTL files in place of those of design.json, such as the patched copy of an ECO
EQUIV_SOURCES ?=

# Stages of the run that wrote the netlist, if it kept them; they only guide the search
EQUIV_STAGES ?= $(wildcard $(BUILD)/synth/stages)

# One proof for the top and one for each build of a module that synthesis kept
equiv: $(EQUIV_NETLIST)
	python3 tools/eqcheck/equiv.py --netlist $(EQUIV_NETLIST) --work $(EQUIV_WORK) \
	  --parameters '$(PARAMETERS)' --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) \
	  $(if $(EQUIV_STAGES),--stages $(EQUIV_STAGES)) $(if $(EQUIV_SCAN),--scan) \
	  $(if $(EQUIV_AGAINST),--against $(EQUIV_AGAINST)) $(if $(EQUIV_SOURCES),--sources $(EQUIV_SOURCES))

# The final netlist in two proofs: the synthesized netlist against the RTL, then the final
# netlist, chains stitched and scan_en held low, against the synthesized one. The second proof
# reads a copy without the spare cells, whose flops and clock gates have no partner. The copy is
# refused when a net of a spare reaches any other cell or a port.
.PHONY: equiv-final
equiv-final:
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/synth/$(DESIGN).v EQUIV_AGAINST= EQUIV_SCAN=
	$(MAKE) $(SPARELESS_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(SPARELESS_NETLIST) EQUIV_WORK=build/equiv/final \
	    EQUIV_AGAINST=$(BUILD)/synth/$(DESIGN).v EQUIV_SCAN=1
