# Clock tree report of the final database, every clock at every corner and mode, against the
# release targets in flow/nemesia_ecap/setup.tcl

CLOCK_KIT     ?= $(dir $(BUILD))kit
CLOCK_PARTS   ?= $(BUILD)/clock
CLOCK_REPORT  ?= $(BUILD)/reports/clock_tree.txt
CLOCK_CASES   ?= $(dir $(BUILD))clock_cases
CLOCK_CORNERS ?= slow typical fast
CLOCK_MODES   ?= func shift

.PHONY: clock-report clock-report-cases

# The database and its parasitics are read as they stand, so the target has no prerequisites: a
# missing file fails the session instead of starting the flow again from an earlier stage.
clock-report:
	rm -f $(CLOCK_REPORT) $(CLOCK_PARTS)/clock_tree.*.txt
	mkdir -p $(CLOCK_PARTS) $(BUILD)/logs $(BUILD)/reports
	for mode in $(CLOCK_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	        $(TIME) env CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_KIT=$(CLOCK_KIT) \
	            CLOCK_OUT=$(CLOCK_PARTS)/clock_tree.$$mode.$$corner.txt STAGE_SCRIPT=scripts/clock_tree_report.tcl \
	            $(OPENROAD) -log $(BUILD)/logs/clock_report.$$mode.$$corner.log flow/source.tcl || exit 1; \
	    done; \
	done
	env CLOCK_STEP=table CLOCK_PARTS=$(CLOCK_PARTS) CLOCK_REPORT=$(CLOCK_REPORT) \
	    tclsh scripts/clock_tree_report.tcl

# the report fed a missing and a cut-off SPEF, its table a cut line, a clock without sinks, a missing
# delay line and a miss of each release target, each expected to fail
clock-report-cases:
	env BUILD=$(BUILD) CLOCK_KIT=$(CLOCK_KIT) CASE_DIR=$(CLOCK_CASES) tests/cases/clock_report_bad_inputs.sh
