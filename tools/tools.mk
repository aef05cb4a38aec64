# Synthesis by gatesyn and layout by laypnr, for the Makefile

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Threads: 4 while developing, 8 for the full-size runs
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4

# Extra words for synthesize, such as -effort high
SYNTH_OPTIONS ?=

# Modules kept whole for the unit-by-unit equivalence proof, such as
# "ccv_multiplier ccv_signed_area"; empty gives a flat netlist
SYNTH_KEEP ?=

# Price of leakage in the choice between flavours; it holds the SLVT share of cells down
SYNTH_LEAK_PRICE ?= 0.06

# Settings that change results, and so belong to a stage's inputs. The synthesis tool gives the
# same netlist at any thread count; the router's placement may differ.
SYNTH_SETTINGS = options="$(SYNTH_OPTIONS)" leak=$(SYNTH_LEAK_PRICE) keep="$(SYNTH_KEEP)"
TOOL_SETTINGS = threads=$(PNR_THREADS)
SYNTH_TOOL_FILES = tools/tools.mk tools/synth.tcl
PNR_TOOL_FILES = tools/tools.mk tools/pnr_hooks.tcl

# $(call run_synth,TOP,FILES,SDC,NETLIST,REPORTS,PARAMETERS)
run_synth = SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' SYNTH_REPORTS='$(5)' \
	SYNTH_PARAMETERS='$(6)' SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_OPTIONS='$(SYNTH_OPTIONS)' \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_KEEP='$(SYNTH_KEEP)' gatesyn tools/synth.tcl > $(5)/synth.log 2>&1

# $(call run_stage,SCRIPT,LOG): one layout stage in a fresh session
run_stage = FLOW_HOOKS=tools/pnr_hooks.tcl laypnr -no_splash -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1
