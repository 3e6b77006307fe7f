SHELL    := /bin/bash

DESIGN   := nemesia_ecap
WINDOWS  ?= 2
RTL_DIR  ?= rtl
BUILD    := build/$(DESIGN)
KIT      := build/kit
FLOW     := flow/$(DESIGN)
SRAM     := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

OPENROAD := openroad -threads 4 -no_init -no_splash -exit
YOSYS    := env TMPDIR=/tmp yosys -q
TIME     = /usr/bin/time -f '$@: %e s, %M kB'

export WINDOWS RTL_DIR
export BUILD_DIR = $(BUILD)

FLOW_LIB   := $(wildcard flow/lib/*.tcl) $(FLOW)/setup.tcl $(wildcard flow/cells/*.txt)
KIT_VIEWS  := $(KIT)/$(SRAM).lib $(KIT)/$(SRAM).lef
CONSTRAINTS := $(wildcard constraints/$(DESIGN).*.sdc)

.PHONY: synth floorplan pdn place ci-flow check-floorplan
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/reports/place.timing.txt
ci-flow: $(BUILD)/reports/global_place.timing.txt

CHECK_DB ?= $(BUILD)/place.odb

check-floorplan: $(CHECK_DB)
	$(TIME) env CHECK_DB=$(CHECK_DB) $(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

# SRAM views without the 0.04 ns pin slew limit, and with a gate area on every input
$(KIT)/$(SRAM).lib: $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(KIT)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

$(KIT)/$(SRAM).lef: $(SRAM_DIR)/lef/$(SRAM).lef
	mkdir -p $(KIT)
	sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(BUILD)/synth.v: $(wildcard $(RTL_DIR)/*.v) $(FLOW)/synth.tcl $(FLOW_LIB) $(KIT_VIEWS)
	mkdir -p $(BUILD)/logs
	$(TIME) $(YOSYS) -l $(BUILD)/logs/synth.log -c $(FLOW)/synth.tcl

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(FLOW)/floorplan.tcl $(FLOW_LIB) $(CONSTRAINTS)
	$(TIME) $(OPENROAD) -log $(BUILD)/logs/floorplan.log $(FLOW)/floorplan.tcl

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb $(FLOW)/pdn.tcl $(FLOW_LIB)
	$(TIME) $(OPENROAD) -log $(BUILD)/logs/pdn.log $(FLOW)/pdn.tcl

$(BUILD)/global_place.odb: $(BUILD)/pdn.odb $(FLOW)/place.tcl $(FLOW)/scan.tcl $(FLOW_LIB) $(CONSTRAINTS)
	$(TIME) env PLACE_STEP=global $(OPENROAD) -log $(BUILD)/logs/global_place.log $(FLOW)/place.tcl

$(BUILD)/place.odb: $(BUILD)/global_place.odb
	$(TIME) env PLACE_STEP=detail $(OPENROAD) -log $(BUILD)/logs/place.log $(FLOW)/place.tcl

# flow checks and timing reports of a placed database, each mode at both corners
$(BUILD)/reports/%.timing.txt: $(BUILD)/%.odb
	for mode in func shift; do \
	    $(TIME) env PLACE_STEP=check PLACE_DB=$* PLACE_MODE=$$mode \
	        $(OPENROAD) -log $(BUILD)/logs/$*.$$mode.check.log $(FLOW)/place.tcl || exit 1; \
	done
	cat $(BUILD)/reports/$*.func.timing.txt $(BUILD)/reports/$*.shift.timing.txt > $@

# CI: function checks with coverage and mutants, the flow through global placement with its
# checks, then legalization, early sign-off and the floorplan and scan check on the placed database.
# Halos bind only at legalization, so the keep-out check needs the legalized database.
SIGNOFF := signoff run signoff/$(DESIGN).toml -j 8

.PHONY: ci ci-function ci-early
ci: ci-function ci-flow ci-early check-floorplan

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early: $(BUILD)/place.odb
	$(SIGNOFF) --early $(BUILD)/place.odb --out build/signoff/ci-early
