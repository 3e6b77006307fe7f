# Hand-off views of the final database and their read-back checks

VIEWS        := $(BUILD)/views
VIEW_KIT     := $(BUILD)/../kit
VIEW_CORNERS := slow typical fast
VIEW_MODELS  := func.ss_100C_1v60 func.tt_025C_1v80 func.ff_n40C_1v95 shift.ss_100C_1v60
VIEW_SOURCES := $(BUILD)/final.odb $(BUILD)/final.gds \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final.$(corner).spef) $(VIEW_KIT)/$(SRAM).lef $(VIEW_KIT)/$(SRAM).lib
VIEW_SCRIPTS := scripts/views.tcl $(FLOW_LIB) $(CONSTRAINTS)

VIEW_GDS      := $(VIEWS)/gds/$(DESIGN).gds
VIEW_LEF      := $(VIEWS)/lef/$(DESIGN).lef
VIEW_LIBERTY  := $(foreach model,$(VIEW_MODELS),$(VIEWS)/lib/$(DESIGN).$(model).lib)
VIEW_NETLISTS := $(VIEWS)/verilog/$(DESIGN).v $(VIEWS)/verilog/$(DESIGN).supplies.v
VIEW_SPEFS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/spef/$(DESIGN).$(corner).spef)
VIEW_SDCS     := $(VIEWS)/sdc/$(DESIGN).func.sdc $(VIEWS)/sdc/$(DESIGN).shift.sdc
VIEW_CHECK    := $(VIEWS)/check/database_pins.txt $(VIEWS)/check/model_top.v

VIEW_STA := sta -no_init -no_splash -exit

export VIEWS_DIR = $(VIEWS)
export PYTHON_EXE

.PHONY: views views-check views-compare views-cases views-sources

views: views-check views-compare

# The views start from the final database as it stands and never rebuild it, since make would run
# the flow again wherever an earlier stage's database is missing. The stamp changes only when a
# source does, and a missing source stops the build.
$(VIEWS)/sources.txt: views-sources
	@mkdir -p $(VIEWS) $(BUILD)/logs
	@for source in $(VIEW_SOURCES); do \
	    [ -s $$source ] || { echo "views: no $$source, run make final gds extract first" >&2; exit 1; }; \
	done
	@ls -lL --time-style=full-iso $(VIEW_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEW_GDS): $(VIEWS)/sources.txt
	mkdir -p $(dir $@)
	cp $(BUILD)/final.gds $@

$(VIEWS)/spef/$(DESIGN).%.spef: $(VIEWS)/sources.txt
	mkdir -p $(dir $@)
	cp $(BUILD)/final.$*.spef $@

# the physical step writes the LEF, both netlists and the database pin list together
$(VIEW_LEF) $(VIEW_NETLISTS) $(VIEW_CHECK) &: $(VIEWS)/sources.txt $(VIEW_SCRIPTS)
	$(TIME) env VIEW_STEP=physical STAGE_SCRIPT=scripts/views.tcl \
	    $(OPENROAD) -log $(BUILD)/logs/views.physical.log flow/source.tcl

$(VIEWS)/sdc/$(DESIGN).%.sdc: $(VIEWS)/sources.txt $(VIEW_SCRIPTS)
	$(TIME) env VIEW_STEP=sdc VIEW_MODE=$* STAGE_SCRIPT=scripts/views.tcl \
	    $(OPENROAD) -log $(BUILD)/logs/views.$*.sdc.log flow/source.tcl

# timing models, one mode at one corner each
$(VIEWS)/lib/$(DESIGN).%.lib: $(VIEWS)/sources.txt $(VIEW_SCRIPTS)
	$(TIME) env VIEW_STEP=liberty VIEW_MODE=$(word 1,$(subst ., ,$*)) VIEW_PVT=$(word 2,$(subst ., ,$*)) \
	    STAGE_SCRIPT=scripts/views.tcl $(OPENROAD) -log $(BUILD)/logs/views.$*.log flow/source.tcl

VIEW_FILES := $(VIEW_GDS) $(VIEW_LEF) $(VIEW_LIBERTY) $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_CHECK)

views-check: $(VIEW_FILES) scripts/check_views.sh scripts/check_views.tcl scripts/check_view_liberty.tcl \
        scripts/check_view_gds.py
	$(TIME) env OPENROAD="$(OPENROAD)" scripts/check_views.sh

# The Liberty model at ss against flat timing of the final database, interface by interface. The
# table is kept when the comparison fails, so this target is never up to date.
views-compare: $(VIEWS)/lib/$(DESIGN).func.ss_100C_1v60.lib $(VIEWS)/check/model_top.v \
        scripts/liberty_vs_flat.tcl
	$(TIME) env COMPARE_STEP=flat STAGE_SCRIPT=scripts/liberty_vs_flat.tcl \
	    $(OPENROAD) -log $(BUILD)/logs/views.flat.log flow/source.tcl
	$(TIME) env COMPARE_STEP=model STAGE_SCRIPT=scripts/liberty_vs_flat.tcl $(VIEW_STA) flow/source.tcl \
	    > $(BUILD)/logs/views.model.log 2>&1 || { tail -20 $(BUILD)/logs/views.model.log; exit 1; }
	cat $(VIEWS)/liberty_vs_flat.txt

# every check fed a broken view, each expected to fail
views-cases: $(VIEW_FILES)
	env OPENROAD="$(OPENROAD)" tests/cases/views_broken.sh
