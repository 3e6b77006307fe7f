# Fit of the RC table, and the RC and stage-margin correlation checks

RC_GROUTE_DB   ?= $(BUILD)/groute.odb
RC_ROUTED_DB   ?= $(BUILD)/final.odb
RC_NETS        ?= $(BUILD)/rc/$(basename $(notdir $(RC_ROUTED_DB))).nets.txt
RC_GLOBAL_NETS ?= $(BUILD)/rc/$(basename $(notdir $(RC_GROUTE_DB))).nets.txt
RC_TABLE       ?= $(FLOW)/rc_table.tcl
RC_REPORT      ?= $(BUILD)/reports/rc_check.txt
RC_PYTHON      ?= /usr/bin/python3
# Global-route wire to which each layer of the table is fitted; empty for the routed fit alone
RC_FIT_GLOBAL  ?= $(RC_GLOBAL_NETS)
# A run named here (RC_SOURCE="run 12") stands in the table's header for its databases' folder.
RC_SOURCE      ?=
# The extraction reads no RC table, so a new fit keeps the net files.
RC_NET_INPUTS  := scripts/rc_extract.tcl $(filter-out $(FLOW)/rc_table.tcl,$(FLOW_LIB))

MARGIN_REPORTS ?= $(BUILD)/reports
MARGIN_FINAL   ?= $(MARGIN_REPORTS)/final.timing.txt
MARGIN_TABLE   ?= $(FLOW)/stage_margins.tcl
MARGIN_OUT     ?= $(MARGIN_REPORTS)/stage_margins.txt

.PHONY: rc-fit rc-check stage-margins closure-cases

# wire per layer of each signal net, routed with its extracted parasitics, or global
$(RC_NETS): $(RC_ROUTED_DB) $(RC_NET_INPUTS)
	mkdir -p $(dir $@) $(BUILD)/logs
	$(TIME) env RC_STEP=routed RC_ROUTED_DB=$(RC_ROUTED_DB) RC_NETS=$@ \
	    $(OPENROAD) -log $(BUILD)/logs/rc_extract.log scripts/rc_extract.tcl

$(RC_GLOBAL_NETS): $(RC_GROUTE_DB) $(RC_NET_INPUTS)
	mkdir -p $(dir $@) $(BUILD)/logs
	$(TIME) env RC_STEP=global RC_GROUTE_DB=$(RC_GROUTE_DB) RC_GLOBAL_NETS=$@ \
	    $(OPENROAD) -log $(BUILD)/logs/rc_global.log scripts/rc_extract.tcl

# The table is committed, so it is written only here and never as a prerequisite of the check.
rc-fit: $(RC_NETS) $(RC_FIT_GLOBAL) scripts/rc_fit.py
	env RC_SOURCE="$(RC_SOURCE)" $(RC_PYTHON) scripts/rc_fit.py $(RC_NETS) $(RC_TABLE) $(BUILD)/reports/rc_fit.txt \
	    $(RC_FIT_GLOBAL)

rc-check: $(RC_GROUTE_DB) $(RC_NETS) scripts/rc_check.tcl
	$(TIME) env RC_GROUTE_DB=$(RC_GROUTE_DB) RC_NETS=$(RC_NETS) RC_TABLE=$(RC_TABLE) RC_REPORT=$(RC_REPORT) \
	    $(OPENROAD) -log $(BUILD)/logs/rc_check.log scripts/rc_check.tcl

# synthesized netlist with ideal clocks and no wires, func mode
$(BUILD)/reports/synth.timing.txt: $(BUILD)/synth.v scripts/synth_timing.tcl $(FLOW_LIB) $(KIT_VIEWS) $(CONSTRAINTS)
	mkdir -p $(BUILD)/logs
	$(TIME) $(OPENROAD) -log $(BUILD)/logs/synth.func.check.log scripts/synth_timing.tcl
	cp $(BUILD)/reports/synth.func.timing.txt $@

stage-margins: $(foreach stage,synth place cts,$(MARGIN_REPORTS)/$(stage).timing.txt) $(MARGIN_FINAL)
	env MARGIN_REPORTS=$(MARGIN_REPORTS) MARGIN_FINAL=$(MARGIN_FINAL) MARGIN_TABLE=$(MARGIN_TABLE) \
	    MARGIN_OUT=$(MARGIN_OUT) tclsh scripts/stage_margins.tcl

# both checks fed wrong inputs, each expected to fail
closure-cases: $(RC_GROUTE_DB) $(RC_NETS)
	tests/cases/stage_margins_wrong_slack.sh
	env RC_GROUTE_DB=$(RC_GROUTE_DB) RC_NETS=$(RC_NETS) RC_TABLE=$(RC_TABLE) OPENROAD="$(OPENROAD)" \
	    tests/cases/rc_check_wrong_table.sh

# The floorplan check fed the power-grid database with its met5 straps moved to release 1.0's phase
# and with none, each expected to fail on the joint with the twin, then with an outline one row
# taller than the fixed one and a netlist a point over the utilization. The database and netlist
# are read as they stand, so that a missing one fails the case instead of starting the flow again.
FLOORPLAN_CASE_DB ?= $(BUILD)/pdn.odb

.PHONY: check-floorplan-cases

check-floorplan-cases:
	env CASE_DB=$(FLOORPLAN_CASE_DB) CASE_DIR=$(dir $(BUILD))floorplan_cases OPENROAD="$(OPENROAD)" \
	    tests/cases/floorplan_moved_straps.sh
	env CASE_DB=$(FLOORPLAN_CASE_DB) CASE_NETLIST=$(BUILD)/synth.v CASE_DIR=$(dir $(BUILD))floorplan_cases \
	    OPENROAD="$(OPENROAD)" tests/cases/floorplan_moved_outline.sh

# The release of hresetn: a recovery and a removal check at every pin that it clears, in both
# modes, on the synthesized netlist; then the same fed constraints that drop them, expected to fail
.PHONY: reset-release reset-release-cases

reset-release: $(BUILD)/synth.v scripts/reset_release.tcl $(CONSTRAINTS) $(KIT_VIEWS)
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(TIME) $(OPENROAD) -log $(BUILD)/logs/reset_release.log scripts/reset_release.tcl

reset-release-cases: $(BUILD)/synth.v scripts/reset_release.tcl $(KIT_VIEWS)
	env OPENROAD="$(OPENROAD)" tests/cases/reset_release_dropped_checks.sh
