ifndef PNR
include tools/tools.mk
endif
ifndef LIBS_SS
include flow/common/platform.mk
endif

FLAT_BUILD := build/flat-timing
FLAT_TILE ?= build/fernie_tile
FLAT_TOP ?= build/fernie_rtr
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_COPIES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7

# The four sessions run side by side, each on one thread.
FLAT_TIMING ?= $(PNR)
FLAT_JOBS ?= 4
FLAT_SECONDS ?= 1200

.PHONY: flat-timing flat-timing-case
.DELETE_ON_ERROR:
.NOTPARALLEL:

# NETLISTS
FLAT_NETLISTS := $(FLAT_BUILD)/netlists
FLAT_TILE_NETLIST := $(FLAT_NETLISTS)/fernie_tile.final.v
FLAT_TOP_NETLIST := $(FLAT_NETLISTS)/fernie_rtr.final.v

define flat_netlist
	@mkdir -p $(@D)
	@env STAGE_INPUT=$< STAGE_OUTPUT=$@ $(PNR) flow/common/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -20 $(@:.v=.log); exit 1; }
endef

$(FLAT_TILE_NETLIST): $(FLAT_TILE)/final.odb flow/common/write_netlist.tcl
	$(flat_netlist)

$(FLAT_TOP_NETLIST): $(FLAT_TOP)/final.odb flow/common/write_netlist.tcl
	$(flat_netlist)

# FLAT TIMING
# ASAP7 has one set of extraction rules, so each level's routed SPEF serves both corners.
FLAT_CHECK = python3 checks/flat_timing.py --timer "$(FLAT_TIMING)" --jobs $(FLAT_JOBS) --timeout $(FLAT_SECONDS) \
    --tile-netlist $(FLAT_TILE_NETLIST) --top-netlist $(FLAT_TOP_NETLIST) \
    --tile-spef $(FLAT_TILE)/final.spef --top-spef $(FLAT_TOP)/final.spef \
    --tile-summary $(FLAT_TILE)/reports/eco.summary.txt --top-summary $(FLAT_TOP)/reports/final.summary.txt \
    --offsets signoff/fernie_tile.toml
FLAT_INPUTS := $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) checks/flat_timing.py checks/flat_timing.tcl \
    signoff/fernie_tile.toml

flat-timing: $(FLAT_INPUTS)
	$(FLAT_CHECK) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --copies $(FLAT_COPIES) --out $(FLAT_BUILD)/run

# FAILING CASE
# u_tile5 reads no parasitics, so its wires are timed as ideal. The target passes only when the session runs to
# its end and the check fails on the unannotated drivers.
FLAT_CASE := tests/cases/flat_timing_tile5_unannotated.txt

flat-timing-case: $(FLAT_INPUTS) $(FLAT_CASE)
	@mkdir -p $(FLAT_BUILD)/case
	@$(FLAT_CHECK) --modes func --corners SS --copies $$(cat $(FLAT_CASE)) --out $(FLAT_BUILD)/case \
	    > $(FLAT_BUILD)/case/check.txt; \
	status=$$?; cat $(FLAT_BUILD)/case/check.txt; \
	test $$status -eq 1 && grep -Eq "^FAIL func SS unannotated_drivers [1-9]" $(FLAT_BUILD)/case/check.txt \
	    && ! grep -q "could not be judged" $(FLAT_BUILD)/case/check.txt \
	    || { echo "the flat timing check did not fail on the tile copy without parasitics"; exit 1; }
	@echo "the flat timing check failed on the tile copy without parasitics, as it must"
