ifndef LIBS_SS
include flow/common/platform.mk
endif

IR_BUILD := build/ir-hierarchy
IR_TILE ?= build/fernie_tile
IR_TOP ?= build/fernie_rtr
IR_TILE_SIGNOFF ?= build/signoff/fernie_tile
IR_TOP_SIGNOFF ?= build/signoff/fernie_rtr

.PHONY: ir-hierarchy ir-hierarchy-case ir-maps
.DELETE_ON_ERROR:

# HIERARCHICAL IR
# Reads both levels' whole sign-off runs. The supply comes from the slow corner's Liberty, the corner of [power].
# The crops are the hot spots of the top grid's record: tiles 3 and 6 with the strip below them, the south edge of
# tile 3, and the two ends of the south strip.
IR_CROPS := tile3=340,0,448,114.21 tile6=677,0,785,114.21 tile3_south=340,26,448,42 strip_west=0,0,60,30 \
    strip_east=840,0,900,30
IR_CHECK = python3 checks/ir_hierarchy.py $(addprefix --crop ,$(IR_CROPS)) \
    --tech-lef $(TECH_LEF) --set-rc $(PLATFORM_DIR)/setRC.tcl \
    --liberty $(firstword $(LIBS_SS)) \
    --tile-def $(IR_TILE)/final.def --tile-lef $(IR_TILE)/views/fernie_tile.lef --tile-signoff $(IR_TILE_SIGNOFF) \
    --top-def $(IR_TOP)/final.def --top-signoff $(IR_TOP_SIGNOFF)
IR_INPUTS := $(IR_TILE)/final.def $(IR_TILE)/views/fernie_tile.lef $(IR_TOP)/final.def checks/ir_hierarchy.py

ir-hierarchy: $(IR_INPUTS)
	$(IR_CHECK) --out $(IR_BUILD)/run

# FAILING CASE
# Every current of both levels is multiplied by the factor in the case file, four times the virus power, under
# which the drop must break its limit. The target passes only when the check fails on the drop itself. The same
# check at the reciprocal factor must pass, so that the failure is the overload's and not the design's own.
# The via arrays are spread by each layer's track pitch, so a technology LEF that gives none must stop the check.
IR_CASE := tests/cases/ir_hierarchy_overload.txt
IR_PITCH_CASE := tests/cases/ir_hierarchy_no_pitch.lef
# The via case renames every via of the top's special nets in a copy of its DEF, so that no definition is found in
# the DEF or the technology LEF.

ir-hierarchy-case: $(IR_INPUTS) $(IR_CASE) $(IR_PITCH_CASE)
	@mkdir -p $(IR_BUILD)/case $(IR_BUILD)/case-light
	@$(IR_CHECK) --scale $$(cat $(IR_CASE)) --out $(IR_BUILD)/case > $(IR_BUILD)/case/check.txt; \
	status=$$?; cat $(IR_BUILD)/case/check.txt; \
	test $$status -eq 1 && grep -Eq "^FAIL drop/(VDD|VSS)/any " $(IR_BUILD)/case/check.txt \
	    || { echo "the hierarchical IR check did not fail on the overloaded grid"; exit 1; }
	@$(IR_CHECK) --scale $$(python3 -c "print(1 / float(open('$(IR_CASE)').read()))") --out $(IR_BUILD)/case-light \
	    > $(IR_BUILD)/case-light/check.txt; \
	status=$$?; grep -E "^(PASS|FAIL) drop/|^IR HIERARCHY" $(IR_BUILD)/case-light/check.txt; \
	test $$status -eq 0 || { echo "the hierarchical IR check did not pass on the lightly loaded grid"; exit 1; }
	@echo "the hierarchical IR check failed on the overloaded grid and passed on the light one, as it must"
	@mkdir -p $(IR_BUILD)/case-pitch
	@$(IR_CHECK) --tech-lef $(IR_PITCH_CASE) --out $(IR_BUILD)/case-pitch > $(IR_BUILD)/case-pitch/check.txt; \
	status=$$?; tail -1 $(IR_BUILD)/case-pitch/check.txt; \
	test $$status -eq 2 && grep -q "gives no pitch for M1$$" $(IR_BUILD)/case-pitch/check.txt \
	    || { echo "the hierarchical IR check did not stop on a technology LEF without pitches"; exit 1; }
	@mkdir -p $(IR_BUILD)/case-via
	@sed '/^SPECIALNETS/,/^END SPECIALNETS/s/ \([Vv][Ii][Aa][0-9]*\)[0-9A-Za-z_]*$$/ \1_UNDEFINED/' \
	    $(IR_TOP)/final.def > $(IR_BUILD)/case-via/final.def
	@$(IR_CHECK) --top-def $(IR_BUILD)/case-via/final.def --out $(IR_BUILD)/case-via > $(IR_BUILD)/case-via/check.txt; \
	status=$$?; tail -1 $(IR_BUILD)/case-via/check.txt; \
	test $$status -eq 2 && grep -q "is not in VIAS or the technology LEF$$" $(IR_BUILD)/case-via/check.txt \
	    || { echo "the hierarchical IR check did not stop on a via that neither the DEF nor the LEF defines"; exit 1; }

# MAPS FOR THE DOCUMENTS
# Runs the check and copies its maps into doc/images under the names of the runs that made the layouts and sign-off
# folders it read: the summed drop of the segment, the clock cells, the top's own sign-off run, the tile's and the
# hot spots of the top grid's record. A FAIL still gives maps, an error gives none.
IR_TILE_RUN ?= tile-f3
IR_TOP_RUN ?= top-r3
IR_HOT_SPOTS := tile3.VDD tile6.VSS tile3_south.VDD strip_east.VDD strip_west.VSS
IR_IMAGES := doc/images
IR_PAIR = $(IR_TILE_RUN)_$(IR_TOP_RUN)

ir-maps: $(IR_INPUTS)
	@mkdir -p $(IR_BUILD)/maps
	@$(IR_CHECK) --out $(IR_BUILD)/maps > $(IR_BUILD)/maps/check.txt; \
	status=$$?; grep -E "^(PASS|FAIL) drop/|^IR HIERARCHY" $(IR_BUILD)/maps/check.txt; \
	test $$status -le 1 || { tail -1 $(IR_BUILD)/maps/check.txt; exit 1; }
	for rail in VDD VSS; do \
	    name=$$(echo $$rail | tr A-Z a-z); \
	    cp $(IR_BUILD)/maps/top.$$rail.png $(IR_IMAGES)/ir_sum_$${name}_$(IR_PAIR).png && \
	    cp $(IR_BUILD)/maps/clock.$$rail.png $(IR_IMAGES)/ir_clock_$${name}_$(IR_PAIR).png && \
	    cp $(IR_BUILD)/maps/signoff.$$rail.png $(IR_IMAGES)/ir_top_$${name}_$(IR_TOP_RUN).png && \
	    cp $(IR_BUILD)/maps/tile.$$rail.png $(IR_IMAGES)/ir_tile_$(IR_TILE_RUN:tile-%=%)_$$name.png || exit 1; \
	done
	for spot in $(IR_HOT_SPOTS); do \
	    name=$$(echo $$spot | tr A-Z. a-z_); \
	    cp $(IR_BUILD)/maps/$$spot.png $(IR_IMAGES)/ir_$${name}_$(IR_PAIR).png || exit 1; \
	done
