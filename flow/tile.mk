include tools/tools.mk
include flow/common/platform.mk

TILE := fernie_tile
TILE_BUILD := build/$(TILE)
TILE_LOGS := $(TILE_BUILD)/logs
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_VIEWS := $(TILE_BUILD)/views
TILE_RTL := $(addprefix rtl/,fernie_pkg.sv clock_gate.sv crossbar.sv input_port.sv local_port.sv \
    output_port.sv route_unit.sv switch_allocator.sv tile_control.sv fernie_tile.sv)
TILE_SDC := constraints/$(TILE).func.sdc
TILE_SHIFT_SDC := constraints/$(TILE).shift.sdc
TILE_FLOW := flow/tile
COMMON_FLOW := flow/common

.PHONY: tile tile-synth tile-floorplan tile-scan tile-global-place tile-stitch tile-place tile-reports tile-views FORCE
.DELETE_ON_ERROR:

tile: tile-reports tile-views $(TILE_BUILD)/$(TILE).png
tile-synth: $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-scan: $(TILE_BUILD)/scan.odb
tile-global-place: $(TILE_BUILD)/global_place.odb
tile-stitch: $(TILE_BUILD)/stitch.odb
tile-place: $(TILE_BUILD)/placed.odb
tile-reports: $(TILE_REPORTS)/func.summary.txt $(TILE_REPORTS)/shift.summary.txt
tile-views: $(TILE_VIEWS)/$(TILE).lef

# CONTENT STAMPS
# A stage's .inputs file holds the checksums of what it reads and its settings. It is rewritten only when they
# change, so a stage runs again on a change of content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$(@F) changed"; fi
endef

# Runs a layout script with the tile's settings; on a failure the end of its log is shown.
define layout
	@mkdir -p $(TILE_LOGS)
	@echo "$(2) -> $@"
	@env FLOW_COMMON=$(COMMON_FLOW) FLOW_LEVEL=$(TILE_FLOW) DESIGN=$(TILE) SDC=$(TILE_SDC) \
	    NETLIST=$(TILE_BUILD)/synth.v STAGE_INPUT=$(3) STAGE_OUTPUT=$@ $(4) \
	    $(PNR) $(2) > $(TILE_LOGS)/$(1).log 2>&1 || { tail -30 $(TILE_LOGS)/$(1).log; exit 1; }
endef

# SYNTHESIS
$(TILE_BUILD)/synth.inputs: $(TILE_RTL) $(TILE_SDC) $(TOOL_SCRIPTS) FORCE
	$(call stamp,$(SYNTH) threads $(SYNTH_THREADS) $(LIB_DIR))

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.inputs
	@mkdir -p $(TILE_LOGS) $(TILE_REPORTS)
	@echo "synthesis -> $@"
	@env SYNTH_TOP=$(TILE) SYNTH_SOURCES="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) SYNTH_NETLIST=$@ \
	    SYNTH_REPORTS=$(TILE_REPORTS) SYNTH_STAGES=$(TILE_BUILD)/synth_stages \
	    $(SYNTH) > $(TILE_LOGS)/synth.log 2>&1 || { tail -30 $(TILE_LOGS)/synth.log; exit 1; }
	@grep -E "$(SYNTH_SUMMARY)" $(TILE_LOGS)/synth.log

# FLOORPLAN, PINS, TAPS AND POWER GRID
$(TILE_BUILD)/floorplan.inputs: $(TILE_BUILD)/synth.v $(TILE_SDC) $(COMMON_FLOW)/load.tcl $(COMMON_FLOW)/scan_cells.tcl \
    $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/pins.tcl $(TILE_FLOW)/pdn.tcl FORCE
	$(call stamp,$(PNR) $(DONT_USE))

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.inputs
	$(call layout,floorplan,$(TILE_FLOW)/floorplan.tcl,)

# SCAN FLOPS
$(TILE_BUILD)/scan.inputs: $(TILE_BUILD)/floorplan.odb $(TILE_SDC) $(COMMON_FLOW)/load.tcl $(COMMON_FLOW)/scan_cells.tcl \
    $(COMMON_FLOW)/scan_swap.tcl FORCE
	$(call stamp,$(PNR) $(DONT_USE))

$(TILE_BUILD)/scan.odb: $(TILE_BUILD)/scan.inputs
	$(call layout,scan,$(COMMON_FLOW)/scan_swap.tcl,$(TILE_BUILD)/floorplan.odb)

# GLOBAL PLACEMENT
$(TILE_BUILD)/global_place.inputs: $(TILE_BUILD)/scan.odb $(TILE_SDC) $(COMMON_FLOW)/load.tcl \
    $(TILE_FLOW)/global_place.tcl FORCE
	$(call stamp,$(PNR) $(DONT_USE))

$(TILE_BUILD)/global_place.odb: $(TILE_BUILD)/global_place.inputs
	$(call layout,global_place,$(TILE_FLOW)/global_place.tcl,$(TILE_BUILD)/scan.odb)

# SCAN CHAINS
$(TILE_BUILD)/stitch.inputs: $(TILE_BUILD)/global_place.odb $(TILE_SDC) $(COMMON_FLOW)/load.tcl \
    $(COMMON_FLOW)/scan_stitch.tcl FORCE
	$(call stamp,$(PNR) $(DONT_USE) chains of 2000)

$(TILE_BUILD)/stitch.odb: $(TILE_BUILD)/stitch.inputs
	$(call layout,stitch,$(COMMON_FLOW)/scan_stitch.tcl,$(TILE_BUILD)/global_place.odb,SCAN_MAX_FLOPS=2000)

# PLACEMENT
$(TILE_BUILD)/place.inputs: $(TILE_BUILD)/stitch.odb $(TILE_SDC) $(COMMON_FLOW)/load.tcl $(COMMON_FLOW)/gate_placement.tcl \
    $(TILE_FLOW)/place.tcl FORCE
	$(call stamp,$(PNR) $(DONT_USE))

$(TILE_BUILD)/placed.odb: $(TILE_BUILD)/place.inputs
	$(call layout,place,$(TILE_FLOW)/place.tcl,$(TILE_BUILD)/stitch.odb)

# REPORTS
$(TILE_BUILD)/reports.inputs: $(TILE_BUILD)/placed.odb $(TILE_SDC) $(TILE_SHIFT_SDC) $(COMMON_FLOW)/load.tcl \
    $(TILE_FLOW)/reports.tcl $(COMMON_FLOW)/picture.tcl $(PLACED_REPORT_HOOK) FORCE
	$(call stamp,$(PNR))

$(TILE_REPORTS)/func.summary.txt: $(TILE_BUILD)/reports.inputs
	$(call layout,reports_func,$(TILE_FLOW)/reports.tcl,$(TILE_BUILD)/placed.odb,REPORTS=$(TILE_REPORTS) MODE=func)
	@cat $@

$(TILE_REPORTS)/shift.summary.txt: $(TILE_BUILD)/reports.inputs
	$(call layout,reports_shift,$(TILE_FLOW)/reports.tcl,$(TILE_BUILD)/placed.odb,REPORTS=$(TILE_REPORTS) MODE=shift SDC=$(TILE_SHIFT_SDC))
	@cat $@

$(TILE_BUILD)/$(TILE).png: $(TILE_BUILD)/reports.inputs
	@echo "picture -> $@"
	@env PICTURE_DEF=$(TILE_BUILD)/placed.def PICTURE=$@ $(PICTURE) $(COMMON_FLOW)/picture.tcl \
	    > $(TILE_LOGS)/picture.log 2>&1 || { tail -30 $(TILE_LOGS)/picture.log; exit 1; }

# ABSTRACT VIEWS
# Each corner's timing view is written in a session of its own; the abstract comes with the slow one.
$(TILE_BUILD)/views.inputs: $(TILE_BUILD)/placed.odb $(TILE_SDC) $(COMMON_FLOW)/load.tcl $(TILE_FLOW)/views.tcl FORCE
	$(call stamp,$(PNR) ss tt ff)

$(TILE_VIEWS)/$(TILE).lef: $(TILE_BUILD)/views.inputs
	$(call layout,views_ss,$(TILE_FLOW)/views.tcl,$(TILE_BUILD)/placed.odb,VIEWS=$(TILE_VIEWS) VIEW_CORNER=ss)
	$(call layout,views_tt,$(TILE_FLOW)/views.tcl,$(TILE_BUILD)/placed.odb,VIEWS=$(TILE_VIEWS) VIEW_CORNER=tt CORNER_LIBS="$(LIBS_TT)")
	$(call layout,views_ff,$(TILE_FLOW)/views.tcl,$(TILE_BUILD)/placed.odb,VIEWS=$(TILE_VIEWS) VIEW_CORNER=ff CORNER_LIBS="$(LIBS_FF)")
