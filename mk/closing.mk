# Antenna diodes, and the slew, load and antenna read of the final database

DIODE_PARTS   ?= $(BUILD)/diodes
DIODE_REPORT  ?= $(BUILD)/reports/diodes.txt
DRV_KIT       ?= $(dir $(BUILD))kit
DRV_PARTS     ?= $(BUILD)/final_drv
DRV_REPORT    ?= $(BUILD)/reports/final_drv.txt
DRV_CORNERS   ?= slow typical fast
DRV_MODES     ?= func shift
CLOSING_CASES ?= $(dir $(BUILD))closing_cases

.PHONY: diode-check diode-check-cases final-drv final-drv-cases

# Both read the databases as they stand and have no prerequisites, so that a missing file fails the
# check instead of starting the flow again.
diode-check:
	rm -f $(DIODE_REPORT) $(DIODE_PARTS)/diodes.*.txt
	mkdir -p $(DIODE_PARTS) $(BUILD)/logs $(BUILD)/reports
	for database in final groute; do \
	    $(TIME) env DIODE_DB=$(BUILD)/$$database.odb DIODE_OUT=$(DIODE_PARTS)/diodes.$$database.txt \
	        STAGE_SCRIPT=scripts/diode_check.tcl \
	        $(OPENROAD) -log $(BUILD)/logs/diode_check.$$database.log flow/source.tcl || exit 1; \
	done
	env DIODE_STEP=table DIODE_PARTS=$(DIODE_PARTS) DIODE_REPORT=$(DIODE_REPORT) tclsh scripts/diode_check.tcl

final-drv:
	rm -f $(DRV_REPORT) $(DRV_PARTS)/final_drv.*.txt
	mkdir -p $(DRV_PARTS) $(BUILD)/logs $(BUILD)/reports
	$(TIME) env DRV_STEP=antennas DRV_OUT=$(DRV_PARTS)/final_drv.antennas.txt STAGE_SCRIPT=scripts/final_drv.tcl \
	    $(OPENROAD) -log $(BUILD)/logs/final_drv.antennas.log flow/source.tcl
	for mode in $(DRV_MODES); do \
	    for corner in $(DRV_CORNERS); do \
	        $(TIME) env DRV_CORNER=$$corner DRV_MODE=$$mode DRV_KIT=$(DRV_KIT) \
	            DRV_OUT=$(DRV_PARTS)/final_drv.$$mode.$$corner.txt STAGE_SCRIPT=scripts/final_drv.tcl \
	            $(OPENROAD) -log $(BUILD)/logs/final_drv.$$mode.$$corner.log flow/source.tcl || exit 1; \
	    done; \
	done
	env DRV_STEP=table DRV_PARTS=$(DRV_PARTS) DRV_REPORT=$(DRV_REPORT) tclsh scripts/final_drv.tcl

# each check fed broken inputs, expected to fail
diode-check-cases:
	env OPENROAD="$(OPENROAD)" CASE_DIR=$(CLOSING_CASES)/diodes tests/cases/diode_check_bad_inputs.sh

final-drv-cases:
	env BUILD=$(BUILD) DRV_KIT=$(DRV_KIT) CASE_DIR=$(CLOSING_CASES)/final_drv tests/cases/final_drv_bad_inputs.sh

# Workload power of the final database by net group, and each channel's buses in two placements,
# on the activity that the sign-off's power check wrote
POWER_ACTIVITY ?= build/signoff/$(DESIGN)/activity/activity.tcl

.PHONY: power-groups power-groups-cases

power-groups:
	mkdir -p $(BUILD)/logs
	$(TIME) env POWER_KIT=$(DRV_KIT) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    $(OPENROAD) -log $(BUILD)/logs/power_groups.log scripts/power_groups.tcl

# the report fed a build folder without its typical SPEF and an activity that annotates nothing
power-groups-cases:
	env BUILD=$(BUILD) POWER_KIT=$(DRV_KIT) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    CASE_DIR=$(CLOSING_CASES)/power_groups tests/cases/power_groups_bad_inputs.sh
