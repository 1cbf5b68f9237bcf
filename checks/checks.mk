ifndef SIM_CHECK
include tools/tools.mk
endif
ifndef LIBS_SS
include flow/common/platform.mk
endif

CHECKS_BUILD ?= build/checks
CHECK_SECONDS := 170
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS = $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v))

.PHONY: scan-shift scan-shift-tile scan-shift-top scan-shift-case reset-xprop reset-xprop-tile reset-xprop-top \
    reset-xprop-case slvt-share slvt-share-case floorplan-case flow-gate-case edge-pins edge-pins-case
.DELETE_ON_ERROR:

scan-shift: scan-shift-tile scan-shift-top
reset-xprop: reset-xprop-tile reset-xprop-top

# NETLISTS
# Written from each level's stitched database, placed.odb until NETLIST_STAGE names a later one (final).
NETLIST_STAGE ?= placed
CHECK_NETLISTS := $(CHECKS_BUILD)/netlists

define write_netlist
	@mkdir -p $(@D)
	@env STAGE_INPUT=$< STAGE_OUTPUT=$@ $(PNR) flow/common/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -20 $(@:.v=.log); exit 1; }
endef

$(CHECK_NETLISTS)/%.$(NETLIST_STAGE).v: build/%/$(NETLIST_STAGE).odb flow/common/write_netlist.tcl
	$(write_netlist)

# SCAN SHIFT
# Both levels shift on scan_clk with every reset held inactive. At the top the tiles are their own netlist.
SCAN_SHIFT = python3 checks/scan_shift.py --cell-models $(CELL_MODELS) --simulator "$(SIM_CHECK)" \
    --root-option=$(SIM_ROOT) --timeout $(CHECK_SECONDS)
SCAN_SHIFT_TILE = --top fernie_tile --clock clk --high scan_en,rst_n
SCAN_SHIFT_TOP = --top fernie_rtr --clock scan_clk --high scan_mode,scan_en,rst_n,presetn
TILE_NETLIST := $(CHECK_NETLISTS)/fernie_tile.$(NETLIST_STAGE).v
TOP_NETLIST := $(CHECK_NETLISTS)/fernie_rtr.$(NETLIST_STAGE).v

scan-shift-tile: $(TILE_NETLIST) checks/scan_shift.py
	$(SCAN_SHIFT) $(SCAN_SHIFT_TILE) --netlist $(TILE_NETLIST) --work $(CHECKS_BUILD)/scan_shift/fernie_tile

scan-shift-top: $(TOP_NETLIST) $(TILE_NETLIST) checks/scan_shift.py
	$(SCAN_SHIFT) $(SCAN_SHIFT_TOP) --netlist $(TOP_NETLIST) $(TILE_NETLIST) --work $(CHECKS_BUILD)/scan_shift/fernie_rtr

# RESET FROM UNKNOWN
XPROP_RTL ?= rtl
XPROP_WORK ?= $(CHECKS_BUILD)/reset_xprop
XPROP_FILES_reset_xprop_tile := fernie_pkg.sv clock_gate.sv pin_select.sv crossbar.sv switch_allocator.sv \
    input_port.sv output_port.sv route_unit.sv local_port.sv tile_control.sv fernie_tile.sv
XPROP_FILES_reset_xprop_top := fernie_pkg.sv $(filter-out fernie_pkg.sv,$(sort $(notdir $(wildcard rtl/*.sv))))

# Runs one bench on the RTL in folder $(2), shows its result lines and keeps its exit status beside the log in $(3).
define xprop_run
	@mkdir -p $(3)
	@test -n "$(KIT_MODELS)" || { echo "FAIL no cell models in $(CELL_MODELS)"; exit 1; }
	@start=$$(date +%s); \
	timeout $(CHECK_SECONDS) $(SIM_CHECK) $(SIM_ROOT) $(1) checks/$(1).sv $(addprefix $(2)/,$(XPROP_FILES_$(1))) \
	    $(KIT_MODELS) > $(3)/$(1).log 2>&1; status=$$?; echo $$status > $(3)/$(1).status; \
	grep -E "^(fernie|PASS|FAIL|RESET XPROP)" $(3)/$(1).log || tail -20 $(3)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "FAIL $(1) ran past $(CHECK_SECONDS) s"; fi; \
	echo "$(1): exit status $$status, $$(( $$(date +%s) - start )) s"
endef

define xprop_passed
	@test "$$(cat $(XPROP_WORK)/$(1).status)" = 0 && grep -q "^RESET XPROP PASS" $(XPROP_WORK)/$(1).log
endef

reset-xprop-tile: checks/reset_xprop_tile.sv
	$(call xprop_run,reset_xprop_tile,$(XPROP_RTL),$(XPROP_WORK))
	$(call xprop_passed,reset_xprop_tile)

reset-xprop-top: checks/reset_xprop_top.sv
	$(call xprop_run,reset_xprop_top,$(XPROP_RTL),$(XPROP_WORK))
	$(call xprop_passed,reset_xprop_top)

# FAILING CASES
# Each check must fail on its bad input from tests/cases/, and for the reason that the case plants, so these
# targets pass only when it does.
CASES_BUILD := $(CHECKS_BUILD)/cases

$(CASES_BUILD)/fernie_tile.cut.odb: build/fernie_tile/$(NETLIST_STAGE).odb tests/cases/scan_shift_cut.tcl
	@mkdir -p $(@D)
	@env STAGE_INPUT=$< STAGE_OUTPUT=$@ $(PNR) tests/cases/scan_shift_cut.tcl > $(@:.odb=.log) 2>&1 \
	    || { tail -20 $(@:.odb=.log); exit 1; }
	@grep "scan input of" $(@:.odb=.log)

$(CASES_BUILD)/fernie_tile.cut.v: $(CASES_BUILD)/fernie_tile.cut.odb flow/common/write_netlist.tcl
	$(write_netlist)

scan-shift-case: $(CASES_BUILD)/fernie_tile.cut.v checks/scan_shift.py
	@$(SCAN_SHIFT) $(SCAN_SHIFT_TILE) --netlist $< --work $(CASES_BUILD)/scan_shift > $(CASES_BUILD)/scan_shift.txt; \
	status=$$?; cat $(CASES_BUILD)/scan_shift.txt; \
	test $$status -ne 0 && grep -Eq "^FAIL +[0-9]" $(CASES_BUILD)/scan_shift.txt \
	    || { echo "the scan shift check did not fail a chain of the cut netlist"; exit 1; }
	@echo "the scan shift check failed the cut chain, as it must"

XPROP_CASE := $(CASES_BUILD)/reset_xprop

reset-xprop-case: tests/cases/reset_xprop_eject_valid.patch checks/reset_xprop_tile.sv checks/reset_xprop_top.sv
	@rm -rf $(XPROP_CASE) && mkdir -p $(XPROP_CASE) && cp -r rtl $(XPROP_CASE)/rtl
	@patch -s -d $(XPROP_CASE) -p1 < $<
	$(call xprop_run,reset_xprop_tile,$(XPROP_CASE)/rtl,$(XPROP_CASE))
	$(call xprop_run,reset_xprop_top,$(XPROP_CASE)/rtl,$(XPROP_CASE))
	@for bench in reset_xprop_tile reset_xprop_top; do \
	    if [ "$$(cat $(XPROP_CASE)/$$bench.status)" = 0 ] || ! grep -q "^FAIL valid:" $(XPROP_CASE)/$$bench.log; then \
	        echo "$$bench did not fail on the RTL without the ejection valid reset"; exit 1; \
	    fi; \
	done
	@echo "both reset benches failed on the RTL without the ejection valid reset, as they must"

# SLVT SHARE
# Counted on the routed DEF of each level where one exists, else on the placed one.
LAYOUT_STAGE ?= final

slvt-share: build/fernie_tile/$(LAYOUT_STAGE).def build/fernie_rtr/$(LAYOUT_STAGE).def checks/slvt_share.py
	python3 checks/slvt_share.py --tile-def build/fernie_tile/$(LAYOUT_STAGE).def \
	    --top-def build/fernie_rtr/$(LAYOUT_STAGE).def

slvt-share-case: tests/cases/slvt_share_over.def checks/slvt_share.py
	@mkdir -p $(CASES_BUILD)
	@python3 checks/slvt_share.py --tile-def $< --top-def $< > $(CASES_BUILD)/slvt_share.txt; \
	status=$$?; cat $(CASES_BUILD)/slvt_share.txt; \
	test $$status -ne 0 && grep -q "^FAIL tile: SLVT 50.0%" $(CASES_BUILD)/slvt_share.txt \
	    || { echo "the SLVT check did not fail on a tile with half its cells in SLVT"; exit 1; }
	@echo "the SLVT check failed on a tile with half its cells in SLVT, as it must"

# FLOORPLAN AND FLOW GATE CASES
# The floorplan case moves one tile east by the distance in its file, which widens one channel past the limit.
FLOORPLAN_CASE := tests/cases/floorplan_tile4_moved.txt

floorplan-case: build/fernie_rtr/placed.def build/fernie_tile/placed.def $(FLOORPLAN_CASE) checks/floorplan_check.py
	@mkdir -p $(CASES_BUILD)
	@read instance shift < $(FLOORPLAN_CASE); \
	awk -v instance=$$instance -v shift=$$shift \
	    '$$1 == "-" && $$2 == instance && $$5 == "FIXED" { $$7 = $$7 + shift * 1000; moved++ } { print } \
	     END { exit moved == 1 ? 0 : 1 }' build/fernie_rtr/placed.def > $(CASES_BUILD)/floorplan_moved.def \
	    || { echo "the floorplan case found no placed $$instance to move"; exit 1; }
	@python3 checks/floorplan_check.py --top-def $(CASES_BUILD)/floorplan_moved.def \
	    --tile-def build/fernie_tile/placed.def --tile-lef build/fernie_tile/views/fernie_tile.lef \
	    --platform $(PLATFORM_DIR) --flow flow > $(CASES_BUILD)/floorplan.txt; \
	status=$$?; grep -E "^FAIL" $(CASES_BUILD)/floorplan.txt; \
	test $$status -ne 0 && grep -q "^FAIL channel widths" $(CASES_BUILD)/floorplan.txt \
	    || { echo "the floorplan check did not fail on the widened channel"; exit 1; }
	@echo "the floorplan check failed on the widened channel, as it must"

# EDGE PINS
# Two segments abut on straight wires, so each east-edge pin must meet its west-edge partner at its height and on its
# layer. The case moves one west-edge pin up by the distance in its file.
EDGE_PINS_CASE := tests/cases/edge_pins_one_moved.txt

edge-pins: build/fernie_rtr/placed.def checks/edge_pins.py
	python3 checks/edge_pins.py --def $<

edge-pins-case: build/fernie_rtr/placed.def $(EDGE_PINS_CASE) checks/edge_pins.py
	@mkdir -p $(CASES_BUILD)
	@read pin shift < $(EDGE_PINS_CASE); \
	awk -v pin="$$pin" -v shift=$$shift \
	    '$$1 == "-" && $$2 == pin { found = 1 } found && $$2 == "FIXED" { $$5 = $$5 + shift * 1000; found = 0; moved++ } \
	     { print } END { exit moved == 1 ? 0 : 1 }' $< > $(CASES_BUILD)/edge_pins_moved.def \
	    || { echo "the edge pin case found no placed $$pin to move"; exit 1; }
	@python3 checks/edge_pins.py --def $(CASES_BUILD)/edge_pins_moved.def > $(CASES_BUILD)/edge_pins.txt; \
	status=$$?; cat $(CASES_BUILD)/edge_pins.txt; \
	test $$status -ne 0 && grep -q "^FAIL east_express7_out_data\[7\] " $(CASES_BUILD)/edge_pins.txt \
	    || { echo "the edge pin check did not fail on a moved west-edge pin"; exit 1; }
	@echo "the edge pin check failed on a moved west-edge pin, as it must"

flow-gate-case: tests/cases/flow_gate_unlisted_slack.txt checks/flow_gate.py
	@mkdir -p $(CASES_BUILD)
	@python3 checks/flow_gate.py --pending /dev/null case:placed=$< > $(CASES_BUILD)/flow_gate.txt; \
	status=$$?; cat $(CASES_BUILD)/flow_gate.txt; \
	test $$status -ne 0 && grep -q "^FAIL case-placed-setup: .*not listed" $(CASES_BUILD)/flow_gate.txt \
	    || { echo "the flow gate did not fail on an unlisted negative slack"; exit 1; }
	@echo "the flow gate failed on an unlisted negative slack, as it must"
