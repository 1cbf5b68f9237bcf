ifndef PNR
include tools/tools.mk
endif
ifndef LIBS_SS
include flow/common/platform.mk
endif

VIEWS_BUILD := build/views
VIEWS_LOGS := $(VIEWS_BUILD)/logs
VIEWS_WORK := $(VIEWS_BUILD)/work
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_CASES := $(foreach mode,$(VIEW_MODES),$(addprefix $(mode).,$(VIEW_CORNERS)))
VIEW_KINDS := gds lef v $(addsuffix .lib,$(VIEW_CASES)) $(addsuffix .spef,$(VIEW_CORNERS)) $(addsuffix .sdc,$(VIEW_MODES))

VIEWS_TILE := fernie_tile
VIEWS_TOP := fernie_rtr
TILE_OUT := $(VIEWS_BUILD)/$(VIEWS_TILE)
TOP_OUT := $(VIEWS_BUILD)/$(VIEWS_TOP)

# The tile as the top's flow and sign-off read it: the abstract and the timing models of its own flow.
TILE_FLOW_VIEWS := build/$(VIEWS_TILE)/views
TILE_FLOW_LEF := $(TILE_FLOW_VIEWS)/$(VIEWS_TILE).lef
tile_flow_lib = $(TILE_FLOW_VIEWS)/$(VIEWS_TILE).$(1).lib

OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3
MODEL_VIEWS := flow/common/model_views.py

.PHONY: views views-tile views-top model-check model-check-case
.DELETE_ON_ERROR:

views: views-tile views-top
views-tile: $(foreach kind,$(VIEW_KINDS),$(TILE_OUT)/$(VIEWS_TILE).$(kind))
views-top: $(foreach kind,$(VIEW_KINDS),$(TOP_OUT)/$(VIEWS_TOP).$(kind)) $(TOP_OUT)/$(VIEWS_TOP).edges.csv

# Runs a session of a tool; each run's wall time goes to logs/NAME.seconds.
define view_session
	@mkdir -p $(VIEWS_LOGS) $(@D)
	@echo "$(1) -> $@"
	@start=$$(date +%s); \
	env $(2) $(3) $(4) > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -30 $(VIEWS_LOGS)/$(1).log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(VIEWS_LOGS)/$(1).seconds; echo "$(1): $$(cat $(VIEWS_LOGS)/$(1).seconds) s"
endef

# Copies a file under a temporary name first, so that an interrupted copy never stands as a view.
define view_copy
	@mkdir -p $(@D)
	cp $< $@.partial && mv -f $@.partial $@
endef

# LAYOUT, PARASITICS, NETLIST AND MODES
# The parasitics are extracted again from the routed DEF in the open timer's own database, with the platform's via
# resistances on the cut layers, as sign-off extracts them, because the router's own extraction moved port slacks by
# up to 8.5 ps against sign-off's. ASAP7 has one set of extraction rules, so that extraction serves every corner.
define level_files
$(2)/$(1).gds: build/$(1)/final.gds
	$$(view_copy)

$(VIEWS_WORK)/$(1)/extracted.spef: build/$(1)/final.def flow/common/read_layout.tcl flow/common/extract_views.tcl $(3)
	$$(call view_session,$(1)_extraction,VIEW_DEF=$$< VIEW_MACRO_LEFS="$(3)" VIEW_SPEF=$$@,$(OPENROAD) -no_splash -threads 4 -exit,flow/common/extract_views.tcl)

$(foreach corner,$(VIEW_CORNERS),$(2)/$(1).$(corner).spef): $(2)/$(1).%.spef: $(VIEWS_WORK)/$(1)/extracted.spef
	$$(view_copy)

$(foreach mode,$(VIEW_MODES),$(2)/$(1).$(mode).sdc): $(2)/$(1).%.sdc: constraints/$(1).%.sdc
	$$(view_copy)

# The models are written without the ports' driving cells, because a model counts the clock port's driver into
# every arc.
$(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/$(1)/$(mode).model.sdc): $(VIEWS_WORK)/$(1)/%.model.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	grep -v -E '^\s*set_driving_cell\s' $$< > $$@

$(2)/$(1).v: build/$(1)/final.odb flow/common/write_netlist.tcl
	$$(call view_session,$(1)_netlist,STAGE_INPUT=$$< STAGE_OUTPUT=$$@,$(PNR),flow/common/write_netlist.tcl)

$(VIEWS_WORK)/$(1)/socket.v: $(2)/$(1).v $(MODEL_VIEWS)
	@mkdir -p $$(@D)
	$(PYTHON) $(MODEL_VIEWS) socket --netlist $$< --module $(1) --out $$@
endef

$(eval $(call level_files,$(VIEWS_TILE),$(TILE_OUT),))
$(eval $(call level_files,$(VIEWS_TOP),$(TOP_OUT),$(TILE_FLOW_LEF)))

# TIMING MODELS
# One model for each mode and corner, each step in a session of its own, since with several corners loaded a
# model takes the slow corner's delays at the fast one too:
# 1. the level's own timing as sign-off does it (open timer, routed DEF, the extraction above, the mode's SDC with
#    drivers, loads, derates and port budgets from the mean arrival): the worst slack of every port;
# 2. the model as the router writes it, without any derate, from the mode's SDC without drivers;
# 3. that model in a socket, timed with the level's budgets from an ideal edge and one insertion delay at its
#    clock pins, as the chip times it: the worst slack of every port;
# 4. each port's checks and clock-to-output arcs moved by the difference of 3 and 1.
# The abstract comes with the functional slow model. The top's sessions read the tile as its sign-off does.
view_libs = $(foreach lib,$(LIBS_$(call uppercase,$(1))),$(if $(findstring _SEQ_,$(lib)),$(GATE_LIBS)/$(notdir $(lib)),$(lib)))
uppercase = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# A clock gate's arcs hold only when its enable or test enable is 1, and the timer then passes no clock edge through
# a gate whose test enable is held at 1, so in shift mode it left every gated register untimed. The sessions read
# copies of the kit's sequential libraries without that condition, made at run time, so that gated registers are
# timed in both modes as sign-off times them.
GATE_LIBS := $(VIEWS_WORK)/liberty
GATE_CONDITION := when : "(ENA) + (!ENA \* SE)";

$(GATE_LIBS)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@count=$$(grep -c '$(GATE_CONDITION)' $<); test $$count -gt 0 || { echo "$<: no clock gate condition"; exit 1; }
	sed '/$(GATE_CONDITION)/d' $< > $@.partial && mv -f $@.partial $@

define model_rule
$(VIEWS_WORK)/$(1)/$(4).$(5).level.tsv: build/$(1)/final.def $(VIEWS_WORK)/$(1)/extracted.spef constraints/$(1).$(4).sdc \
    flow/common/read_layout.tcl flow/common/port_slacks.tcl flow/common/port_table.tcl $(call view_libs,$(5)) $(6) $(7)
	$$(call view_session,$(1)_level_$(4)_$(5),VIEW_DEF=$$< VIEW_MACRO_LEFS="$(7)" VIEW_SPEF=$(VIEWS_WORK)/$(1)/extracted.spef \
	    VIEW_SDC=constraints/$(1).$(4).sdc VIEW_LIBS="$(call view_libs,$(5)) $(6)" SLACK_OUTPUT=$$@,$(OPENROAD) -no_splash -threads 4 -exit,flow/common/port_slacks.tcl)

$(VIEWS_WORK)/$(1)/$(4).$(5).raw.lib $(if $(filter func.ss,$(4).$(5)),$(3)/$(1).lef) &: build/$(1)/final.odb \
    $(VIEWS_WORK)/$(1)/extracted.spef $(VIEWS_WORK)/$(1)/$(4).model.sdc flow/common/write_views.tcl $(call view_libs,$(5)) $(6)
	$$(call view_session,$(1)_model_$(4)_$(5),DESIGN=$(1) VIEW_CORNER=$(5) VIEW_DB=build/$(1)/final.odb \
	    VIEW_SPEF=$(VIEWS_WORK)/$(1)/extracted.spef VIEW_SDC=$(VIEWS_WORK)/$(1)/$(4).model.sdc \
	    VIEW_LIBS="$(call view_libs,$(5)) $(6)" VIEW_MODEL=$(VIEWS_WORK)/$(1)/$(4).$(5).raw.lib \
	    $(if $(filter func.ss,$(4).$(5)),VIEW_LEF=$(3)/$(1).lef) VIEW_SIGNAL_LAYERS=$(2) \
	    VIEW_CLOCK_LAYERS=M4-$(lastword $(subst -, ,$(2))),$(PNR),flow/common/write_views.tcl)

$(VIEWS_WORK)/$(1)/$(4).$(5).raw.tsv: $(VIEWS_WORK)/$(1)/$(4).$(5).raw.lib $(VIEWS_WORK)/$(1)/socket.v constraints/$(1).$(4).sdc \
    flow/common/model_check.tcl flow/common/port_table.tcl flow/top/timing_report.tcl
	$$(call socket_check,$(1),$(4),$(5),$$<,raw)

$(3)/$(1).$(4).$(5).lib: $(VIEWS_WORK)/$(1)/$(4).$(5).raw.lib $(VIEWS_WORK)/$(1)/$(4).$(5).level.tsv \
    $(VIEWS_WORK)/$(1)/$(4).$(5).raw.tsv $(MODEL_VIEWS)
	@mkdir -p $$(@D)
	$(PYTHON) $(MODEL_VIEWS) calibrate --model $$< --level $(VIEWS_WORK)/$(1)/$(4).$(5).level.tsv \
	    --raw $(VIEWS_WORK)/$(1)/$(4).$(5).raw.tsv --out $$@ --report $(VIEWS_WORK)/$(1)/$(4).$(5).calibration.txt
endef

# A model in its socket: LEVEL, MODE, CORNER, model, name of the run.
define socket_check
$(call view_session,$(1)_socket_$(2)_$(3)_$(5),CHECK_LIBS="$(call view_libs,$(3)) $(4)" CHECK_MODEL=$(4) \
    CHECK_SOCKET=$(VIEWS_WORK)/$(1)/socket.v CHECK_SOCKET_TOP=$(1)_socket CHECK_INSTANCE=u_model \
    CHECK_SDC=constraints/$(1).$(2).sdc CHECK_INSERTION=$(basename $@).insertion CHECK_OUTPUT=$@ FLOW_TOP=flow/top,\
    $(STA) -no_splash -threads 4 -exit,flow/common/model_check.tcl)
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval \
    $(call model_rule,$(VIEWS_TILE),M2-M6,$(TILE_OUT),$(mode),$(corner),,))))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval \
    $(call model_rule,$(VIEWS_TOP),M2-M7,$(TOP_OUT),$(mode),$(corner),$(call tile_flow_lib,$(corner)),$(TILE_FLOW_LEF)))))

# EDGE PINS
# Every east-edge pin of the segment beside the west-edge pin that it meets when two segments abut.
$(TOP_OUT)/$(VIEWS_TOP).edges.csv: build/fernie_rtr/final.def checks/edge_pins.py
	$(PYTHON) checks/edge_pins.py --def $< --csv $@

# MODELS AGAINST SIGN-OFF
# Every finished model timed in its socket again, and each port group's worst difference against the level's whole
# sign-off run (MODEL_CHECK_SIGNOFF_TILE, MODEL_CHECK_SIGNOFF_TOP) in every mode and corner. A group more than
# MODEL_TOLERANCE ps optimistic fails.
MODEL_CHECK := $(VIEWS_BUILD)/model_check
MODEL_CHECK_SIGNOFF_TILE ?= build/signoff/$(VIEWS_TILE)
MODEL_CHECK_SIGNOFF_TOP ?= build/signoff/$(VIEWS_TOP)
MODEL_TOLERANCE := 3.0

model-check: $(MODEL_CHECK)/$(VIEWS_TILE).txt $(MODEL_CHECK)/$(VIEWS_TOP).txt

define check_rule
$(MODEL_CHECK)/$(1).$(3).$(4).tsv: $(2)/$(1).$(3).$(4).lib $(VIEWS_WORK)/$(1)/socket.v constraints/$(1).$(3).sdc \
    flow/common/model_check.tcl flow/common/port_table.tcl flow/top/timing_report.tcl
	$$(call socket_check,$(1),$(3),$(4),$$<,final)
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call check_rule,$(VIEWS_TILE),$(TILE_OUT),$(mode),$(corner)))))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call check_rule,$(VIEWS_TOP),$(TOP_OUT),$(mode),$(corner)))))

$(MODEL_CHECK)/$(VIEWS_TILE).txt: $(foreach case,$(VIEW_CASES),$(MODEL_CHECK)/$(VIEWS_TILE).$(case).tsv) \
    $(MODEL_CHECK_SIGNOFF_TILE)/report.json $(MODEL_VIEWS)
	$(PYTHON) $(MODEL_VIEWS) compare --design $(VIEWS_TILE) --signoff $(MODEL_CHECK_SIGNOFF_TILE) --tolerance $(MODEL_TOLERANCE) \
	    $(foreach case,$(VIEW_CASES),--case $(subst .,:,$(case)):$(MODEL_CHECK)/$(VIEWS_TILE).$(case).tsv) --output $@

$(MODEL_CHECK)/$(VIEWS_TOP).txt: $(foreach case,$(VIEW_CASES),$(MODEL_CHECK)/$(VIEWS_TOP).$(case).tsv) \
    $(MODEL_CHECK_SIGNOFF_TOP)/report.json $(MODEL_VIEWS)
	$(PYTHON) $(MODEL_VIEWS) compare --design $(VIEWS_TOP) --signoff $(MODEL_CHECK_SIGNOFF_TOP) --tolerance $(MODEL_TOLERANCE) \
	    $(foreach case,$(VIEW_CASES),--case $(subst .,:,$(case)):$(MODEL_CHECK)/$(VIEWS_TOP).$(case).tsv) --output $@

# A deliberately optimistic model: the tile's functional slow model with the setup checks of one port lowered by
# 10 ps. The comparison must fail on it.
MODEL_CASE := $(MODEL_CHECK)/case
MODEL_CASE_PORT := local_out_ready

model-check-case: $(MODEL_CASE)/verdict.txt

$(MODEL_CASE)/$(VIEWS_TILE).func.ss.lib: $(TILE_OUT)/$(VIEWS_TILE).func.ss.lib $(MODEL_VIEWS)
	@mkdir -p $(@D)
	$(PYTHON) $(MODEL_VIEWS) shift --model $< --port $(MODEL_CASE_PORT) --check setup --offset 10 --out $@

$(MODEL_CASE)/$(VIEWS_TILE).func.ss.tsv: $(MODEL_CASE)/$(VIEWS_TILE).func.ss.lib $(VIEWS_WORK)/$(VIEWS_TILE)/socket.v
	$(call socket_check,$(VIEWS_TILE),func,ss,$<,case)

$(MODEL_CASE)/verdict.txt: $(MODEL_CASE)/$(VIEWS_TILE).func.ss.tsv $(MODEL_CHECK_SIGNOFF_TILE)/report.json $(MODEL_VIEWS)
	@if $(PYTHON) $(MODEL_VIEWS) compare --design $(VIEWS_TILE) --signoff $(MODEL_CHECK_SIGNOFF_TILE) \
	    --tolerance $(MODEL_TOLERANCE) --case func:ss:$< --output $(MODEL_CASE)/compare.txt > $(MODEL_CASE)/compare.log; then \
	    echo "model check case: the optimistic model passed"; exit 1; fi
	@grep -q "FAIL func ss local input setup" $(MODEL_CASE)/compare.log || \
	    { echo "model check case: failed, but not on $(MODEL_CASE_PORT)'s setup"; cat $(MODEL_CASE)/compare.log; exit 1; }
	@echo "model check case: the model 10 ps optimistic on $(MODEL_CASE_PORT) fails as it must" | tee $@
