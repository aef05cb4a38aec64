# Netlist simulations by poppy, for the Makefile: scan shift, memory BIST and the four-state reset check

.PHONY: scan-shift bist-netlist xcheck

# The netlist is no prerequisite, because its rule would rerun the layout: a missing netlist
# fails the run instead. Each run writes to its own folder under SIMS_OUT.
SIMS_NETLIST ?= $(BUILD)/final/$(DESIGN).v
SIMS_OUT ?= build/sims
SIMS_THREADS ?= 4
SIMS_TIMEOUT ?= 600
SIMS_SEED ?= 1

# The benches expect the IDCODE that the netlist's revision cells give, or SIMS_IDCODE (hex)
SIMS_IDCODE ?=
sim_idcode = $(if $(SIMS_IDCODE),echo $(SIMS_IDCODE),python3 scripts/revision_cells.py --netlist $(1) --platform $(PLATFORM_DIR) --idcode)

# $(call sim_run,BENCH,TOP,NETLIST,FOLDER,PREFIX,VERDICT,PLUSARGS)
sim_run = python3 tools/sims/run.py --netlist $(3) --bench $(1) --top $(2) --out $(4) \
	--prefix '$(5)' --verdict '$(6)' --flow-home $(FLOW_HOME) --seed $(SIMS_SEED) \
	--threads $(SIMS_THREADS) --timeout $(SIMS_TIMEOUT) $(7)

# Chain order view from placement; empty takes the chains from the netlist alone
SCAN_NETLIST ?= $(SIMS_NETLIST)
SCAN_CHAIN_DIR ?= $(BUILD)/place/scan
SCAN_OUT ?= $(SIMS_OUT)/scan_shift

# The shift runs even when the view and the netlist differ, so that both verdicts are seen
scan-shift:
	@rm -rf $(SCAN_OUT); status=0; \
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --view '$(SCAN_CHAIN_DIR)' --out $(SCAN_OUT) || status=1; \
	idcode=$$($(call sim_idcode,$(SCAN_NETLIST))) || status=1; \
	if [ -f $(SCAN_OUT)/chains.txt ] && [ -n "$$idcode" ]; then \
	  $(call sim_run,scripts/scan_shift.sv,scan_shift,$(SCAN_NETLIST),$(SCAN_OUT),scan_shift:,scan_shift: PASS,+chains=$(abspath $(SCAN_OUT))/chains.txt +idcode=$$idcode) || status=1; \
	else status=1; fi; \
	[ $$status -eq 0 ] && echo "scan-shift: pass" || echo "scan-shift: FAIL"; exit $$status

BIST_NETLIST ?= $(SIMS_NETLIST)
BIST_OUT ?= $(SIMS_OUT)/bist_netlist

bist-netlist:
	@rm -rf $(BIST_OUT)
	@idcode=$$($(call sim_idcode,$(BIST_NETLIST))) || { echo "bist_netlist: FAIL, no IDCODE from the revision cells"; exit 1; }; \
	$(call sim_run,scripts/bist_netlist.sv,bist_netlist_tb,$(BIST_NETLIST),$(BIST_OUT),bist_netlist:,bist_netlist: PASS,+idcode=$$idcode)

XCHECK_NETLIST ?= $(SIMS_NETLIST)
XCHECK_OUT ?= $(SIMS_OUT)/xcheck

xcheck:
	@rm -rf $(XCHECK_OUT)
	@idcode=$$($(call sim_idcode,$(XCHECK_NETLIST))) || { echo "xcheck: FAIL, no IDCODE from the revision cells"; exit 1; }; \
	$(call sim_run,scripts/xcheck_tb.sv,xcheck_tb,$(XCHECK_NETLIST),$(XCHECK_OUT),xcheck:,xcheck: pass,+idcode=$$idcode)

# Each check must fail on its own bad copy of the netlist
FAULTS_OUT ?= $(SIMS_OUT)/faults
FAULT_RUNS := scan-shift:scan_swap scan-shift:scan_break scan-shift:scan_spare bist-netlist:bist_stuck \
	xcheck:xcheck_unreset

.PHONY: sims-faults
sims-faults:
	python3 tests/netlist_faults/make_faults.py --netlist $(SIMS_NETLIST) --out $(FAULTS_OUT)
	@status=0; for run in $(FAULT_RUNS); do \
	  target=$${run%%:*}; fault=$${run##*:}; log=$(FAULTS_OUT)/$$fault.log; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target SCAN_CHAIN_DIR= \
	    SCAN_NETLIST=$(FAULTS_OUT)/$$fault.v BIST_NETLIST=$(FAULTS_OUT)/$$fault.v XCHECK_NETLIST=$(FAULTS_OUT)/$$fault.v \
	    SCAN_OUT=$(FAULTS_OUT)/$$fault BIST_OUT=$(FAULTS_OUT)/$$fault XCHECK_OUT=$(FAULTS_OUT)/$$fault > $$log 2>&1; \
	  result=$$?; missing=0; \
	  while read -r line; do grep -q -F -- "$$line" $$log || missing=1; done < $(FAULTS_OUT)/$$fault.expect; \
	  if [ $$result -eq 0 ]; then echo "sims-faults: $$target passed on $$fault.v, which it must not"; status=1; \
	  elif [ $$missing -ne 0 ]; then echo "sims-faults: $$target failed on $$fault.v, but not for its fault ($$log)"; status=1; \
	  else echo "sims-faults: $$target failed on $$fault.v as it must"; grep -F -f $(FAULTS_OUT)/$$fault.expect $$log | head -3 | sed 's/^/  /'; fi; \
	done; exit $$status

# Each review rule's bench run on the RTL by poppy, which must pass, then on its bad copy of
# the RTL, which must fail with the lines that the fault expects
REVIEW_OUT ?= $(SIMS_OUT)/review_faults

# $(call bench_run,RTL,FOLDER,NAME,PLUSARGS)
bench_run = python3 tools/sims/bench.py --rtl $(1) --out $(2) --name $(3) --flow-home '$(FLOW_HOME)' \
	--seed $(SIMS_SEED) --threads $(SIMS_THREADS) --timeout $(SIMS_TIMEOUT) $(4)

.PHONY: review-faults
review-faults:
	@rm -rf $(REVIEW_OUT)
	python3 tests/review_faults/make_faults.py --out $(REVIEW_OUT)
	@status=0; \
	while read -r run; do \
	  name=rtl_$$(echo "$$run" | tr -d '+' | tr -c 'a-z0-9\n' '_'); \
	  if $(call bench_run,rtl,$(REVIEW_OUT)/rtl,$$name,$$run) > /dev/null; then echo "review-faults: $$run passes on the RTL"; \
	  else echo "review-faults: $$run fails on the RTL ($(REVIEW_OUT)/rtl/$$name.log)"; status=1; fi; \
	done < $(REVIEW_OUT)/runs; \
	while read -r fault; do \
	  folder=$(REVIEW_OUT)/$$fault; log=$$folder/$$fault.log; run=$$(cat $$folder/run); \
	  $(call bench_run,$$folder/rtl,$$folder,$$fault,$$run) > /dev/null; \
	  result=$$?; missing=0; \
	  while read -r line; do grep -q -F -- "$$line" $$log || missing=1; done < $$folder/expect; \
	  if [ $$result -eq 0 ]; then echo "review-faults: $$run passed on $$fault, which it must not"; status=1; \
	  elif [ $$missing -ne 0 ]; then echo "review-faults: $$run failed on $$fault, but not for its fault ($$log)"; status=1; \
	  else echo "review-faults: $$run failed on $$fault as it must"; grep -F -f $$folder/expect $$log | head -2 | sed 's/^/  /'; fi; \
	done < $(REVIEW_OUT)/faults; \
	[ $$status -eq 0 ] && echo "review-faults: pass" || echo "review-faults: FAIL"; exit $$status

# The bench on the RTL by poppy at more than one lane, which the sign-off runs cannot set: the polygon
# strip's figure, hits under stalls and behind runs of culled triangles, BIST with and without a
# planted fault, and resets after power-up from random register states. A run is its plusargs joined
# by commas, and random=N starts the design from poppy's random state N.
LANES_OUT ?= $(SIMS_OUT)/lanes
LANES_COUNTS ?= 2 3
LANES_RUNS ?= test=polygon_strip test=lane_hits test=culled_runs test=tap_bist test=bist_fault,macro_fault=sram \
	test=bist_fault,macro_fault=rf test=resets,power_up,random=1 test=configs,power_up,random=4

.PHONY: lanes-bench
lanes-bench:
	@rm -rf $(LANES_OUT); status=0; \
	for lanes in $(LANES_COUNTS); do \
	  for run in $(LANES_RUNS); do \
	    name=lanes$${lanes}_$$(echo "$$run" | tr -c 'a-z0-9\n' '_'); \
	    seed=$$(echo "$$run" | sed -n 's/.*random=\([0-9]*\).*/\1/p'); \
	    plusargs=$$(echo "$$run" | sed 's/,random=[0-9]*//' | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	    $(call bench_run,rtl,$(LANES_OUT),$$name,--define CCV_LANES=$$lanes $${seed:+--random-start $$seed} $$plusargs); \
	    result=$$?; \
	    grep -h -e '^FIGURE' -e '^BENCH FAIL' -e 'ProcAssertFail' $(LANES_OUT)/$$name.log | head -3 | sed 's/^/  /'; \
	    if echo " $(LANES_MISSES) " | grep -q " $$name "; then \
	      if [ $$result -eq 0 ]; then echo "  $$name passes but is a listed miss"; status=1; \
	      else echo "  $$name: listed miss"; fi; \
	    elif [ $$result -ne 0 ]; then status=1; fi; \
	  done; \
	done; \
	[ $$status -eq 0 ] && echo "lanes-bench: pass" || echo "lanes-bench: FAIL"; exit $$status
