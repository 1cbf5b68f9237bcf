SIGNOFF := signoff
LEVELS := fernie_tile fernie_rtr
SIGNOFF_OUT := build/signoff

.PHONY: all gds local-port local-pins config-sync ci ci-tile-function ci-top-function ci-layout bench mutants tile top flow early check \
    own-checks equivalence flat-timing flat-timing-case ir-hierarchy signoff views model-check model clean
.DELETE_ON_ERROR:

all: flow

# FUNCTION
# Each sign-off run gets its own folder, because a run empties the folder it writes to.
bench:
	$(SIGNOFF) run signoff/fernie_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/fernie_tile.bench
	$(SIGNOFF) run signoff/fernie_rtr.toml --only lock,design,bench --out $(SIGNOFF_OUT)/fernie_rtr.bench

mutants:
	$(SIGNOFF) run signoff/fernie_tile.toml --only mutants -j 3 --out $(SIGNOFF_OUT)/fernie_tile.mutants
	$(SIGNOFF) run signoff/fernie_rtr.toml --only mutants -j 6 --out $(SIGNOFF_OUT)/fernie_rtr.mutants

# LAYOUT
# The top reads the tile's abstract and timing views, so the tile runs first, through routing and its
# routed views. The top's GDS merge and the ECO rounds run outside CI.
tile:
	$(MAKE) -f flow/tile.mk tile tile-final

top: tile
	$(MAKE) -f flow/top.mk top top-routed

gds: top
	$(MAKE) -f flow/top.mk top-gds

flow: top

# EARLY SIGN-OFF AND OWN CHECKS
early: flow
	$(SIGNOFF) run signoff/fernie_tile.toml --early build/fernie_tile/placed.def --out $(SIGNOFF_OUT)/fernie_tile.early
	$(SIGNOFF) run signoff/fernie_rtr.toml --early build/fernie_rtr/placed.def --out $(SIGNOFF_OUT)/fernie_rtr.early

# The floorplan and scan target check runs at the end of the top's flow. The SLVT share is counted on the routed
# layouts of both levels. Each of these checks also runs once on a bad input and must fail there.
check: flow
	python3 checks/flow_gate.py fernie_tile:placed=build/fernie_tile/reports/func.summary.txt \
	    fernie_tile:placed=build/fernie_tile/reports/shift.summary.txt \
	    fernie_rtr:placed=build/fernie_rtr/reports/func.slack.txt fernie_rtr:placed=build/fernie_rtr/reports/shift.slack.txt \
	    fernie_tile:routed=build/fernie_tile/reports/eco.summary.txt \
	    fernie_rtr:routed=build/fernie_rtr/reports/final.summary.txt
	$(MAKE) -f checks/checks.mk slvt-share slvt-share-case floorplan-case flow-gate-case edge-pins edge-pins-case

# CI runs each level's bench, coverage and mutants beside the layout, which holds most of the time. Coverage is
# judged from RTL freeze on.
ci:
	$(MAKE) -j 3 ci-tile-function ci-top-function ci-layout

ci-tile-function:
	$(SIGNOFF) run signoff/fernie_tile.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/fernie_tile.bench
	$(SIGNOFF) run signoff/fernie_tile.toml --only mutants -j 3 --out $(SIGNOFF_OUT)/fernie_tile.mutants
	$(MAKE) local-port

# LOCAL PORT AGAINST RELEASE 1.1
# The local port's boundary was rebuilt after the freeze, so it is proved equal at its ports to release 1.1's, and
# the proof is seen to fail on a late eject_room.
local-port:
	$(MAKE) -f checks/local_port.mk local-port-equivalence local-port-equivalence-case

# Every local input pin of the routed tile reaches its registers through its port buffer and at most one cell, and
# the check fails a copy of the netlist with one more buffer.
local-pins: flow
	$(MAKE) -f checks/local_port.mk local-pins local-pins-case

ci-top-function:
	$(SIGNOFF) run signoff/fernie_rtr.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/fernie_rtr.bench
	$(SIGNOFF) run signoff/fernie_rtr.toml --only mutants -j 6 --out $(SIGNOFF_OUT)/fernie_rtr.mutants
	$(MAKE) config-sync

# CONFIGURATION CROSSING AGAINST CLK RESETS
# A unit bench of the crossing cuts its requests with rst_n and checks that the response words hold from the answer
# to the fall of the request, and it is seen to fail on the RTL that answers a request twice.
config-sync:
	$(MAKE) -f tb/config_sync.mk config-sync config-sync-case

ci-layout: early check own-checks equivalence flat-timing-case local-pins

# EQUIVALENCE
# Each level's routed netlist against its RTL, and one changed gate that must be found.
equivalence: flow
	$(MAKE) -f checks/equivalence.mk equiv-tile equiv-top equiv-case

# OWN SIMULATIONS
# Scan shift through every chain and reset from unknown, each also run once on its bad case, which must fail.
own-checks: flow
	$(MAKE) -f checks/checks.mk scan-shift reset-xprop scan-shift-case reset-xprop-case

# FLAT TIMING
# Both levels' routed netlists and parasitics timed together in both modes at SS and FF. CI runs only the case,
# with u_tile5's parasitics left out, which must fail.
flat-timing: flow
	$(MAKE) -f checks/flat_timing.mk flat-timing

flat-timing-case: flow
	$(MAKE) -f checks/flat_timing.mk flat-timing-case

# HIERARCHICAL IR
# Reads the whole sign-off runs of both levels. The case runs even when the check fails on the design.
ir-hierarchy:
	$(MAKE) -f checks/ir_hierarchy.mk ir-hierarchy; status=$$?; \
	$(MAKE) -f checks/ir_hierarchy.mk ir-hierarchy-case && exit $$status

# SIGN-OFF (outside CI)
# The tile's whole run comes first, because the top's levels check reads it. Every step runs, and the target
# fails if any of them failed. SIGNOFF_FLAGS=--record renews runs/signoff.csv from the runs.
SIGNOFF_FLAGS :=
signoff: gds
	@status=0; \
	$(SIGNOFF) run signoff/fernie_tile.toml -j 6 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fernie_tile || status=1; \
	$(SIGNOFF) run signoff/fernie_rtr.toml -j 6 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fernie_rtr || status=1; \
	$(MAKE) -f checks/checks.mk NETLIST_STAGE=final CHECKS_BUILD=build/checks.final scan-shift || status=1; \
	$(MAKE) -f checks/flat_timing.mk flat-timing || status=1; \
	$(MAKE) -f checks/flat_timing.mk flat-timing-case || status=1; \
	$(MAKE) -f checks/ir_hierarchy.mk ir-hierarchy || status=1; \
	$(MAKE) -f checks/ir_hierarchy.mk ir-hierarchy-case || status=1; \
	exit $$status

# HAND-OFF VIEWS
# Written from the routed databases of both levels. The flow runs first only where they are missing, so after a
# change of the design run 'make gds' before this.
views:
	@test -f build/fernie_tile/final.odb -a -f build/fernie_rtr/final.odb -a -f build/fernie_rtr/final.def \
	    -a -f build/fernie_rtr/final.gds || $(MAKE) gds
	$(MAKE) -j 4 -f flow/views.mk views

# Every timing model of both levels against the level's whole sign-off run (after make signoff), and the case of a
# deliberately optimistic model, which must fail. Both run even if the first fails.
model-check: views
	$(MAKE) -j 4 -f flow/views.mk model-check; status=$$?; \
	$(MAKE) -f flow/views.mk model-check-case && exit $$status

model:
	$(MAKE) -f model/model.mk model

clean:
	rm -rf build/fernie_tile build/fernie_rtr build/signoff build/model build/checks build/checks.final build/flat-timing \
	    build/ir-hierarchy build/views build/config_sync
