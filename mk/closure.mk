# Fit of the RC table, and the RC and stage-margin correlation checks

RC_GROUTE_DB   ?= $(BUILD)/groute.odb
RC_ROUTED_DB   ?= $(BUILD)/final.odb
RC_NETS        ?= $(BUILD)/rc/$(basename $(notdir $(RC_ROUTED_DB))).nets.txt
RC_GLOBAL_NETS ?= $(BUILD)/rc/$(basename $(notdir $(RC_GROUTE_DB))).nets.txt
RC_TABLE       ?= $(FLOW)/rc_table.tcl
RC_REPORT      ?= $(BUILD)/reports/rc_check.txt
RC_PYTHON      ?= /usr/bin/python3
# Global-route wire to which the fit scales the table's capacitance; empty for the routed fit alone
RC_FIT_SCALE   ?= $(RC_GLOBAL_NETS)

MARGIN_REPORTS ?= $(BUILD)/reports
MARGIN_FINAL   ?= $(MARGIN_REPORTS)/final.timing.txt
MARGIN_TABLE   ?= $(FLOW)/stage_margins.tcl
MARGIN_OUT     ?= $(MARGIN_REPORTS)/stage_margins.txt

.PHONY: rc-fit rc-check stage-margins closure-cases

# wire per layer of each signal net, routed with its extracted parasitics, or global
$(RC_NETS): $(RC_ROUTED_DB) scripts/rc_extract.tcl $(FLOW_LIB)
	mkdir -p $(dir $@) $(BUILD)/logs
	$(TIME) env RC_STEP=routed RC_ROUTED_DB=$(RC_ROUTED_DB) RC_NETS=$@ \
	    $(OPENROAD) -log $(BUILD)/logs/rc_extract.log scripts/rc_extract.tcl

$(RC_GLOBAL_NETS): $(RC_GROUTE_DB) scripts/rc_extract.tcl $(FLOW_LIB)
	mkdir -p $(dir $@) $(BUILD)/logs
	$(TIME) env RC_STEP=global RC_GROUTE_DB=$(RC_GROUTE_DB) RC_GLOBAL_NETS=$@ \
	    $(OPENROAD) -log $(BUILD)/logs/rc_global.log scripts/rc_extract.tcl

# The table is committed, so it is written only here and never as a prerequisite of the check.
rc-fit: $(RC_NETS) $(RC_FIT_SCALE) scripts/rc_fit.py
	$(RC_PYTHON) scripts/rc_fit.py $(RC_NETS) $(RC_TABLE) $(BUILD)/reports/rc_fit.txt $(RC_FIT_SCALE)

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
