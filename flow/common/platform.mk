# ASAP7 FROM THE INSTALLED FLOW
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# one Liberty file a cell group, Vt flavour and corner
corner_libs = $(foreach vt,L R SL,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_*.lib*)))))
LIBS_SS := $(call corner_libs,SS)
LIBS_FF := $(call corner_libs,FF)
LIBS_TT := $(call corner_libs,TT)

# CELLS THAT LAYOUT MAY ADD
# Flops and clock gates stay out of SLVT, as in synthesis.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* *DFF*_SL SDF*_SL ICG*_SL
TAP_CELL := TAPCELL_ASAP7_75t_R
PLACE_SITE := asap7sc7p5t

# PICTURES
OPENROAD ?= openroad
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads 4 -exit

export FLOW_HOME PLATFORM_DIR LIB_DIR TECH_LEF CELL_LEFS LIBS_SS LIBS_FF LIBS_TT DONT_USE TAP_CELL PLACE_SITE
