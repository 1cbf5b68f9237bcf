ifndef PNR
include tools/tools.mk
endif
ifndef LIBS_SS
include flow/common/platform.mk
endif

VIEWS_BUILD := build/views
VIEWS_LOGS := $(VIEWS_BUILD)/logs
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_KINDS := gds lef v $(addsuffix .lib,$(VIEW_CORNERS)) $(addsuffix .spef,$(VIEW_CORNERS)) \
    $(addsuffix .sdc,$(VIEW_MODES) model)

VIEWS_TILE := fernie_tile
VIEWS_TOP := fernie_rtr
TILE_OUT := $(VIEWS_BUILD)/$(VIEWS_TILE)
TOP_OUT := $(VIEWS_BUILD)/$(VIEWS_TOP)

.PHONY: views views-tile views-top model-check
.DELETE_ON_ERROR:

views: views-tile views-top
views-tile: $(foreach kind,$(VIEW_KINDS),$(TILE_OUT)/$(VIEWS_TILE).$(kind))
views-top: $(foreach kind,$(VIEW_KINDS),$(TOP_OUT)/$(VIEWS_TOP).$(kind)) $(TOP_OUT)/$(VIEWS_TOP).edges.csv

# Runs a session of the place-and-route tool on a routed database; each run's wall time goes to logs/NAME.seconds.
define view_session
	@mkdir -p $(VIEWS_LOGS) $(@D)
	@echo "$(1) -> $@"
	@start=$$(date +%s); \
	env $(2) $(PNR) $(3) > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -30 $(VIEWS_LOGS)/$(1).log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(VIEWS_LOGS)/$(1).seconds; echo "$(1): $$(cat $(VIEWS_LOGS)/$(1).seconds) s"
endef

# Copies a file under a temporary name first, so that an interrupted copy never stands as a view.
define view_copy
	@mkdir -p $(@D)
	cp $< $@.partial && mv -f $@.partial $@
endef

# LAYOUT, PARASITICS AND MODES
# ASAP7 has one set of extraction rules, so the routing stage's extraction serves every corner.
define level_files
$(2)/$(1).gds: build/$(1)/final.gds
	$$(view_copy)

$(foreach corner,$(VIEW_CORNERS),$(2)/$(1).$(corner).spef): $(2)/$(1).%.spef: build/$(1)/final.spef
	$$(view_copy)

$(foreach mode,$(VIEW_MODES),$(2)/$(1).$(mode).sdc): $(2)/$(1).%.sdc: constraints/$(1).%.sdc
	$$(view_copy)

# The models are written without the ports' driving cells, because a model counts the clock port's driver into
# every arc.
$(2)/$(1).model.sdc: constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	grep -v -E '^\s*set_driving_cell\s' $$< > $$@

$(2)/$(1).v: build/$(1)/final.odb flow/common/write_netlist.tcl
	$$(call view_session,$(1)_netlist,STAGE_INPUT=$$< STAGE_OUTPUT=$$@,flow/common/write_netlist.tcl)
endef

$(eval $(call level_files,$(VIEWS_TILE),$(TILE_OUT)))
$(eval $(call level_files,$(VIEWS_TOP),$(TOP_OUT)))

# ABSTRACTS AND TIMING MODELS
# Every corner's model is written in a session of its own, and the abstract comes with the slow one. The top's
# models read the tile's model of the same corner.
view_libs = $(LIBS_$(call uppercase,$(1)))
uppercase = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

define model_rule
$(3)/$(1).$(4).lib $(if $(filter ss,$(4)),$(3)/$(1).lef) &: build/$(1)/final.odb build/$(1)/final.spef $(3)/$(1).model.sdc \
    flow/common/write_views.tcl $(5)
	$$(call view_session,$(1)_model_$(4),DESIGN=$(1) VIEWS=$(3) VIEW_CORNER=$(4) VIEW_DB=build/$(1)/final.odb \
	    VIEW_SPEF=build/$(1)/final.spef VIEW_SDC=$(3)/$(1).model.sdc VIEW_LIBS="$(call view_libs,$(4)) $(5)" \
	    VIEW_SIGNAL_LAYERS=$(2) VIEW_CLOCK_LAYERS=M4-$(lastword $(subst -, ,$(2))),flow/common/write_views.tcl)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_rule,$(VIEWS_TILE),M2-M6,$(TILE_OUT),$(corner),)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_rule,$(VIEWS_TOP),M2-M7,$(TOP_OUT),$(corner),$(TILE_OUT)/$(VIEWS_TILE).$(corner).lib)))

# EDGE PINS
# Every east-edge pin of the segment beside the west-edge pin that it meets when two segments abut.
PYTHON ?= python3

$(TOP_OUT)/$(VIEWS_TOP).edges.csv: build/fernie_rtr/final.def checks/edge_pins.py
	$(PYTHON) checks/edge_pins.py --def $< --csv $@

# TOP MODEL AGAINST SIGN-OFF
# The top's slow and fast models, each read in a session of its own with the top's port budgets, and their port
# slacks set beside those of the top's whole sign-off run, which MODEL_CHECK_SIGNOFF names. Each model is timed
# twice, once with its own insertion delay and once with sign-off's mean clock arrival in its place.
MODEL_CHECK := $(VIEWS_BUILD)/model_check
MODEL_CHECK_SIGNOFF ?= build/signoff/fernie_rtr
MODEL_CHECK_CORNERS := ss ff

model-check: $(MODEL_CHECK)/compare.txt

$(MODEL_CHECK)/socket.v: $(TOP_OUT)/$(VIEWS_TOP).v flow/top/model_compare.py
	@mkdir -p $(@D)
	$(PYTHON) flow/top/model_compare.py socket --netlist $< --out $@

$(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK)/$(corner).arrival.txt): $(MODEL_CHECK)/%.arrival.txt: \
    $(MODEL_CHECK_SIGNOFF)/report.json flow/top/model_compare.py
	@mkdir -p $(@D)
	$(PYTHON) flow/top/model_compare.py arrivals --signoff $(MODEL_CHECK_SIGNOFF) --corner $* --out $@

$(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK)/$(corner).slack.txt): $(MODEL_CHECK)/%.slack.txt: \
    $(TOP_OUT)/$(VIEWS_TOP).%.lib $(MODEL_CHECK)/%.arrival.txt $(MODEL_CHECK)/socket.v constraints/$(VIEWS_TOP).func.sdc \
    flow/top/model_check.tcl flow/top/timing_report.tcl
	$(call view_session,model_check_$*,FLOW_LEVEL=flow/top CHECK_MODEL=$< CHECK_SOCKET=$(MODEL_CHECK)/socket.v \
	    CHECK_SDC=constraints/$(VIEWS_TOP).func.sdc CHECK_ARRIVALS=$(MODEL_CHECK)/$*.arrival.txt CHECK_OUTPUT=$@ \
	    CHECK_LIBS="$(call view_libs,$*) $<",flow/top/model_check.tcl)

$(MODEL_CHECK)/compare.txt: $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK)/$(corner).slack.txt) \
    $(MODEL_CHECK_SIGNOFF)/report.json flow/top/model_compare.py
	$(PYTHON) flow/top/model_compare.py compare --model-dir $(MODEL_CHECK) --signoff $(MODEL_CHECK_SIGNOFF) \
	    --corners $(MODEL_CHECK_CORNERS) --output $@
