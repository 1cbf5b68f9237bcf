ifndef LIBS_SS
include flow/common/platform.mk
endif

LOCAL_PORT_BUILD ?= build/checks/local_port
LOCAL_PORT_CASES := $(LOCAL_PORT_BUILD)/cases

.PHONY: local-port-equivalence local-port-equivalence-case local-port-release local-pins local-pins-case
.DELETE_ON_ERROR:

# PORT EQUIVALENCE
# The tile's local port against release 1.1's at its ports, from the end of reset, unbounded. The RTL list comes
# from the tile's design description, so the comparison reads the files that sign-off reads.
RELEASE_COMMIT := d492ae3
RELEASE_LOCAL_PORT := tests/cases/release_1_1_local_port.sv
# The proof took 152 to 354 s alone, and gave no answer within 600 s twice beside a layout run and sign-off runs on
# the same machine (CI of e7fcf9c and of d3cc9fe), so it has 1,200 s. No answer within them is a failure.
LOCAL_PORT_SECONDS := 1200

# The kit cells in the RTL take their function from the RVT Liberty. The clock gate is read from
# checks/clock_gate_cell.v instead, because its Liberty gives its function as a state table.
CELL_LIBERTY := $(foreach lib,$(LIBS_SS),$(if $(findstring _SEQ_,$(lib)),,$(if $(findstring _RVT_,$(lib)),$(lib))))
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fernie_tile.json"))["files"]))')
LOCAL_PORT_CHECK := checks/local_port_equivalence.py checks/local_port_miter.v checks/local_port_compare.sv \
    checks/local_port_environment.sv checks/clock_gate_cell.v
LOCAL_PORT_EQUIVALENCE = python3 checks/local_port_equivalence.py --golden $(RELEASE_LOCAL_PORT) \
    --timeout $(LOCAL_PORT_SECONDS) $(addprefix --liberty ,$(CELL_LIBERTY))

local-port-equivalence: $(LOCAL_PORT_CHECK) $(RELEASE_LOCAL_PORT) $(TILE_RTL)
	@test -n "$(TILE_RTL)" || { echo "FAIL no RTL files in designs/fernie_tile.json"; exit 1; }
	$(LOCAL_PORT_EQUIVALENCE) --work $(LOCAL_PORT_BUILD)/equivalence $(TILE_RTL)

# The release file is kept in the repository, because a clone need not hold the release commit. Where the clone
# holds it, this target shows that the kept file is the release's own.
local-port-release: $(RELEASE_LOCAL_PORT)
	git show $(RELEASE_COMMIT):rtl/local_port.sv | cmp - $(RELEASE_LOCAL_PORT)
	@echo "$(RELEASE_LOCAL_PORT) is rtl/local_port.sv of $(RELEASE_COMMIT)"

# The case makes eject_room one cycle late. The target passes only when the comparison reports a difference of
# eject_room, and not when it stops for any other reason.
LOCAL_PORT_CASE := tests/cases/local_port_late_room.patch
LOCAL_PORT_CASE_RTL := $(LOCAL_PORT_CASES)/equivalence_rtl

local-port-equivalence-case: $(LOCAL_PORT_CASE) $(LOCAL_PORT_CHECK) $(RELEASE_LOCAL_PORT) $(TILE_RTL)
	@rm -rf $(LOCAL_PORT_CASE_RTL) && mkdir -p $(LOCAL_PORT_CASE_RTL) && cp -r rtl $(LOCAL_PORT_CASE_RTL)/rtl
	@patch -s -d $(LOCAL_PORT_CASE_RTL) -p1 < $(LOCAL_PORT_CASE)
	@$(LOCAL_PORT_EQUIVALENCE) --work $(LOCAL_PORT_CASES)/equivalence $(addprefix $(LOCAL_PORT_CASE_RTL)/,$(TILE_RTL)) \
	    > $(LOCAL_PORT_CASES)/equivalence.txt; \
	status=$$?; cat $(LOCAL_PORT_CASES)/equivalence.txt; \
	test $$status -eq 1 && grep -q "^differs: room " $(LOCAL_PORT_CASES)/equivalence.txt \
	    || { echo "the port comparison did not find the late eject_room"; exit 1; }
	@echo "the port comparison found the late eject_room, as it must"

# LOCAL PINS
# Every local input pin of the routed tile reaches its registers through its port buffer and at most one cell.
# The netlist is written from the routed database unless LOCAL_PINS_NETLIST names another.
ifndef PNR
include tools/tools.mk
endif

LOCAL_PINS_NETLIST ?= $(LOCAL_PORT_BUILD)/fernie_tile.final.v
LOCAL_PINS = python3 checks/local_pins.py --top fernie_tile $(addprefix --liberty ,$(LIBS_SS))

$(LOCAL_PORT_BUILD)/fernie_tile.final.v: build/fernie_tile/final.odb flow/common/write_netlist.tcl
	@mkdir -p $(@D)
	@env STAGE_INPUT=$< STAGE_OUTPUT=$@ $(PNR) flow/common/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -20 $(@:.v=.log); exit 1; }

local-pins: $(LOCAL_PINS_NETLIST) checks/local_pins.py
	$(LOCAL_PINS) --netlist $(LOCAL_PINS_NETLIST)

# The case puts one more buffer behind the port buffer of the pin that its file names. The target passes only when
# the check fails that pin, names the added buffer, and reports every other pin as it does on the netlist itself.
LOCAL_PINS_CASE := tests/cases/local_pins_extra_buffer.txt

local-pins-case: $(LOCAL_PINS_NETLIST) $(LOCAL_PINS_CASE) checks/local_pins.py
	@mkdir -p $(LOCAL_PORT_CASES)
	@read pin cell < $(LOCAL_PINS_CASE); \
	awk -v pin="$$pin" -v cell="$$cell" ' \
	    index($$0, ".A(" pin ")") { found = 1 } \
	    found == 1 && match($$0, /\.Y\([^)]+\)/) { \
	        net = substr($$0, RSTART + 3, RLENGTH - 4); sub(/\.Y\([^)]+\)/, ".Y(" net "_case)"); found = 2 } \
	    /^endmodule/ && found == 2 { \
	        print " wire " net "_case;"; print " " cell " case_extra_buffer (.A(" net "_case),"; \
	        print "    .Y(" net "));"; inserted = 1 } \
	    { print } \
	    END { exit inserted ? 0 : 1 }' $(LOCAL_PINS_NETLIST) > $(LOCAL_PORT_CASES)/local_pins.v \
	    || { echo "the local pins case found no port buffer of $$pin"; exit 1; }
	@$(LOCAL_PINS) --netlist $(LOCAL_PINS_NETLIST) > $(LOCAL_PORT_CASES)/local_pins.base.txt; \
	$(LOCAL_PINS) --netlist $(LOCAL_PORT_CASES)/local_pins.v > $(LOCAL_PORT_CASES)/local_pins.txt; \
	status=$$?; read pin cell < $(LOCAL_PINS_CASE); \
	grep "^FAIL $$pin:" $(LOCAL_PORT_CASES)/local_pins.txt; \
	grep "^FAIL" $(LOCAL_PORT_CASES)/local_pins.base.txt | grep -v "^FAIL $$pin:" \
	    > $(LOCAL_PORT_CASES)/local_pins.base.fails; \
	grep "^FAIL" $(LOCAL_PORT_CASES)/local_pins.txt | grep -v "^FAIL $$pin:" > $(LOCAL_PORT_CASES)/local_pins.fails; \
	test $$status -eq 1 && grep -q "^FAIL $$pin: .*case_extra_buffer ($$cell)" $(LOCAL_PORT_CASES)/local_pins.txt \
	    && cmp -s $(LOCAL_PORT_CASES)/local_pins.base.fails $(LOCAL_PORT_CASES)/local_pins.fails \
	    || { echo "the local pins check did not fail $$pin alone on the added buffer"; exit 1; }
	@echo "the local pins check failed the pin behind the added buffer, and only that pin, as it must"
