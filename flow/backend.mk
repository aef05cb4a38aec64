# Layout stages from the clock tree to the hand-off views, included by the Makefile after its
# stage and inputs macros

BACKEND := flow/backend.tcl
CORNERS := SS TT FF
SPEF := $(foreach corner,$(CORNERS),$(BUILD)/parasitics/$(DESIGN)_$(corner).spef)
VIEWS := $(BUILD)/views/$(DESIGN).lef $(foreach corner,$(CORNERS),$(BUILD)/views/$(DESIGN)_$(corner).lib)

.PHONY: cts grt route eco final gds views picture check-clock

cts: $(BUILD)/cts/$(DESIGN).odb
grt: $(BUILD)/grt/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).odb $(SPEF)
gds: $(BUILD)/final/$(DESIGN).gds
views: $(VIEWS)
picture: $(BUILD)/final/$(DESIGN).png

$(eval $(call stage,cts,$(BUILD)/place/$(DESIGN).odb,$(BACKEND)))
$(eval $(call stage,grt,$(BUILD)/cts/$(DESIGN).odb,$(BACKEND)))
$(eval $(call stage,route,$(BUILD)/grt/$(DESIGN).odb,$(BACKEND)))
$(eval $(call stage,eco,$(BUILD)/route/$(DESIGN).odb,$(BACKEND)))
$(eval $(call stage,final,$(BUILD)/eco/$(DESIGN).odb,$(BACKEND)))
$(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v: $(BUILD)/final/$(DESIGN).odb ;

# Parasitics of the final layout, one session a corner
$(eval $(call inputs,parasitics,$(BUILD)/final/$(DESIGN).odb $(FLOW) $(BACKEND) flow/$(DESIGN)/parasitics.tcl \
	$(CONSTRAINTS) $(PNR_TOOL_FILES),$(TOOL_SETTINGS),$(BUILD)/final/$(DESIGN).odb))
$(SPEF) &: $(BUILD)/parasitics/inputs.sha
	for corner in $(CORNERS); do \
	    FLOW_DESIGN=$(DESIGN) FLOW_BUILD=$(BUILD) FLOW_STAGE=parasitics FLOW_CORNER=$$corner \
	    FLOW_INPUT=$(BUILD)/final/$(DESIGN).odb \
	    $(call run_stage,flow/$(DESIGN)/parasitics.tcl,$(BUILD)/parasitics/reports/parasitics_$$corner.log) || exit 1; \
	done

# GDS: the final DEF streamed with the platform's layer map, the cells' layouts merged in
$(eval $(call inputs,gds,$(BUILD)/final/$(DESIGN).def flow/gds.py,,$(BUILD)/final/$(DESIGN).def))
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/gds/inputs.sha
	klayout -zz -r flow/gds.py -rd design=$(DESIGN) -rd platform=$(PLATFORM_DIR) \
	    -rd def_file=$(BUILD)/final/$(DESIGN).def -rd out=$@ > $(BUILD)/gds/reports/gds.log 2>&1

# Hand-off views: the LEF abstract, then the Liberty of each corner in a session of its own
$(eval $(call inputs,views,$(BUILD)/final/$(DESIGN).odb $(SPEF) $(FLOW) $(BACKEND) flow/$(DESIGN)/views.tcl \
	$(CONSTRAINTS) $(PNR_TOOL_FILES),$(TOOL_SETTINGS),$(SPEF)))
$(VIEWS) &: $(BUILD)/views/inputs.sha
	for view in lef $(CORNERS); do \
	    FLOW_DESIGN=$(DESIGN) FLOW_BUILD=$(BUILD) FLOW_STAGE=views FLOW_VIEW=$$view \
	    FLOW_INPUT=$(BUILD)/final/$(DESIGN).odb \
	    $(call run_stage,flow/$(DESIGN)/views.tcl,$(BUILD)/views/reports/views_$$view.log) || exit 1; \
	done

# Layout picture for the README, drawn from the final DEF: cells, macros by unit, pins by interface
$(eval $(call inputs,picture,$(BUILD)/final/$(DESIGN).def flow/$(DESIGN)/picture.py,,$(BUILD)/final/$(DESIGN).def))
$(BUILD)/final/$(DESIGN).png: $(BUILD)/picture/inputs.sha
	klayout -zz -r flow/$(DESIGN)/picture.py -rd design=$(DESIGN) -rd platform=$(PLATFORM_DIR) \
	    -rd def_file=$(BUILD)/final/$(DESIGN).def -rd out=$@ > $(BUILD)/picture/reports/picture.log 2>&1

# Skew, insertion delay and port registers of the final layout at every corner
check-clock: $(SPEF)
	status=0; for corner in $(CORNERS); do \
	    CHECK_DB=$(BUILD)/final/$(DESIGN).odb CHECK_CORNER=$$corner CHECK_SPEF=$(BUILD)/parasitics/$(DESIGN)_$$corner.spef \
	    $(call run_stage,scripts/check_clock.tcl,$(BUILD)/final/reports/check_clock_$$corner.log) || status=1; \
	    grep -E '^(SS|TT|FF) ' $(BUILD)/final/reports/check_clock_$$corner.log; \
	done; exit $$status
