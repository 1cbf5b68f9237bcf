ifndef SYNTH
include tools/tools.mk
endif
ifndef LIBS_SS
include flow/common/platform.mk
endif

TOP := fernie_rtr
TOP_BUILD := build/$(TOP)
TOP_LOGS := $(TOP_BUILD)/logs
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_RTL := rtl/fernie_pkg.sv $(filter-out rtl/fernie_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC := constraints/$(TOP).func.sdc
TOP_SHIFT_SDC := constraints/$(TOP).shift.sdc
TOP_FLOW := flow/top
TOP_COMMON := flow/common
TOP_TILE_LEF := build/fernie_tile/views/fernie_tile.lef
TOP_TILE_LIB := build/fernie_tile/views/fernie_tile.ss.lib
TOP_TILE_FF_LIB := build/fernie_tile/views/fernie_tile.ff.lib
TOP_TILE_CLOCKS := build/fernie_tile/reports/eco_clock_tree.txt
TOP_TILE_GDS := build/fernie_tile/final.gds
TOP_TILE_DEF := build/fernie_tile/placed.def

# The top's own chains take the last four scan bits: three on the clk tree, one on the pclk tree.
TOP_CHAIN_BITS := 48 49 50 51

# The two stages of every reset and signal synchronizer are kit flops with an asynchronous reset, which have no scan
# twin, and stay out of the chains.
TOP_SCAN_SKIP := *_sync.u_stage0 *_sync.u_stage1

.PHONY: top top-synth top-floorplan top-grid top-scan top-global-place top-stitch top-place top-reports \
    top-picture top-check top-routed top-cts top-groute top-route top-final top-gds top-eco top-clock-slew FORCE
.DELETE_ON_ERROR:

top: top-reports top-picture top-check
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-grid: $(TOP_BUILD)/grid.odb
top-scan: $(TOP_BUILD)/scan.odb
top-global-place: $(TOP_BUILD)/global_place.odb
top-stitch: $(TOP_BUILD)/stitched.odb
top-place: $(TOP_BUILD)/placed.odb
top-reports: $(TOP_REPORTS)/func.slack.txt $(TOP_REPORTS)/shift.slack.txt
top-picture: $(TOP_BUILD)/$(TOP).png
top-routed: top-route top-final
top-cts: $(TOP_BUILD)/cts.odb
top-groute: $(TOP_BUILD)/groute.odb
top-route: $(TOP_BUILD)/final.odb $(TOP_BUILD)/routed.png
top-final: $(TOP_REPORTS)/final.summary.txt
top-gds: $(TOP_BUILD)/final.gds
top-eco: $(TOP_BUILD)/final.odb

# CONTENT STAMPS
# A stage's .inputs file holds the checksums of what it reads and of its settings. It is rewritten only when they
# change, so a stage runs again on a change of content and never on a new date alone.
define top_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$(@F) changed"; fi
endef

# Runs a layout script with the top's settings. The tile's abstract and timing view join the kit's. Each run's wall
# time goes to logs/NAME.seconds.
define top_layout
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "$(2) -> $@"
	@start=$$(date +%s); \
	env FLOW_COMMON=$(TOP_COMMON) FLOW_LEVEL=$(TOP_FLOW) DESIGN=$(TOP) SDC=$(TOP_SDC) REPORTS=$(TOP_REPORTS) \
	    NETLIST=$(TOP_BUILD)/synth.v CELL_LEFS="$(CELL_LEFS) $(TOP_TILE_LEF)" LIBS_SS="$(LIBS_SS) $(TOP_TILE_LIB)" \
	    STAGE_INPUT=$(3) STAGE_OUTPUT=$@ $(4) \
	    $(PNR) $(2) > $(TOP_LOGS)/$(1).log 2>&1 || { tail -30 $(TOP_LOGS)/$(1).log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(TOP_LOGS)/$(1).seconds; echo "$(1): $$(cat $(TOP_LOGS)/$(1).seconds) s"
endef

# SYNTHESIS
# The tile is a black box timed by its view.
$(TOP_BUILD)/synth.inputs: $(TOP_RTL) $(TOP_SDC) $(TOOL_SCRIPTS) $(TOP_TILE_LIB) FORCE
	$(call top_stamp,$(SYNTH) threads $(SYNTH_THREADS) $(LIB_DIR))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "synthesis -> $@"
	@env SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_NETLIST=$@ \
	    SYNTH_REPORTS=$(TOP_REPORTS) SYNTH_BLACKBOXES=fernie_tile SYNTH_BLOCK_LIBERTY=$(TOP_TILE_LIB) \
	    $(SYNTH) > $(TOP_LOGS)/synth.log 2>&1 || { tail -30 $(TOP_LOGS)/synth.log; exit 1; }
	@grep -E "$(SYNTH_SUMMARY)" $(TOP_LOGS)/synth.log

# FLOORPLAN, TILES, PINS AND TAPS
$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/synth.v $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_SDC) \
    $(TOP_COMMON)/load.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl FORCE
	$(call top_stamp,$(PNR) $(DONT_USE))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(call top_layout,floorplan,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/synth.v)

# POWER GRID AND BUMPS
$(TOP_BUILD)/grid.inputs: $(TOP_BUILD)/floorplan.odb $(TOP_TILE_LIB) $(TOP_SDC) $(TOP_COMMON)/load.tcl \
    $(TOP_FLOW)/grid.tcl FORCE
	$(call top_stamp,$(PNR) $(DONT_USE))

$(TOP_BUILD)/grid.odb: $(TOP_BUILD)/grid.inputs
	$(call top_layout,grid,$(TOP_FLOW)/grid.tcl,$(TOP_BUILD)/floorplan.odb)

# SCAN FLOPS
$(TOP_BUILD)/scan.inputs: $(TOP_BUILD)/grid.odb $(TOP_TILE_LIB) $(TOP_SDC) $(TOP_COMMON)/load.tcl \
    $(TOP_COMMON)/scan_cells.tcl $(TOP_COMMON)/scan_swap.tcl FORCE
	$(call top_stamp,$(PNR) $(DONT_USE) skipping $(TOP_SCAN_SKIP))

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.inputs
	$(call top_layout,scan,$(TOP_COMMON)/scan_swap.tcl,$(TOP_BUILD)/grid.odb,SCAN_SKIP="$(TOP_SCAN_SKIP)")

# GLOBAL PLACEMENT
$(TOP_BUILD)/global_place.inputs: $(TOP_BUILD)/scan.odb $(TOP_TILE_LIB) $(TOP_SDC) $(TOP_COMMON)/load.tcl \
    $(TOP_FLOW)/global_place.tcl FORCE
	$(call top_stamp,$(PNR) $(DONT_USE))

$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/global_place.inputs
	$(call top_layout,global_place,$(TOP_FLOW)/global_place.tcl,$(TOP_BUILD)/scan.odb)

# SCAN CHAINS
TOP_STITCH_SETTINGS := SCAN_MAX_FLOPS=2000 SCAN_CHAIN_BITS="$(TOP_CHAIN_BITS)"

$(TOP_BUILD)/stitch.inputs: $(TOP_BUILD)/global_place.odb $(TOP_TILE_LIB) $(TOP_SDC) $(TOP_COMMON)/load.tcl \
    $(TOP_COMMON)/scan_stitch.tcl FORCE
	$(call top_stamp,$(PNR) $(DONT_USE) $(TOP_STITCH_SETTINGS))

$(TOP_BUILD)/stitched.odb: $(TOP_BUILD)/stitch.inputs
	$(call top_layout,stitch,$(TOP_COMMON)/scan_stitch.tcl,$(TOP_BUILD)/global_place.odb,$(TOP_STITCH_SETTINGS))

# PLACEMENT AND REPAIR
$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/stitched.odb $(TOP_TILE_LIB) $(TOP_SDC) $(TOP_COMMON)/load.tcl \
    $(TOP_COMMON)/gate_placement.tcl $(TOP_FLOW)/place.tcl $(TOP_FLOW)/trunk.tcl $(TOP_FLOW)/config_nets.tcl \
    $(CONFIG_LAYERS_HOOK) FORCE
	$(call top_stamp,$(PNR) $(DONT_USE))

$(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.def &: $(TOP_BUILD)/place.inputs
	$(call top_layout,place,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/stitched.odb)

# REPORTS
$(TOP_BUILD)/reports.inputs: $(TOP_BUILD)/placed.odb $(TOP_TILE_LIB) $(TOP_SDC) $(TOP_SHIFT_SDC) \
    $(TOP_COMMON)/load.tcl $(TOP_FLOW)/report.tcl FORCE
	$(call top_stamp,$(PNR))

$(TOP_REPORTS)/func.slack.txt: $(TOP_BUILD)/reports.inputs
	$(call top_layout,report_func,$(TOP_FLOW)/report.tcl,$(TOP_BUILD)/placed.odb,MODE=func)
	@cat $@

$(TOP_REPORTS)/shift.slack.txt: $(TOP_BUILD)/reports.inputs
	$(call top_layout,report_shift,$(TOP_FLOW)/report.tcl,$(TOP_BUILD)/placed.odb,MODE=shift SDC=$(TOP_SHIFT_SDC))
	@cat $@

$(TOP_BUILD)/picture.inputs: $(TOP_BUILD)/placed.def $(TOP_TILE_LEF) $(TOP_COMMON)/picture.tcl FORCE
	$(call top_stamp,$(PICTURE))

$(TOP_BUILD)/$(TOP).png: $(TOP_BUILD)/picture.inputs
	@mkdir -p $(TOP_LOGS)
	@echo "picture -> $@"
	@env CELL_LEFS="$(CELL_LEFS) $(TOP_TILE_LEF)" PICTURE_DEF=$(TOP_BUILD)/placed.def PICTURE=$@ \
	    $(PICTURE) $(TOP_COMMON)/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 \
	    || { tail -30 $(TOP_LOGS)/picture.log; exit 1; }

# FLOORPLAN AND SCAN TARGETS
# Holds both levels' placed designs and the flow's settings to the targets; it always runs.
top-check: $(TOP_BUILD)/placed.def
	python3 checks/floorplan_check.py --top-def $(TOP_BUILD)/placed.def --tile-def $(TOP_TILE_DEF) \
	    --tile-lef $(TOP_TILE_LEF) --platform $(PLATFORM_DIR) --flow flow

# SETTINGS AFTER THE CLOCK TREE
# From the tree on, every stage times both modes at SS and FF, each with the tile's view of that corner.
TOP_SCENES = LIBS_FF="$(LIBS_FF) $(TOP_TILE_FF_LIB)" SHIFT_SDC=$(TOP_SHIFT_SDC) TILE_SS_LIB=$(TOP_TILE_LIB) \
    TILE_FF_LIB=$(TOP_TILE_FF_LIB) TILE_CLOCK_REPORT=$(TOP_TILE_CLOCKS)
TOP_SCENE_SCRIPTS := $(TOP_FLOW)/scenes.tcl $(TOP_FLOW)/timing_report.tcl $(TOP_FLOW)/tile_balance.tcl \
    $(TOP_FLOW)/config_nets.tcl $(CONFIG_LAYERS_HOOK)

# CLOCK TREE
# The tree builder reads a copy of the tile's models whose longest clock tree path ends at the mean of the tile's
# ordinary registers, not at its later-clocked lookup registers, so that the top's registers are brought to the
# tile's ordinary registers. The builder took the top's registers 43 ps later than those, and the tile balance then
# put four buffers on every tile pin to catch up (top-t25). Only this stage reads the copies.
TOP_BUILDER_LIB := $(TOP_BUILD)/builder/fernie_tile.ss.lib
TOP_BUILDER_FF_LIB := $(TOP_BUILD)/builder/fernie_tile.ff.lib

$(TOP_BUILD)/builder.inputs: $(TOP_TILE_LIB) $(TOP_TILE_FF_LIB) $(TOP_TILE_CLOCKS) $(TOP_FLOW)/builder_view.py FORCE
	$(call top_stamp,builder view)

$(TOP_BUILDER_LIB) $(TOP_BUILDER_FF_LIB) &: $(TOP_BUILD)/builder.inputs
	@mkdir -p $(@D)
	python3 $(TOP_FLOW)/builder_view.py --lib $(TOP_TILE_LIB) --clock-report $(TOP_TILE_CLOCKS) --corner ss \
	    --out $(TOP_BUILDER_LIB)
	python3 $(TOP_FLOW)/builder_view.py --lib $(TOP_TILE_FF_LIB) --clock-report $(TOP_TILE_CLOCKS) --corner ff \
	    --out $(TOP_BUILDER_FF_LIB)

$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/placed.odb $(TOP_TILE_LIB) $(TOP_TILE_FF_LIB) $(TOP_BUILDER_LIB) $(TOP_BUILDER_FF_LIB) \
    $(TOP_TILE_CLOCKS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_SCENE_SCRIPTS) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/trunk.tcl \
    $(CLOCK_TRUNK_HOOK) FORCE
	$(call top_stamp,$(PNR) $(DONT_USE))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.inputs
	$(call top_layout,cts,$(TOP_FLOW)/cts.tcl,$(TOP_BUILD)/placed.odb,$(TOP_SCENES) \
	    LIBS_SS="$(LIBS_SS) $(TOP_BUILDER_LIB)" LIBS_FF="$(LIBS_FF) $(TOP_BUILDER_FF_LIB)")
	@cat $(TOP_REPORTS)/cts.clock.txt

# GLOBAL ROUTE
# The stage stops on overflow, or on timing too far off to be worth a detailed route.
$(TOP_BUILD)/groute.inputs: $(TOP_BUILD)/cts.odb $(TOP_TILE_LIB) $(TOP_TILE_FF_LIB) $(TOP_TILE_CLOCKS) $(TOP_SDC) $(TOP_SHIFT_SDC) \
    $(TOP_SCENE_SCRIPTS) $(TOP_FLOW)/input_pads.tcl $(TOP_FLOW)/route.tcl FORCE
	$(call top_stamp,$(PNR) $(DONT_USE))

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/groute.inputs
	$(call top_layout,groute,$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/cts.odb,$(TOP_SCENES) ROUTE_STEP=global)
	@cat $(TOP_REPORTS)/groute.summary.txt

# DETAILED ROUTE AND FILL
$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/groute.odb $(TOP_TILE_LIB) $(TOP_TILE_FF_LIB) $(TOP_TILE_CLOCKS) $(TOP_SDC) $(TOP_SHIFT_SDC) \
    $(TOP_SCENE_SCRIPTS) $(TOP_FLOW)/input_pads.tcl $(TOP_FLOW)/route.tcl $(ROUTE_FINISH_HOOK) FORCE
	$(call top_stamp,$(PNR) $(DONT_USE))

$(TOP_BUILD)/routed.odb $(TOP_BUILD)/routed.def $(TOP_BUILD)/routed.spef &: $(TOP_BUILD)/route.inputs
	$(call top_layout,route,$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/groute.odb,$(TOP_SCENES) ROUTE_STEP=detailed)
	@cat $(TOP_REPORTS)/route.summary.txt

# TRUNK BALANCE
# The clk trunk's taps are evened out after routing by the threshold voltage of their cells, which keeps the wires
# and their extraction.
$(TOP_BUILD)/balance.inputs: $(TOP_BUILD)/routed.odb $(TOP_BUILD)/routed.spef $(TOP_TILE_LIB) $(TOP_TILE_FF_LIB) $(TOP_TILE_CLOCKS) \
    $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_SCENE_SCRIPTS) $(TOP_FLOW)/trunk_balance.tcl $(TOP_FLOW)/taps.tcl FORCE
	$(call top_stamp,$(PNR))

$(TOP_BUILD)/balanced.odb $(TOP_BUILD)/balanced.def $(TOP_BUILD)/balanced.spef &: $(TOP_BUILD)/balance.inputs
	$(call top_layout,balance,$(TOP_FLOW)/trunk_balance.tcl,$(TOP_BUILD)/routed.odb,$(TOP_SCENES) \
	    SPEF=$(TOP_BUILD)/routed.spef)
	@head -9 $(TOP_REPORTS)/balance.txt

# ECO
# Hold buffers that the final clocks do not need come out in a first round, and setup and hold are repaired in a
# second on the first round's own parasitics. A third round times the repaired layout on sign-off's extraction,
# gives the tile inputs still short of setup faster pads and mends slew. The final database and DEF come from this
# stage; a round that has nothing to mend, or mends nothing, passes its input on unchanged.
TOP_ECO_SCRIPTS := $(TOP_SCENE_SCRIPTS) $(TOP_COMMON)/hold_prune.tcl $(TOP_FLOW)/input_pads.tcl $(TOP_FLOW)/eco_route.tcl \
    $(ROUTE_FINISH_HOOK)

$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/balanced.odb $(TOP_BUILD)/balanced.spef $(TOP_TILE_LIB) $(TOP_TILE_FF_LIB) $(TOP_TILE_CLOCKS) \
    $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_ECO_SCRIPTS) $(TOP_FLOW)/eco.tcl FORCE
	$(call top_stamp,$(PNR) $(DONT_USE))

$(TOP_BUILD)/pruned.odb $(TOP_BUILD)/pruned.def $(TOP_BUILD)/pruned.spef &: $(TOP_BUILD)/eco.inputs
	$(call top_layout,eco_prune,$(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/balanced.odb,$(TOP_SCENES) \
	    SPEF=$(TOP_BUILD)/balanced.spef ECO_STEP=prune)
	@head -4 $(TOP_REPORTS)/eco.prune.summary.txt

$(TOP_BUILD)/repaired.odb $(TOP_BUILD)/repaired.def &: $(TOP_BUILD)/pruned.odb
	$(call top_layout,eco_repair,$(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/pruned.odb,$(TOP_SCENES) \
	    SPEF=$(TOP_BUILD)/pruned.spef ECO_STEP=repair)
	@cat $(TOP_REPORTS)/eco.summary.txt

# EXTRACTION
# Sign-off extracts the routed DEF in OpenROAD with the platform's via resistances on the cut layers, which gives
# the clock trunk more delay than the router's own extraction: sign-off read local1_in_data[9] at -4.3 ps of setup
# where the flow read -0.1 ps (top-n13). The last ECO round and the final reports read that extraction.
define top_extraction
	@mkdir -p $(TOP_LOGS)
	@echo "extraction -> $@"
	@start=$$(date +%s); \
	env VIEW_DEF=$< VIEW_MACRO_LEFS=$(TOP_TILE_LEF) VIEW_SPEF=$@ $(OPENROAD) -no_splash -threads 4 -exit \
	    $(TOP_COMMON)/extract_views.tcl > $(TOP_LOGS)/$(1).log 2>&1 || { tail -30 $(TOP_LOGS)/$(1).log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(TOP_LOGS)/$(1).seconds; echo "$(1): $$(cat $(TOP_LOGS)/$(1).seconds) s"
endef

$(TOP_BUILD)/repaired.extracted.spef: $(TOP_BUILD)/repaired.def $(TOP_TILE_LEF) $(TOP_COMMON)/read_layout.tcl \
    $(TOP_COMMON)/extract_views.tcl
	$(call top_extraction,repaired_extraction)

$(TOP_BUILD)/eco_extracted.inputs: $(TOP_BUILD)/repaired.odb $(TOP_BUILD)/repaired.extracted.spef $(TOP_TILE_LIB) \
    $(TOP_TILE_FF_LIB) $(TOP_TILE_CLOCKS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_ECO_SCRIPTS) $(TOP_FLOW)/eco_extracted.tcl $(TOP_FLOW)/taps.tcl FORCE
	$(call top_stamp,$(PNR) $(DONT_USE))

$(TOP_BUILD)/extracted.odb $(TOP_BUILD)/extracted.def &: $(TOP_BUILD)/eco_extracted.inputs
	$(call top_layout,eco_extracted,$(TOP_FLOW)/eco_extracted.tcl,$(TOP_BUILD)/repaired.odb,$(TOP_SCENES) \
	    SPEF=$(TOP_BUILD)/repaired.extracted.spef)
	@head -3 $(TOP_REPORTS)/eco.extracted.summary.txt

# The round runs a second time on the extraction of its own result. The first times the local outputs against the
# register nearest the mean before its changes are routed, and that register moved with them: local6_out_data[54],
# which the first round had passed by with 4 ps or more of setup and hold, read -7.4 ps of hold at FF in the final
# report and -8.36 ps in flat timing (top-t31).
$(TOP_BUILD)/extracted.spef: $(TOP_BUILD)/extracted.def $(TOP_TILE_LEF) $(TOP_COMMON)/read_layout.tcl \
    $(TOP_COMMON)/extract_views.tcl
	$(call top_extraction,extracted_extraction)

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def &: $(TOP_BUILD)/extracted.odb $(TOP_BUILD)/extracted.spef
	$(call top_layout,eco_extracted_again,$(TOP_FLOW)/eco_extracted.tcl,$(TOP_BUILD)/extracted.odb,$(TOP_SCENES) \
	    SPEF=$(TOP_BUILD)/extracted.spef ECO_SUMMARY_IN=eco.extracted.summary.txt \
	    ECO_SUMMARY=eco.extracted_again.summary.txt)
	@head -3 $(TOP_REPORTS)/eco.extracted_again.summary.txt

$(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.def $(TOP_TILE_LEF) $(TOP_COMMON)/read_layout.tcl $(TOP_COMMON)/extract_views.tcl
	$(call top_extraction,final_extraction)

$(TOP_BUILD)/routed.png: $(TOP_BUILD)/final.def $(TOP_TILE_LEF) $(TOP_COMMON)/picture.tcl
	@echo "picture -> $@"
	@env CELL_LEFS="$(CELL_LEFS) $(TOP_TILE_LEF)" PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE=$@ \
	    $(PICTURE) $(TOP_COMMON)/picture.tcl > $(TOP_LOGS)/routed_picture.log 2>&1 \
	    || { tail -30 $(TOP_LOGS)/routed_picture.log; exit 1; }

# CLOCK SLEW AT TT
# Worst clock-pin slew at the typical corner, on the clock tree stage's estimate and on the final extraction.
TOP_TILE_TT_LIB := build/fernie_tile/views/fernie_tile.tt.lib
TOP_TT = LIBS_TT="$(LIBS_TT) $(TOP_TILE_TT_LIB)"

top-clock-slew: $(TOP_REPORTS)/cts.clock_slew.txt $(TOP_REPORTS)/final.clock_slew.txt

$(TOP_REPORTS)/cts.clock_slew.txt: $(TOP_BUILD)/cts.odb $(TOP_TILE_TT_LIB) $(TOP_SDC) $(TOP_FLOW)/clock_slew.tcl
	$(call top_layout,cts_clock_slew,$(TOP_FLOW)/clock_slew.tcl,$(TOP_BUILD)/cts.odb,$(TOP_TT) SLEW_REPORT=$@)

$(TOP_REPORTS)/final.clock_slew.txt: $(TOP_REPORTS)/final.summary.txt $(TOP_TILE_TT_LIB) $(TOP_SDC) \
    $(TOP_FLOW)/clock_slew.tcl
	$(call top_layout,final_clock_slew,$(TOP_FLOW)/clock_slew.tcl,$(TOP_BUILD)/final.odb,$(TOP_TT) \
	    SPEF=$(TOP_BUILD)/final.spef SLEW_REPORT=$@)

# FINAL REPORTS
# Extracted timing in every scene, the clock trees, and the static drop of both supplies.
$(TOP_BUILD)/final_reports.inputs: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_TILE_LIB) $(TOP_TILE_FF_LIB) $(TOP_TILE_CLOCKS) $(TOP_SDC) \
    $(TOP_SHIFT_SDC) $(TOP_SCENE_SCRIPTS) $(TOP_FLOW)/final_report.tcl FORCE
	$(call top_stamp,$(PNR))

$(TOP_REPORTS)/final.summary.txt: $(TOP_BUILD)/final_reports.inputs
	$(call top_layout,final_reports,$(TOP_FLOW)/final_report.tcl,$(TOP_BUILD)/final.odb,$(TOP_SCENES) \
	    SPEF=$(TOP_BUILD)/final.spef)
	@cat $@

# GDS
# The tile's layout comes from its own routed GDS, so the merge waits for that file.
PYTHON_EXE ?= python3
TOP_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_BUILD)/gds.inputs: $(TOP_BUILD)/final.def $(TOP_TILE_LEF) $(wildcard $(TOP_TILE_GDS)) $(TOP_COMMON)/gds_merge.py FORCE
	$(call top_stamp,$(PYTHON_EXE) $(TOP_CELL_GDS))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.inputs
	@test -f $(TOP_TILE_GDS) || { echo "the GDS merge waits for $(TOP_TILE_GDS), the tile's routed layout"; exit 1; }
	@echo "GDS merge -> $@"
	@start=$$(date +%s); \
	$(PYTHON_EXE) $(TOP_COMMON)/gds_merge.py --def $(TOP_BUILD)/final.def --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_TILE_LEF) \
	    --cells $(TOP_CELL_GDS) --blocks $(TOP_TILE_GDS) --out $@ > $(TOP_LOGS)/gds.log 2>&1 \
	    || { tail -30 $(TOP_LOGS)/gds.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(TOP_LOGS)/gds.seconds; echo "gds: $$(cat $(TOP_LOGS)/gds.seconds) s"
