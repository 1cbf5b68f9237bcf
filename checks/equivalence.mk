ifndef EQUIVALENCE
include tools/tools.mk
endif
ifndef LIBS_SS
include flow/common/platform.mk
endif

EQUIV_BUILD ?= build/eq
EQUIV_STAGE ?= final
EQUIV_NETLISTS := $(EQUIV_BUILD)/netlists

.PHONY: equiv equiv-tile equiv-top equiv-top-tool equiv-case
.DELETE_ON_ERROR:

equiv: equiv-tile equiv-top

# DESIGN DESCRIPTIONS
# RTL files, clocks and macros come from each level's design description, so the check follows the RTL that
# sign-off reads. An empty list makes the check fail.
design_field = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    print(" ".join(item["port"] if isinstance(item, dict) else item for item in design[sys.argv[2]]))' $(1) $(2))

TILE_DESIGN := designs/fernie_tile.json
TOP_DESIGN := design.json
EQUIV_TILE_RTL := $(call design_field,$(TILE_DESIGN),files)
EQUIV_TOP_RTL := $(call design_field,$(TOP_DESIGN),files)

# Scan is held off: scan_en is tied low and scan_out leaves both sides. At the top, scan_mode stays free, so both
# positions of the root clock select are compared.
EQUIV_SCAN := --hold scan_en=0 --drop-output scan_out
EQUIV_TILE_OPTIONS := $(addprefix --clock ,$(call design_field,$(TILE_DESIGN),clocks)) $(EQUIV_SCAN) \
    --hints build/fernie_tile/synth_stages
EQUIV_TOP_OPTIONS := $(addprefix --clock ,$(call design_field,$(TOP_DESIGN),clocks)) $(EQUIV_SCAN) \
    $(addprefix --blackbox ,$(call design_field,$(TOP_DESIGN),macros)) --reset rst_n=0 --reset presetn=0

# NETLISTS
$(EQUIV_NETLISTS)/%.$(EQUIV_STAGE).v: build/%/$(EQUIV_STAGE).odb flow/common/write_netlist.tcl
	@mkdir -p $(@D)
	@env STAGE_INPUT=$< STAGE_OUTPUT=$@ $(PNR) flow/common/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -20 $(@:.v=.log); exit 1; }

# PROOFS
# The tile is proved against its RTL, and the top against its RTL with the eight tiles as black boxes compared
# at their pins.
equiv-tile: $(EQUIV_NETLISTS)/fernie_tile.$(EQUIV_STAGE).v $(EQUIVALENCE_SCRIPT) $(TILE_DESIGN)
	$(EQUIVALENCE) --top fernie_tile --netlist $< --work $(EQUIV_BUILD)/fernie_tile $(EQUIV_TILE_OPTIONS) \
	    -- $(EQUIV_TILE_RTL)

# The team's equivalence tool finds no relation between the registers of the top's routed netlist and its RTL since
# the clk side's reset release went through four unreset registers (undecided at its budget with and without named
# resets and synthesis hints, in every register mode; tools/README.rst). The sign-off command's own equivalence check
# stands in for the top: it proves the synthesized netlist against the RTL and the routed one against that. The
# tool's attempt stays as equiv-top-tool, outside CI.
equiv-top: $(EQUIV_NETLISTS)/fernie_rtr.$(EQUIV_STAGE).v $(TOP_DESIGN)
	signoff run signoff/fernie_rtr.toml --only equiv --out build/signoff/fernie_rtr.equiv

equiv-top-tool: $(EQUIV_NETLISTS)/fernie_rtr.$(EQUIV_STAGE).v $(EQUIVALENCE_SCRIPT) $(TOP_DESIGN)
	$(EQUIVALENCE) --top fernie_rtr --netlist $< --work $(EQUIV_BUILD)/fernie_rtr $(EQUIV_TOP_OPTIONS) \
	    -- $(EQUIV_TOP_RTL)

# FAILING CASE
# The first AND2x2 of the routed tile becomes an OR2x2 with the same pins. The target passes only when the check
# reports a difference, and not when it stops for any other reason.
EQUIV_CASE := $(EQUIV_BUILD)/cases

$(EQUIV_CASE)/fernie_tile.gate.v: $(EQUIV_NETLISTS)/fernie_tile.$(EQUIV_STAGE).v
	@mkdir -p $(@D)
	@sed '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $< > $@
	@! cmp -s $< $@ || { echo "no AND2x2 found in $<"; rm -f $@; exit 1; }
	@diff $< $@ | head -4

equiv-case: $(EQUIV_CASE)/fernie_tile.gate.v $(EQUIVALENCE_SCRIPT)
	@$(EQUIVALENCE) --top fernie_tile --netlist $< --work $(EQUIV_CASE)/fernie_tile $(EQUIV_TILE_OPTIONS) \
	    -- $(EQUIV_TILE_RTL) > $(EQUIV_CASE)/equiv.txt; \
	status=$$?; cat $(EQUIV_CASE)/equiv.txt; \
	test $$status -eq 1 && grep -q "differs from the RTL" $(EQUIV_CASE)/equiv.txt \
	    || { echo "the equivalence check did not find the changed gate"; exit 1; }
	@echo "the equivalence check found the changed gate, as it must"
