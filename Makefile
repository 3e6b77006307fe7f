SHELL    := /bin/bash

DESIGN   := nemesia_ecap
WINDOWS  ?= 2
RTL_DIR  ?= rtl
BUILD    := build/$(DESIGN)
KIT      := build/kit
FLOW     := flow/$(DESIGN)
SRAM     := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

THREADS  ?= 4
PYTHON_EXE ?= /opt/eda/bin/python3
OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
YOSYS    := env TMPDIR=/tmp yosys -q
TIME     = /usr/bin/time -f '$@: %e s, %M kB'

export WINDOWS RTL_DIR
export BUILD_DIR = $(BUILD)

FLOW_LIB   := $(wildcard flow/lib/*.tcl) $(FLOW)/setup.tcl $(FLOW)/rc_table.tcl $(wildcard flow/cells/*.txt)
KIT_VIEWS  := $(KIT)/$(SRAM).lib $(KIT)/$(SRAM).lef
CONSTRAINTS := $(wildcard constraints/$(DESIGN).*.sdc)

.PHONY: synth floorplan pdn place cts groute ci-flow check-floorplan
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/reports/place.timing.txt
cts: $(BUILD)/reports/cts.timing.txt
groute: $(BUILD)/reports/groute.timing.txt
ci-flow: $(BUILD)/reports/global_place.timing.txt

CHECK_DB ?= $(BUILD)/place.odb

check-floorplan: $(CHECK_DB)
	$(TIME) env CHECK_DB=$(CHECK_DB) env STAGE_SCRIPT=scripts/check_floorplan.tcl $(OPENROAD) -log $(BUILD)/logs/check_floorplan.log flow/source.tcl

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
	$(TIME) env STAGE_SCRIPT=$(FLOW)/floorplan.tcl $(OPENROAD) -log $(BUILD)/logs/floorplan.log flow/source.tcl

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb $(FLOW)/pdn.tcl $(FLOW_LIB)
	$(TIME) env STAGE_SCRIPT=$(FLOW)/pdn.tcl $(OPENROAD) -log $(BUILD)/logs/pdn.log flow/source.tcl

$(BUILD)/global_place.odb: $(BUILD)/pdn.odb $(FLOW)/place.tcl $(FLOW)/scan.tcl $(FLOW_LIB) $(CONSTRAINTS)
	$(TIME) env PLACE_STEP=global env STAGE_SCRIPT=$(FLOW)/place.tcl $(OPENROAD) -log $(BUILD)/logs/global_place.log flow/source.tcl

$(BUILD)/place.odb: $(BUILD)/global_place.odb
	$(TIME) env PLACE_STEP=detail env STAGE_SCRIPT=$(FLOW)/place.tcl $(OPENROAD) -log $(BUILD)/logs/place.log flow/source.tcl

# flow checks and timing reports of a placed database, each mode at both corners
$(BUILD)/reports/%.timing.txt: $(BUILD)/%.odb
	for mode in func shift; do \
	    $(TIME) env PLACE_STEP=check PLACE_DB=$* PLACE_MODE=$$mode \
	        env STAGE_SCRIPT=$(FLOW)/place.tcl $(OPENROAD) -log $(BUILD)/logs/$*.$$mode.check.log flow/source.tcl || exit 1; \
	done
	cat $(BUILD)/reports/$*.func.timing.txt $(BUILD)/reports/$*.shift.timing.txt > $@

$(BUILD)/clock_tree.odb: $(BUILD)/place.odb $(FLOW)/cts.tcl $(FLOW_LIB) $(CONSTRAINTS)
	$(TIME) env CTS_STEP=tree env STAGE_SCRIPT=$(FLOW)/cts.tcl $(OPENROAD) -log $(BUILD)/logs/clock_tree.log flow/source.tcl

$(BUILD)/cts.odb: $(BUILD)/clock_tree.odb
	$(TIME) env CTS_STEP=shift env STAGE_SCRIPT=$(FLOW)/cts.tcl $(OPENROAD) -log $(BUILD)/logs/cts.log flow/source.tcl

$(BUILD)/groute.odb: $(BUILD)/cts.odb $(FLOW)/route.tcl $(FLOW_LIB)
	$(TIME) env ROUTE_STEP=global env STAGE_SCRIPT=$(FLOW)/route.tcl $(OPENROAD) -log $(BUILD)/logs/groute.log flow/source.tcl

# timing, clock tree and flow checks after the tree and after global route, each mode at both corners
$(BUILD)/reports/cts.timing.txt: $(BUILD)/cts.odb
	for mode in func shift; do \
	    $(TIME) env CTS_STEP=check CTS_MODE=$$mode \
	        env STAGE_SCRIPT=$(FLOW)/cts.tcl $(OPENROAD) -log $(BUILD)/logs/cts.$$mode.check.log flow/source.tcl || exit 1; \
	done
	cat $(BUILD)/reports/cts.func.timing.txt $(BUILD)/reports/cts.shift.timing.txt > $@

$(BUILD)/reports/groute.timing.txt: $(BUILD)/groute.odb
	for mode in func shift; do \
	    $(TIME) env ROUTE_STEP=check ROUTE_MODE=$$mode \
	        env STAGE_SCRIPT=$(FLOW)/route.tcl $(OPENROAD) -log $(BUILD)/logs/groute.$$mode.check.log flow/source.tcl || exit 1; \
	done
	cat $(BUILD)/reports/groute.func.timing.txt $(BUILD)/reports/groute.shift.timing.txt > $@

# Detailed route with fill, the final database, its stream and its parasitics
$(BUILD)/route.odb: $(BUILD)/groute.odb $(FLOW)/route.tcl $(FLOW_LIB)
	scripts/route_retry.sh $(BUILD)/logs/route.log $(BUILD)/route.access_pins \
	    $(TIME) env ROUTE_STEP=detail env STAGE_SCRIPT=$(FLOW)/route.tcl $(OPENROAD) -log $(BUILD)/logs/route.log flow/source.tcl

# parasitics of a routed database at each RC corner
$(BUILD)/%.slow.spef: $(BUILD)/%.odb $(FLOW)/route.tcl $(FLOW_LIB)
	$(TIME) env ROUTE_STEP=extract EXTRACT_DB=$* env STAGE_SCRIPT=$(FLOW)/route.tcl $(OPENROAD) -log $(BUILD)/logs/$*.extract.log flow/source.tcl

# design-rule and hold repair on the routed database's own parasitics, then antenna rounds
$(BUILD)/eco.odb: $(BUILD)/route.odb $(BUILD)/route.slow.spef $(FLOW)/route.tcl $(FLOW_LIB) scripts/route_retry.sh
	scripts/route_retry.sh $(BUILD)/logs/eco.log $(BUILD)/eco.access_pins \
	    $(TIME) env ROUTE_STEP=eco env STAGE_SCRIPT=$(FLOW)/route.tcl $(OPENROAD) -log $(BUILD)/logs/eco.log flow/source.tcl

# Rounds of antenna and design-rule repair on the routed wires, each on the extraction of the
# database before it, with the changed nets routed again. A round that finds nothing saves the
# database unchanged.
$(BUILD)/closing1.odb: $(BUILD)/eco.odb $(BUILD)/eco.slow.spef $(FLOW)/route.tcl $(FLOW_LIB) scripts/route_retry.sh
	scripts/route_retry.sh $(BUILD)/logs/closing1.log $(BUILD)/closing1.access_pins \
	    $(TIME) env ROUTE_STEP=closing CLOSING_FROM=eco CLOSING_TO=closing1 \
	        env STAGE_SCRIPT=$(FLOW)/route.tcl $(OPENROAD) -log $(BUILD)/logs/closing1.log flow/source.tcl

# closing_round(N, PREVIOUS)
define closing_round
$(BUILD)/closing$(1).odb: $(BUILD)/$(2).odb $(BUILD)/$(2).slow.spef $(FLOW)/route.tcl $(FLOW_LIB) scripts/route_retry.sh
	scripts/route_retry.sh $(BUILD)/logs/closing$(1).log $(BUILD)/closing$(1).access_pins \
	    $(TIME) env ROUTE_STEP=closing CLOSING_FROM=$(2) CLOSING_TO=closing$(1) \
	        env STAGE_SCRIPT=$(FLOW)/route.tcl $(OPENROAD) -log $(BUILD)/logs/closing$(1).log flow/source.tcl
endef
$(eval $(call closing_round,2,closing1))
$(eval $(call closing_round,3,closing2))
$(eval $(call closing_round,4,closing3))

# One round: the antenna stage and the driver stage below take what its own route leaves, each
# routing again only the nets around what it changes. Run 20 ended its layout so, after the first
# round, and its sign-off failed nothing but the goals; rounds 2 to 4 stay available by
# CLOSING_LAST (a round with nothing to mend saves the database unchanged).
CLOSING_LAST ?= closing1
# antenna misses that the last round's own route leaves
$(BUILD)/antennas.odb: $(BUILD)/$(CLOSING_LAST).odb $(FLOW)/antennas.tcl $(FLOW_LIB) scripts/route_retry.sh
	scripts/route_retry.sh $(BUILD)/logs/antennas.log $(BUILD)/antennas.access_pins \
	    $(TIME) env ANTENNAS_FROM=$(CLOSING_LAST) env STAGE_SCRIPT=$(FLOW)/antennas.tcl $(OPENROAD) -log $(BUILD)/logs/antennas.log flow/source.tcl

# slew and load misses that the antenna stage's route leaves, on its extraction
$(BUILD)/drivers.odb: $(BUILD)/antennas.odb $(BUILD)/antennas.slow.spef $(FLOW)/drivers.tcl $(FLOW_LIB) scripts/route_retry.sh
	scripts/route_retry.sh $(BUILD)/logs/drivers.log $(BUILD)/drivers.access_pins \
	    $(TIME) env DRIVERS_FROM=antennas env STAGE_SCRIPT=$(FLOW)/drivers.tcl $(OPENROAD) -log $(BUILD)/logs/drivers.log flow/source.tcl

# The final stage writes the database, its DEF and its netlist together. They are one grouped
# target: as a rule of their own without a recipe, the DEF and netlist were never seen to change
# when the database was rebuilt over an earlier one, so the stream was not made again (run 12).
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/drivers.odb $(FLOW)/route.tcl $(FLOW_LIB)
	$(TIME) env ROUTE_STEP=final FINAL_FROM=drivers env STAGE_SCRIPT=$(FLOW)/route.tcl $(OPENROAD) -log $(BUILD)/logs/final.log flow/source.tcl

$(BUILD)/reports/final.timing.txt: $(BUILD)/final.slow.spef
	for mode in func shift; do \
	    $(TIME) env ROUTE_STEP=check ROUTE_DB=final ROUTE_MODE=$$mode \
	        env STAGE_SCRIPT=$(FLOW)/route.tcl $(OPENROAD) -log $(BUILD)/logs/final.$$mode.check.log flow/source.tcl || exit 1; \
	done
	cat $(BUILD)/reports/final.func.timing.txt $(BUILD)/reports/final.shift.timing.txt > $@

# The stream: KLayout reads the DEF with the cells' and the SRAM's LEF, merges their GDS, and
# the pins are copied onto the drawing layers.
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(KIT_VIEWS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	        $(abspath $(KIT))/$(SRAM).lef \
	    --reference-dir $(BUILD)

$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/klayout.lyt scripts/gds_pins.py
	$(TIME) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_DIR)/gds/$(SRAM).gds" \
	    -rd seal_file="" -rd out_file=$(BUILD)/merged.gds -rd tech_file=$(BUILD)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	$(TIME) $(PYTHON_EXE) scripts/gds_pins.py $(BUILD)/merged.gds $@ | tee -a $(BUILD)/logs/gds.log

.PHONY: route eco closing antennas drivers final gds extract final-timing
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
closing: $(BUILD)/$(CLOSING_LAST).odb
antennas: $(BUILD)/antennas.odb
drivers: $(BUILD)/drivers.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
extract: $(BUILD)/final.slow.spef
final-timing: $(BUILD)/reports/final.timing.txt

# The whole level from the committed files to GDS, then sign-off and the project's own checks
.PHONY: signoff
signoff: $(BUILD)/final.gds $(BUILD)/reports/final.timing.txt $(BUILD)/reports/place.timing.txt \
        $(BUILD)/reports/cts.timing.txt
	scripts/signoff.sh

# CI: function checks with coverage and mutants, the flow through global placement with its
# checks, then legalization, early sign-off and the floorplan and scan check on the placed database,
# and the reset release check on the synthesized netlist.
# Halos bind only at legalization, so the keep-out check needs the legalized database.
SIGNOFF := signoff run signoff/$(DESIGN).toml -j 8

.PHONY: ci ci-function ci-early
ci: ci-function ci-flow ci-early check-floorplan xprop scan-sim reset-release reset-release-cases

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early: $(BUILD)/place.odb
	$(SIGNOFF) --early $(BUILD)/place.odb --out build/signoff/ci-early

# Scan shift through every chain of a layout database, and a four-state run through both resets on
# the RTL and a netlist, in Icarus with the kit's functional cell models
DFT           := build/dft
CELL_MODELS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATE_MODELS   := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v tb/models/$(SRAM).v
ICARUS        := iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=\#1
SCAN_DB       ?= $(BUILD)/place.odb
SCAN_CHAINS   ?= $(dir $(SCAN_DB))reports/scan_chains.txt
XPROP_NETLIST ?= $(BUILD)/synth.v

.PHONY: scan-sim xprop

scan-sim: $(SCAN_DB)
	mkdir -p $(DFT)/scan
	$(TIME) env SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(DFT)/scan/netlist.v \
	    $(OPENROAD) -log $(DFT)/scan/netlist.log tests/scan/write_netlist.tcl
	$(TIME) $(ICARUS) -s scan_shift_tb -o $(DFT)/scan/scan_shift.vvp tests/scan/scan_shift_tb.v \
	    $(GATE_MODELS) $(DFT)/scan/netlist.v
	$(TIME) vvp -n -l $(DFT)/scan/scan_shift.log $(DFT)/scan/scan_shift.vvp +chains=$(SCAN_CHAINS)

xprop: $(XPROP_NETLIST)
	mkdir -p $(DFT)/xprop
	$(TIME) $(ICARUS) -s xprop_tb -o $(DFT)/xprop/rtl.vvp tests/xprop/xprop_tb.v \
	    $(wildcard $(RTL_DIR)/*.v) $(GATE_MODELS)
	$(TIME) vvp -n -l $(DFT)/xprop/rtl.log $(DFT)/xprop/rtl.vvp
	$(TIME) $(ICARUS) -s xprop_tb -o $(DFT)/xprop/netlist.vvp tests/xprop/xprop_tb.v \
	    $(GATE_MODELS) $(XPROP_NETLIST)
	$(TIME) vvp -n -l $(DFT)/xprop/netlist.log $(DFT)/xprop/netlist.vvp

# RC table and stage-margin table
include mk/closure.mk
include mk/clock.mk
include mk/views.mk
include mk/closing.mk
include mk/envelope.mk
