include tools/tools.mk
include flow/common/platform.mk

TILE := fernie_tile
TILE_BUILD := build/$(TILE)
TILE_LOGS := $(TILE_BUILD)/logs
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_VIEWS := $(TILE_BUILD)/views
TILE_RTL := $(addprefix rtl/,fernie_pkg.sv clock_gate.sv pin_select.sv crossbar.sv input_port.sv local_port.sv \
    output_port.sv route_unit.sv switch_allocator.sv tile_control.sv fernie_tile.sv)
TILE_SDC := constraints/$(TILE).func.sdc
TILE_SHIFT_SDC := constraints/$(TILE).shift.sdc
TILE_FLOW := flow/tile
COMMON_FLOW := flow/common

# The local port's boundary registers are the registers and clock gates within this many cells of a local input
# pin behind its port buffer. Only 1 builds the design; a deeper query serves development on an earlier local port,
# and its check of the registers found then only warns.
BRANCH_DEPTH ?= 1
export BRANCH_DEPTH

.PHONY: tile tile-synth tile-floorplan tile-scan tile-global-place tile-stitch tile-place tile-reports tile-views \
    tile-final tile-cts tile-groute tile-route tile-gds tile-routed-views tile-eco tile-units tile-port-slack FORCE
.DELETE_ON_ERROR:

tile: tile-reports tile-views $(TILE_BUILD)/$(TILE).png
tile-final: tile-eco tile-gds tile-routed-views $(TILE_BUILD)/routed.png
tile-synth: $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-scan: $(TILE_BUILD)/scan.odb
tile-global-place: $(TILE_BUILD)/global_place.odb
tile-stitch: $(TILE_BUILD)/stitch.odb
tile-place: $(TILE_BUILD)/placed.odb
tile-reports: $(TILE_REPORTS)/func.summary.txt $(TILE_REPORTS)/shift.summary.txt
tile-views: $(TILE_VIEWS)/$(TILE).lef
tile-cts: $(TILE_BUILD)/cts.odb
tile-groute: $(TILE_BUILD)/global_route.odb
tile-route: $(TILE_BUILD)/routed.odb
tile-gds: $(TILE_BUILD)/final.gds
tile-routed-views: $(TILE_VIEWS)/routed.txt
tile-eco: $(TILE_BUILD)/final.odb

# CONTENT STAMPS
# A stage's .inputs file holds the checksums of what it reads and its settings. It is rewritten only when they
# change, so a stage runs again on a change of content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$(@F) changed"; fi
endef

# Runs a layout script with the tile's settings; on a failure the end of its log is shown. Each run's wall time goes
# to logs/NAME.seconds.
define layout
	@mkdir -p $(TILE_LOGS)
	@echo "$(2) -> $@"
	@start=$$(date +%s); \
	env FLOW_COMMON=$(COMMON_FLOW) FLOW_LEVEL=$(TILE_FLOW) DESIGN=$(TILE) SDC=$(TILE_SDC) \
	    NETLIST=$(TILE_BUILD)/synth.v STAGE_INPUT=$(3) STAGE_OUTPUT=$@ $(4) \
	    $(PNR) $(2) > $(TILE_LOGS)/$(1).log 2>&1 || { tail -30 $(TILE_LOGS)/$(1).log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(TILE_LOGS)/$(1).seconds; echo "$(1): $$(cat $(TILE_LOGS)/$(1).seconds) s"
endef

# SYNTHESIS
$(TILE_BUILD)/synth.inputs: $(TILE_RTL) $(TILE_SDC) $(TOOL_SCRIPTS) FORCE
	$(call stamp,$(SYNTH) threads $(SYNTH_THREADS) $(LIB_DIR))

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.inputs
	@mkdir -p $(TILE_LOGS) $(TILE_REPORTS)
	@echo "synthesis -> $@"
	@start=$$(date +%s); \
	env SYNTH_TOP=$(TILE) SYNTH_SOURCES="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) SYNTH_NETLIST=$@ \
	    SYNTH_REPORTS=$(TILE_REPORTS) SYNTH_STAGES=$(TILE_BUILD)/synth_stages \
	    $(SYNTH) > $(TILE_LOGS)/synth.log 2>&1 || { tail -30 $(TILE_LOGS)/synth.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(TILE_LOGS)/synth.seconds; echo "synth: $$(cat $(TILE_LOGS)/synth.seconds) s"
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
    $(TILE_FLOW)/global_place.tcl $(TILE_FLOW)/local_boundary.tcl FORCE
	$(call stamp,$(PNR) $(DONT_USE) boundary depth $(BRANCH_DEPTH))

$(TILE_BUILD)/global_place.odb: $(TILE_BUILD)/global_place.inputs
	$(call layout,global_place,$(TILE_FLOW)/global_place.tcl,$(TILE_BUILD)/scan.odb)

# SCAN CHAINS
# The boundary registers form a segment of their own in one chain.
$(TILE_BUILD)/stitch.inputs: $(TILE_BUILD)/global_place.odb $(TILE_SDC) $(COMMON_FLOW)/load.tcl \
    $(COMMON_FLOW)/scan_stitch.tcl $(TILE_FLOW)/scan_segment.tcl $(TILE_FLOW)/local_boundary.tcl FORCE
	$(call stamp,$(PNR) $(DONT_USE) chains of 2000 boundary depth $(BRANCH_DEPTH))

$(TILE_BUILD)/stitch.odb: $(TILE_BUILD)/stitch.inputs
	$(call layout,stitch,$(COMMON_FLOW)/scan_stitch.tcl,$(TILE_BUILD)/global_place.odb,SCAN_MAX_FLOPS=2000 \
	    SCAN_SEGMENT=$(TILE_FLOW)/scan_segment.tcl)

# PLACEMENT
$(TILE_BUILD)/place.inputs: $(TILE_BUILD)/stitch.odb $(TILE_SDC) $(COMMON_FLOW)/load.tcl $(COMMON_FLOW)/gate_placement.tcl \
    $(TILE_FLOW)/place.tcl $(TILE_FLOW)/local_boundary.tcl FORCE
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

# UNIT PICTURES
# The placed cells coloured by unit and by port, from a table of each cell's unit. UNITS_DEF=$(TILE_BUILD)/final.def
# draws the final database instead.
UNITS_DEF ?= $(TILE_BUILD)/placed.def

tile-units: $(TILE_BUILD)/units.png

$(TILE_BUILD)/units.png: $(TILE_BUILD)/reports.inputs $(COMMON_FLOW)/units.tcl $(COMMON_FLOW)/unit_picture.py FORCE
	@echo "unit pictures of $(UNITS_DEF) -> $@"
	@env PICTURE_DEF=$(UNITS_DEF) UNIT_TABLE=$(TILE_BUILD)/units.tsv $(PICTURE) $(COMMON_FLOW)/units.tcl \
	    > $(TILE_LOGS)/units.log 2>&1 || { tail -30 $(TILE_LOGS)/units.log; exit 1; }
	@grep "cells by unit" $(TILE_LOGS)/units.log
	@$(PYTHON_EXE) $(COMMON_FLOW)/unit_picture.py --table $(TILE_BUILD)/units.tsv --by port --out $(TILE_BUILD)/ports.png
	@$(PYTHON_EXE) $(COMMON_FLOW)/unit_picture.py --table $(TILE_BUILD)/units.tsv --out $@

# ABSTRACT VIEWS
# Each corner's timing view is written in a session of its own; the abstract comes with the slow one. The placed
# views stay in placed_views/ as the top's early input, and the latest stage's views are installed in views/, which
# the top reads, one file at a time under a temporary name.
TILE_PLACED_VIEWS := $(TILE_BUILD)/placed_views
TILE_ROUTED_VIEWS := $(TILE_BUILD)/routed_views
VIEW_FILES := $(TILE).lef $(TILE).ss.lib $(TILE).tt.lib $(TILE).ff.lib

define install_views
	@mkdir -p $(TILE_VIEWS)
	@for file in $(VIEW_FILES); do cp $(1)/$$file $(TILE_VIEWS)/.$$file.partial && mv -f $(TILE_VIEWS)/.$$file.partial $(TILE_VIEWS)/$$file; done
	@echo "$(2) views installed in $(TILE_VIEWS)"
endef

$(TILE_BUILD)/views.inputs: $(TILE_BUILD)/placed.odb $(TILE_SDC) $(COMMON_FLOW)/load.tcl $(TILE_FLOW)/views.tcl FORCE
	$(call stamp,$(PNR) ss tt ff)

$(TILE_PLACED_VIEWS)/$(TILE).lef: $(TILE_BUILD)/views.inputs
	$(call layout,views_ss,$(TILE_FLOW)/views.tcl,$(TILE_BUILD)/placed.odb,VIEWS=$(TILE_PLACED_VIEWS) VIEW_CORNER=ss)
	$(call layout,views_tt,$(TILE_FLOW)/views.tcl,$(TILE_BUILD)/placed.odb,VIEWS=$(TILE_PLACED_VIEWS) VIEW_CORNER=tt CORNER_LIBS="$(LIBS_TT)")
	$(call layout,views_ff,$(TILE_FLOW)/views.tcl,$(TILE_BUILD)/placed.odb,VIEWS=$(TILE_PLACED_VIEWS) VIEW_CORNER=ff CORNER_LIBS="$(LIBS_FF)")

# Routed views made after the present placement stay installed when only the placed views are written again.
$(TILE_VIEWS)/$(TILE).lef: $(TILE_PLACED_VIEWS)/$(TILE).lef
	@if [ -f $(TILE_VIEWS)/routed.txt ] && [ $(TILE_VIEWS)/routed.txt -nt $(TILE_BUILD)/placed.odb ]; then \
	    echo "routed views of this placement stay in $(TILE_VIEWS)"; touch $@; \
	else \
	    rm -f $(TILE_VIEWS)/routed.txt; mkdir -p $(TILE_VIEWS); \
	    for file in $(VIEW_FILES); do \
	        cp $(TILE_PLACED_VIEWS)/$$file $(TILE_VIEWS)/.$$file.partial && mv -f $(TILE_VIEWS)/.$$file.partial $(TILE_VIEWS)/$$file \
	            || exit 1; \
	    done; \
	    echo "placed views installed in $(TILE_VIEWS)"; \
	fi

# CLOCK TREE
# Stages after the tree read both modes, and their port budgets follow the tree. The boundary registers are clocked
# from an early branch of their own (clock_branch.tcl).
TILE_FILLERS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
ROUTED_SETTINGS = SHIFT_SDC=$(TILE_SHIFT_SDC) REPORTS=$(TILE_REPORTS) CLOCK_TREE_BUILT=1 FILL_CELLS="$(TILE_FILLERS)"

$(TILE_BUILD)/cts.inputs: $(TILE_BUILD)/placed.odb $(TILE_SDC) $(TILE_SHIFT_SDC) $(COMMON_FLOW)/modes.tcl \
    $(COMMON_FLOW)/clock_report.tcl $(TILE_FLOW)/cts.tcl $(TILE_FLOW)/local_boundary.tcl $(TILE_FLOW)/clock_branch.tcl \
    $(TILE_FLOW)/lookup_skew.tcl $(CLOCK_TREE_HOOK) $(REPAIR_HOOK) FORCE
	$(call stamp,$(PNR) $(DONT_USE) boundary depth $(BRANCH_DEPTH))

$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/cts.inputs
	$(call layout,cts,$(TILE_FLOW)/cts.tcl,$(TILE_BUILD)/placed.odb,SHIFT_SDC=$(TILE_SHIFT_SDC) REPORTS=$(TILE_REPORTS))
	@cat $(TILE_REPORTS)/clock_tree.txt

# GLOBAL ROUTE
# The stage fails on overflow or on timing too far off to route in detail.
$(TILE_BUILD)/groute.inputs: $(TILE_BUILD)/cts.odb $(TILE_SDC) $(TILE_SHIFT_SDC) $(COMMON_FLOW)/modes.tcl \
    $(TILE_FLOW)/global_route.tcl $(TILE_FLOW)/local_boundary.tcl $(REPAIR_HOOK) FORCE
	$(call stamp,$(PNR) $(DONT_USE))

$(TILE_BUILD)/global_route.odb: $(TILE_BUILD)/groute.inputs
	$(call layout,global_route,$(TILE_FLOW)/global_route.tcl,$(TILE_BUILD)/cts.odb,$(ROUTED_SETTINGS))
	@cat $(TILE_REPORTS)/groute.summary.txt

# DETAILED ROUTE
$(TILE_BUILD)/route.inputs: $(TILE_BUILD)/global_route.odb $(TILE_SDC) $(TILE_SHIFT_SDC) $(COMMON_FLOW)/modes.tcl \
    $(COMMON_FLOW)/clock_report.tcl $(TILE_FLOW)/route.tcl $(TILE_FLOW)/routed_reports.tcl FORCE
	$(call stamp,$(PNR) $(DONT_USE) $(TILE_FILLERS))

$(TILE_BUILD)/routed.odb: $(TILE_BUILD)/route.inputs
	$(call layout,route,$(TILE_FLOW)/route.tcl,$(TILE_BUILD)/global_route.odb,$(ROUTED_SETTINGS))
	@cat $(TILE_REPORTS)/route.summary.txt

$(TILE_BUILD)/routed_picture.inputs: $(TILE_BUILD)/final.odb $(COMMON_FLOW)/picture.tcl FORCE
	$(call stamp,$(OPENROAD))

$(TILE_BUILD)/routed.png: $(TILE_BUILD)/routed_picture.inputs
	@echo "picture -> $@"
	@env PICTURE_DEF=$(TILE_BUILD)/final.def PICTURE=$@ $(PICTURE) $(COMMON_FLOW)/picture.tcl \
	    > $(TILE_LOGS)/routed_picture.log 2>&1 || { tail -30 $(TILE_LOGS)/routed_picture.log; exit 1; }

# GDS
# The routed DEF with the kit's cell layouts, merged by KLayout.
PYTHON_EXE ?= python3
TILE_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define gds_merge
	@echo "GDS merge -> $@"
	@$(PYTHON_EXE) $(COMMON_FLOW)/gds_merge.py --def $(1) --top $(TILE) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) --cells $(TILE_CELL_GDS) --out $@ \
	    > $(TILE_LOGS)/$(2).log 2>&1 || { tail -30 $(TILE_LOGS)/$(2).log; exit 1; }
endef

$(TILE_BUILD)/gds.inputs: $(TILE_BUILD)/final.odb $(COMMON_FLOW)/gds_merge.py FORCE
	$(call stamp,$(PYTHON_EXE) $(TILE_CELL_GDS))

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/gds.inputs
	$(call gds_merge,$(TILE_BUILD)/final.def,gds)

# ROUTED VIEWS
$(TILE_BUILD)/routed_views.inputs: $(TILE_BUILD)/final.odb $(TILE_SDC) $(COMMON_FLOW)/load.tcl $(TILE_FLOW)/views.tcl FORCE
	$(call stamp,$(PNR) ss tt ff)

ROUTED_VIEW_SETTINGS = VIEWS=$(TILE_ROUTED_VIEWS) VIEW_SPEF=$(TILE_BUILD)/final.spef CLOCK_TREE_BUILT=1

$(TILE_ROUTED_VIEWS)/$(TILE).lef: $(TILE_BUILD)/routed_views.inputs
	$(call layout,routed_views_ss,$(TILE_FLOW)/views.tcl,$(TILE_BUILD)/final.odb,$(ROUTED_VIEW_SETTINGS) VIEW_CORNER=ss)
	$(call layout,routed_views_tt,$(TILE_FLOW)/views.tcl,$(TILE_BUILD)/final.odb,$(ROUTED_VIEW_SETTINGS) VIEW_CORNER=tt CORNER_LIBS="$(LIBS_TT)")
	$(call layout,routed_views_ff,$(TILE_FLOW)/views.tcl,$(TILE_BUILD)/final.odb,$(ROUTED_VIEW_SETTINGS) VIEW_CORNER=ff CORNER_LIBS="$(LIBS_FF)")

$(TILE_VIEWS)/routed.txt: $(TILE_ROUTED_VIEWS)/$(TILE).lef
	$(call install_views,$(TILE_ROUTED_VIEWS),routed)
	@sha256sum $(TILE_BUILD)/final.odb > $@

# ECO ROUNDS
# Hold buffers on the local inputs that the routed clocks do not need come out in a first round, and what then fails
# is repaired in a second on the first round's own parasitics and in a third on the second's. The final database
# comes from the third, so the GDS, the routed views and sign-off read it; a round that changes nothing passes its
# input on unchanged. ECO_SPEF may name a sign-off run's extraction in place of the routing stage's.
ECO_SPEF ?=
ECO_SCRIPTS := $(COMMON_FLOW)/modes.tcl $(COMMON_FLOW)/clock_report.tcl $(COMMON_FLOW)/hold_prune.tcl $(TILE_FLOW)/eco.tcl \
    $(TILE_FLOW)/lookup_skew.tcl \
    $(TILE_FLOW)/routed_reports.tcl $(REPAIR_HOOK)

$(TILE_BUILD)/eco.inputs: $(TILE_BUILD)/routed.odb $(TILE_SDC) $(TILE_SHIFT_SDC) $(ECO_SCRIPTS) $(ECO_SPEF) FORCE
	$(call stamp,$(PNR) $(DONT_USE) $(TILE_FILLERS) $(ECO_SPEF))

$(TILE_BUILD)/pruned.odb: $(TILE_BUILD)/eco.inputs
	$(call layout,eco_prune,$(TILE_FLOW)/eco.tcl,$(TILE_BUILD)/routed.odb,$(ROUTED_SETTINGS) ECO_STEP=prune \
	    ECO_SPEF=$(ECO_SPEF))
	@cat $(TILE_REPORTS)/eco_prune.summary.txt

# The repair rounds run again when their scripts or settings change, even where a round before passed its input on.
$(TILE_BUILD)/repaired.odb: $(TILE_BUILD)/pruned.odb $(TILE_BUILD)/eco.inputs
	$(call layout,eco_repair,$(TILE_FLOW)/eco.tcl,$(TILE_BUILD)/pruned.odb,$(ROUTED_SETTINGS) ECO_STEP=repair)
	@cat $(TILE_REPORTS)/eco_repair.summary.txt

$(TILE_BUILD)/final.odb: $(TILE_BUILD)/repaired.odb $(TILE_BUILD)/eco.inputs
	$(call layout,eco,$(TILE_FLOW)/eco.tcl,$(TILE_BUILD)/repaired.odb,$(ROUTED_SETTINGS) ECO_STEP=final)
	@cat $(TILE_REPORTS)/eco.summary.txt

# PORT SLACK
# Setup at SS and hold at FF of every local pin with its delay to the register at SS, and setup of the segment
# edge's pins, on the final database.
tile-port-slack: $(TILE_REPORTS)/port_slack.tsv

$(TILE_REPORTS)/port_slack.tsv: $(TILE_BUILD)/final.odb $(TILE_SDC) $(COMMON_FLOW)/modes.tcl $(TILE_FLOW)/port_slack.tcl
	$(call layout,port_slack,$(TILE_FLOW)/port_slack.tcl,$(TILE_BUILD)/final.odb,$(ROUTED_SETTINGS) \
	    PORT_SPEF=$(TILE_BUILD)/final.spef PORT_TABLE=$@)
	@grep -E "^(window|delay|setup) " $(TILE_LOGS)/port_slack.log
