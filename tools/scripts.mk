# Project scripts that run in a layout session of their own, for the Makefile

# They only read a database and write files, so they take few threads. Their thread count is no
# stage input.
SCRIPT_THREADS ?= 2

# $(call run_script,SCRIPT,LOG)
run_script = FLOW_HOOKS=tools/pnr_hooks.tcl laypnr -no_splash -threads $(SCRIPT_THREADS) -exit $(1) > $(2) 2>&1
