# Dervock-RCF build

ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_ROOT   ?= $(ROOT)/build
NUM_THREADS  ?= 8
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

# Speed grade: empty for release 1.2, the default build, with the settings
# of flow/release.mk; GRADE=g15 builds the 1.5 GHz grade in its own folder
# with the settings of flow/grades/g15.mk (doc/specification.rst, Speed
# grades).
GRADE        ?=
ifneq ($(GRADE),)
BUILD        ?= $(BUILD_ROOT)/$(GRADE)
include $(ROOT)/flow/grades/$(GRADE).mk
else
include $(ROOT)/flow/release.mk
endif
BUILD        ?= $(BUILD_ROOT)
FIT_LEVEL    ?= rcf_fit
TOP_LEVEL    ?= rcf_top
GRADE_SETTINGS ?=
GRADE_TOP_GRID_SETTINGS ?=
GRADE_ECO_SETTINGS ?=
GRADE_FIT_FLOORPLAN_INPUTS ?=
GRADE_TOP_ECO_SETTINGS ?=
GRADE_TOP_ECO_ENV ?=
FIT_GDS_EXTRA ?=
FIT_PICTURE_ENV ?=
FIT_LEF_EXTRA ?=
GRADE_TOP_FLOORPLAN_INPUTS ?=

include $(ROOT)/tools/tools.mk

.PHONY: all fit top place route gds pictures clean-flow FORCE
all: fit top

FORCE:

#######################################################################
# Implementation flow: synthesis, floorplan, power grid, placement
#######################################################################

# Kit files, referenced in place
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
VT_TAGS      ?= R L
vt_libs       = $(foreach vt,$(VT_TAGS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
SLOW_LIBS    := $(call vt_libs,SS)
FAST_LIBS    := $(call vt_libs,FF)
TYPICAL_LIBS := $(call vt_libs,TT)
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_NAMES   := fakeram7_256x32 fakeram_256x128
SRAM_LEFS    := $(foreach m,$(SRAM_NAMES),$(LEF_DIR)/$(m).lef)
SRAM_LIBS    := $(foreach m,$(SRAM_NAMES),$(LIB_DIR)/$(m).lib)
RC_TCL       := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules
TRACKS_TCL   := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Cells kept out
# DFFHQx4 has no scan twin. Synthesis uses no scan flop, because the layout
# swaps them in after the floorplan.
DONT_USE     ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
PNR_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

FIT_RTL      ?= $(sort $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/fit/*.sv))
TOP_RTL      ?= $(sort $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/top/*.sv))
FIT_SDC      ?= $(ROOT)/constraints/rcf_fit/flow.sdc
TOP_SDC      ?= $(ROOT)/constraints/rcf_top/flow.sdc
TOP_SHIFT_SDC ?= $(ROOT)/constraints/rcf_top/shift.sdc

# The flow SDC sources its neighbours, which count as inputs too
FIT_SDC_ALL   = $(sort $(FIT_SDC) $(wildcard $(dir $(FIT_SDC))*.sdc))
TOP_SDC_ALL   = $(sort $(TOP_SDC) $(wildcard $(dir $(TOP_SDC))*.sdc))

FIT          := $(BUILD)/rcf_fit
TOP          := $(BUILD)/rcf_top
FIT_VIEWS    := $(FIT)/views/rcf_fit.lef $(foreach corner,slow fast typical,$(FIT)/views/rcf_fit_$(corner).lib)

SDC_HELPERS  ?= /opt/signoff

# Scripts that each stage sources
common_tcl    = $(foreach f,$(2),$(ROOT)/flow/common/$(f).tcl) $(ROOT)/flow/$(1)/setup.tcl
FLOORPLAN_TCL = kit reports scan power
PLACE_TCL     = kit reports scan placement
FLOW_SETTINGS = -s "VT_TAGS=$(VT_TAGS)" -s "PNR_DONT_USE=$(PNR_DONT_USE)" -s "PNR=$(PNR)" $(GRADE_SETTINGS)
PLACE_HOOKS   = $(PNR_HOOK_REPAIR)

export PLATFORM_DIR TECH_LEF CELL_LEFS SRAM_LEFS SRAM_LIBS SLOW_LIBS FAST_LIBS TYPICAL_LIBS RC_TCL RCX_RULES TRACKS_TCL
export VT_TAGS PNR_DONT_USE PNR_HOOK_REPAIR PNR_HOOK_ROUTE NUM_THREADS
export FLOW_ROOT := $(ROOT)/flow

# Stage runner: name, level folder, command
define run_stage
	@mkdir -p $(2)/logs $(2)/reports
	@echo "== $(1) $(notdir $(2)) started $$(date +%T)"
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(2)/logs/$(1).time $(3) > $(2)/logs/$(1).log 2>&1 \
	  || { tail -30 $(2)/logs/$(1).log; echo "== $(1) $(notdir $(2)) failed, see $(2)/logs/$(1).log"; exit 1; }
	@echo "== $(1) $(notdir $(2)) done: $$(cat $(2)/logs/$(1).time)"
endef

synth_env = SYNTH_TOP=$(1) SYNTH_NETLIST=$(2)/synth/$(1).v SYNTH_REPORTS=$(2)/reports \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(3)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(4)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_FILES="$(5)" SYNTH_INCLUDES="$(ROOT)/rtl/common" SYNTH_SDC=$(6) \
	SYNTH_SDC_DIRS="$(SDC_HELPERS)" SYNTH_RC_TCL=$(RC_TCL) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_AIM=$(SYNTH_AIM) \
	NUM_THREADS=$(NUM_THREADS)

cell_report = $(ROOT)/scripts/cell_report.py $(2)/synth/$(1).v --title "$(1) synthesis" \
	--lef $(TECH_LEF) $(foreach f,$(CELL_LEFS) $(SRAM_LEFS) $(3),--lef $(f)) \
	$(foreach m,$(SRAM_NAMES) rcf_fit,--macro $(m)) > $(2)/reports/synth_cells.rpt

pnr_env = LEVEL=$(1) LEVEL_DIR=$(2) SDC_FILE=$(3)

# Partition
.PHONY: synth-fit floorplan-fit place-fit views-fit fit
synth-fit: $(FIT)/synth/rcf_fit.v
floorplan-fit: $(FIT)/floorplan.odb
place-fit: $(FIT)/place.odb
views-fit: $(FIT_VIEWS)
fit: place-fit views-fit

$(FIT)/synth.inputs: FORCE
	@$(ROOT)/scripts/stamp.sh $@ -s "DONT_USE=$(DONT_USE)" -s "SYNTH_EFFORT=$(SYNTH_EFFORT)" -s "SYNTH_AIM=$(SYNTH_AIM)" \
	  -s "VT_TAGS=$(VT_TAGS)" $(GRADE_SETTINGS) $(FIT_RTL) $(FIT_SDC_ALL) $(ROOT)/tools/synth.tcl

$(FIT)/synth/rcf_fit.v: $(FIT)/synth.inputs
	$(call run_stage,synth,$(FIT),env $(call synth_env,rcf_fit,$(FIT),$(SRAM_LIBS),,$(FIT_RTL),$(FIT_SDC)) $(SYNTH_RUN))
	@$(call cell_report,rcf_fit,$(FIT))
	@cat $(FIT)/reports/synth_cells.rpt

$(FIT)/floorplan.inputs: $(FIT)/synth/rcf_fit.v FORCE
	@$(ROOT)/scripts/stamp.sh $@ $(FLOW_SETTINGS) $(GRADE_FIT_FLOORPLAN_INPUTS) $< $(FIT_SDC_ALL) \
	  $(call common_tcl,rcf_fit,$(FLOORPLAN_TCL)) $(ROOT)/flow/rcf_fit/floorplan.tcl

$(FIT)/floorplan.odb: $(FIT)/floorplan.inputs
	$(call run_stage,floorplan,$(FIT),env $(call pnr_env,rcf_fit,$(FIT),$(FIT_SDC)) \
	  NETLIST=$(FIT)/synth/rcf_fit.v $(PNR_RUN) $(ROOT)/flow/rcf_fit/floorplan.tcl)

$(FIT)/place.inputs: $(FIT)/floorplan.odb FORCE
	@$(ROOT)/scripts/stamp.sh $@ $(FLOW_SETTINGS) $< $(FIT_SDC_ALL) \
	  $(call common_tcl,rcf_fit,$(PLACE_TCL)) $(PLACE_HOOKS) $(ROOT)/flow/rcf_fit/place.tcl

$(FIT)/place.odb: $(FIT)/place.inputs
	$(call run_stage,place,$(FIT),env $(call pnr_env,rcf_fit,$(FIT),$(FIT_SDC)) \
	  $(PNR_RUN) $(ROOT)/flow/rcf_fit/place.tcl)

$(FIT)/views.inputs: $(FIT)/place.odb FORCE
	@$(ROOT)/scripts/stamp.sh $@ $(FLOW_SETTINGS) $< $(FIT_SDC_ALL) \
	  $(ROOT)/flow/common/kit.tcl $(ROOT)/flow/common/views.tcl

# One session a corner, so that no view takes another corner's delays
$(FIT_VIEWS) &: $(FIT)/views.inputs
	$(call run_stage,views_slow,$(FIT),env $(call pnr_env,rcf_fit,$(FIT),$(FIT_SDC)) \
	  VIEW_CORNER=slow $(PNR_RUN) $(ROOT)/flow/common/views.tcl)
	$(call run_stage,views_fast,$(FIT),env $(call pnr_env,rcf_fit,$(FIT),$(FIT_SDC)) \
	  VIEW_CORNER=fast $(PNR_RUN) $(ROOT)/flow/common/views.tcl)
	$(call run_stage,views_typical,$(FIT),env $(call pnr_env,rcf_fit,$(FIT),$(FIT_SDC)) \
	  VIEW_CORNER=typical $(PNR_RUN) $(ROOT)/flow/common/views.tcl)

# Top level, with the partition as a hardened block
.PHONY: synth-top floorplan-top place-top top
synth-top: $(TOP)/synth/rcf_top.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb
top: place-top

$(TOP)/synth.inputs: $(FIT_VIEWS) FORCE
	@$(ROOT)/scripts/stamp.sh $@ -s "DONT_USE=$(DONT_USE)" -s "SYNTH_EFFORT=$(SYNTH_EFFORT)" -s "SYNTH_AIM=$(SYNTH_AIM)" \
	  -s "VT_TAGS=$(VT_TAGS)" $(GRADE_SETTINGS) $(TOP_RTL) $(TOP_SDC_ALL) $(ROOT)/tools/synth.tcl $(FIT_VIEWS)

$(TOP)/synth/rcf_top.v: $(TOP)/synth.inputs
	$(call run_stage,synth,$(TOP),env $(call synth_env,rcf_top,$(TOP),$(SRAM_LIBS) $(FIT)/views/rcf_fit_slow.lib,$(FIT)/views/rcf_fit.lef,$(TOP_RTL),$(TOP_SDC)) $(SYNTH_RUN))
	@$(call cell_report,rcf_top,$(TOP),$(FIT)/views/rcf_fit.lef)
	@cat $(TOP)/reports/synth_cells.rpt

$(TOP)/floorplan.inputs: $(TOP)/synth/rcf_top.v FORCE
	@$(ROOT)/scripts/stamp.sh $@ $(FLOW_SETTINGS) $(GRADE_TOP_GRID_SETTINGS) $(GRADE_TOP_FLOORPLAN_INPUTS) $< $(TOP_SDC_ALL) $(FIT_VIEWS) \
	  $(call common_tcl,rcf_top,$(FLOORPLAN_TCL)) $(ROOT)/flow/rcf_top/floorplan.tcl

$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	$(call run_stage,floorplan,$(TOP),env $(call pnr_env,rcf_top,$(TOP),$(TOP_SDC)) \
	  NETLIST=$(TOP)/synth/rcf_top.v BLOCK_DIR=$(FIT)/views $(PNR_RUN) $(ROOT)/flow/rcf_top/floorplan.tcl)

$(TOP)/place.inputs: $(TOP)/floorplan.odb FORCE
	@$(ROOT)/scripts/stamp.sh $@ $(FLOW_SETTINGS) $< $(TOP_SDC_ALL) $(FIT_VIEWS) \
	  $(call common_tcl,rcf_top,$(PLACE_TCL)) $(PLACE_HOOKS) $(ROOT)/flow/rcf_top/place.tcl

$(TOP)/place.odb: $(TOP)/place.inputs
	$(call run_stage,place,$(TOP),env $(call pnr_env,rcf_top,$(TOP),$(TOP_SDC)) \
	  BLOCK_DIR=$(FIT)/views $(PNR_RUN) $(ROOT)/flow/rcf_top/place.tcl)

# Both levels placed
place: place-fit place-top

#######################################################################
# Clock tree, routing and GDS
#######################################################################

CLOCK_TCL     = kit reports corners
ROUTE_TCL     = kit reports corners routing
GDS_SCRIPT   := $(ROOT)/flow/common/gds.py
GDS_TECH     ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     ?= $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit has no GDS of its SRAMs, which keep their LEF pins and outline
SRAM_GDS     ?= $(wildcard $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/gds/$(m).gds))
PYTHON_EXE   ?= python3
GDS_RUN       = $(PYTHON_EXE) $(GDS_SCRIPT)
FIT_ROUTED_VIEWS := $(FIT)/routed_views/rcf_fit.lef \
                    $(foreach corner,slow fast typical,$(FIT)/routed_views/rcf_fit_$(corner).lib)

# Partition
.PHONY: cts-fit route-fit gds-fit routed-views-fit
cts-fit: $(FIT)/cts.odb
route-fit: $(FIT)/route.odb
gds-fit: $(FIT)/rcf_fit.gds
routed-views-fit: $(FIT_ROUTED_VIEWS)

$(FIT)/cts.inputs: $(FIT)/place.odb FORCE
	@$(ROOT)/scripts/stamp.sh $@ $(FLOW_SETTINGS) $< $(FIT_SDC_ALL) \
	  $(call common_tcl,rcf_fit,$(CLOCK_TCL)) $(PLACE_HOOKS) $(ROOT)/flow/rcf_fit/clock.tcl

$(FIT)/cts.odb: $(FIT)/cts.inputs
	$(call run_stage,cts,$(FIT),env $(call pnr_env,rcf_fit,$(FIT),$(FIT_SDC)) \
	  $(PNR_RUN) $(ROOT)/flow/rcf_fit/clock.tcl)

$(FIT)/route.inputs: $(FIT)/cts.odb FORCE
	@$(ROOT)/scripts/stamp.sh $@ $(FLOW_SETTINGS) $< $(FIT_SDC_ALL) $(PLACE_HOOKS) $(PNR_HOOK_ROUTE) \
	  $(call common_tcl,rcf_fit,$(ROUTE_TCL)) $(ROOT)/flow/rcf_fit/route.tcl \
	  $(if $(RCF_FIT_ROUTE_HOLD_MARGIN),-s "RCF_FIT_ROUTE_HOLD_MARGIN=$(RCF_FIT_ROUTE_HOLD_MARGIN)" $(ROOT)/flow/common/hold_eco.tcl)

# A speed grade may repair hold once more on the routed partition
$(FIT)/route.odb: $(FIT)/route.inputs
	$(call run_stage,route,$(FIT),env $(call pnr_env,rcf_fit,$(FIT),$(FIT_SDC)) \
	  $(PNR_RUN) $(ROOT)/flow/rcf_fit/route.tcl)
	$(if $(RCF_FIT_ROUTE_HOLD_MARGIN),$(call run_stage,route_hold,$(FIT),env $(call pnr_env,rcf_fit,$(FIT),$(FIT_SDC)) \
	  ROUTE_HOLD_MARGIN=$(RCF_FIT_ROUTE_HOLD_MARGIN) $(PNR_RUN) $(ROOT)/flow/common/hold_eco.tcl))

# A speed grade's partition has super-low-Vt cells from its Vt ECO
# (FIT_GDS_EXTRA and FIT_LEF_EXTRA)
$(FIT)/gds.inputs: $(FIT)/eco.odb FORCE
	@$(ROOT)/scripts/stamp.sh $@ $(FIT)/eco.def $(GDS_SCRIPT) $(GDS_TECH) $(CELL_GDS) $(FIT_GDS_EXTRA) $(SRAM_GDS)

$(FIT)/rcf_fit.gds: $(FIT)/gds.inputs
	$(call run_stage,gds,$(FIT),$(GDS_RUN) --def $(FIT)/eco.def --out $@ --tech $(GDS_TECH) \
	  $(foreach f,$(TECH_LEF) $(CELL_LEFS) $(FIT_LEF_EXTRA) $(SRAM_LEFS),--lef $(f)) \
	  $(foreach f,$(CELL_GDS) $(FIT_GDS_EXTRA) $(SRAM_GDS),--gds $(f)) --allow-empty 'fakeram.*')

# Views of the routed partition, one session a corner, for the top's tree
$(FIT)/routed_views.inputs: $(FIT)/eco.odb FORCE
	@$(ROOT)/scripts/stamp.sh $@ $(FLOW_SETTINGS) $< $(FIT_SDC_ALL) \
	  $(ROOT)/flow/common/kit.tcl $(ROOT)/flow/common/views.tcl

$(FIT_ROUTED_VIEWS) &: $(FIT)/routed_views.inputs
	$(call run_stage,routed_views_slow,$(FIT),env $(call pnr_env,rcf_fit,$(FIT),$(FIT_SDC)) \
	  VIEW_CORNER=slow $(ECO_ENV) VIEW_STAGE=eco VIEW_DIR=$(FIT)/routed_views $(PNR_RUN) $(ROOT)/flow/common/views.tcl)
	$(call run_stage,routed_views_fast,$(FIT),env $(call pnr_env,rcf_fit,$(FIT),$(FIT_SDC)) \
	  VIEW_CORNER=fast $(ECO_ENV) VIEW_STAGE=eco VIEW_DIR=$(FIT)/routed_views $(PNR_RUN) $(ROOT)/flow/common/views.tcl)
	$(call run_stage,routed_views_typical,$(FIT),env $(call pnr_env,rcf_fit,$(FIT),$(FIT_SDC)) \
	  VIEW_CORNER=typical $(ECO_ENV) VIEW_STAGE=eco VIEW_DIR=$(FIT)/routed_views $(PNR_RUN) $(ROOT)/flow/common/views.tcl)

# Top level
.PHONY: cts-top route-top gds-top
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
gds-top: $(TOP)/rcf_top.gds

$(TOP)/cts.inputs: $(TOP)/place.odb $(FIT_ROUTED_VIEWS) FORCE
	@$(ROOT)/scripts/stamp.sh $@ $(FLOW_SETTINGS) $< $(TOP_SDC_ALL) $(FIT_ROUTED_VIEWS) \
	  $(call common_tcl,rcf_top,$(CLOCK_TCL)) $(PLACE_HOOKS) $(ROOT)/flow/rcf_top/clock.tcl

$(TOP)/cts.odb: $(TOP)/cts.inputs
	$(call run_stage,cts,$(TOP),env $(call pnr_env,rcf_top,$(TOP),$(TOP_SDC)) \
	  BLOCK_DIR=$(FIT)/routed_views $(PNR_RUN) $(ROOT)/flow/rcf_top/clock.tcl)

$(TOP)/route.inputs: $(TOP)/cts.odb FORCE
	@$(ROOT)/scripts/stamp.sh $@ $(FLOW_SETTINGS) $< $(TOP_SDC_ALL) $(FIT_ROUTED_VIEWS) $(PLACE_HOOKS) $(PNR_HOOK_ROUTE) \
	  $(call common_tcl,rcf_top,$(ROUTE_TCL)) $(ROOT)/flow/rcf_top/route.tcl $(ROOT)/flow/rcf_top/shift_hold.tcl \
	  $(if $(RCF_TOP_ROUTE_HOLD_MARGIN),-s "RCF_TOP_ROUTE_HOLD_MARGIN=$(RCF_TOP_ROUTE_HOLD_MARGIN)" $(ROOT)/flow/common/hold_eco.tcl)

# Hold between clk and hclk is repaired last, with the shift constraints
$(TOP)/route.odb: $(TOP)/route.inputs
	$(call run_stage,route,$(TOP),env $(call pnr_env,rcf_top,$(TOP),$(TOP_SDC)) \
	  BLOCK_DIR=$(FIT)/routed_views $(PNR_RUN) $(ROOT)/flow/rcf_top/route.tcl)
	$(call run_stage,route_shift,$(TOP),env $(call pnr_env,rcf_top,$(TOP),$(TOP_SHIFT_SDC)) \
	  BLOCK_DIR=$(FIT)/routed_views $(PNR_RUN) $(ROOT)/flow/rcf_top/shift_hold.tcl)
	$(if $(RCF_TOP_ROUTE_HOLD_MARGIN),$(call run_stage,route_hold,$(TOP),env $(call pnr_env,rcf_top,$(TOP),$(TOP_SDC)) \
	  BLOCK_DIR=$(FIT)/routed_views ROUTE_HOLD_MARGIN=$(RCF_TOP_ROUTE_HOLD_MARGIN) $(PNR_RUN) $(ROOT)/flow/common/hold_eco.tcl))

# Threshold-voltage ECO on each routed level
# The second pass may take cells of still failing paths to super-low Vt.
ECO_SETUP_MARGIN ?= 10
ECO_FAST_VT      ?= SL
ECO_FAST_LEF     := $(LEF_DIR)/asap7sc7p5t_28_$(ECO_FAST_VT)_1x_220121a.lef
ECO_FAST_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(ECO_FAST_VT)_220121a.gds
eco_libs          = $(LIB_DIR)/asap7sc7p5t_AO_$(ECO_FAST_VT)VT_$(1)_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(ECO_FAST_VT)VT_$(1)_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(ECO_FAST_VT)VT_$(1)_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(ECO_FAST_VT)VT_$(1)_nldm_211120.lib.gz
ECO_ENV           = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_FAST_VT=$(ECO_FAST_VT) ECO_FAST_LEF=$(ECO_FAST_LEF) \
                    ECO_FAST_SLOW_LIBS="$(call eco_libs,SS)" ECO_FAST_FAST_LIBS="$(call eco_libs,FF)" \
                    ECO_FAST_TYPICAL_LIBS="$(call eco_libs,TT)"
ECO_SETTINGS      = -s "ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)" -s "ECO_FAST_VT=$(ECO_FAST_VT)" $(GRADE_ECO_SETTINGS) $(ECO_FAST_LEF) \
                    $(call eco_libs,SS) $(call eco_libs,FF)

.PHONY: eco-fit eco-top
eco-fit: $(FIT)/eco.odb
eco-top: $(TOP)/eco.odb

$(FIT)/eco.inputs: $(FIT)/route.odb FORCE
	@$(ROOT)/scripts/stamp.sh $@ $(FLOW_SETTINGS) $(ECO_SETTINGS) $(FIT)/route.def $(FIT)/route.spef \
	  $(FIT_SDC_ALL) $(call common_tcl,rcf_fit,kit reports corners eco)

$(FIT)/eco.odb: $(FIT)/eco.inputs
	$(call run_stage,eco,$(FIT),env $(call pnr_env,rcf_fit,$(FIT),$(FIT_SDC)) $(ECO_ENV) \
	  $(PNR_RUN) $(ROOT)/flow/common/eco.tcl)

$(TOP)/eco.inputs: $(TOP)/route.odb FORCE
	@$(ROOT)/scripts/stamp.sh $@ $(FLOW_SETTINGS) $(ECO_SETTINGS) $(GRADE_TOP_ECO_SETTINGS) $(TOP)/route.def $(TOP)/route.spef \
	  $(FIT_ROUTED_VIEWS) $(TOP_SDC_ALL) $(call common_tcl,rcf_top,kit reports corners eco)

$(TOP)/eco.odb: $(TOP)/eco.inputs
	$(call run_stage,eco,$(TOP),env $(call pnr_env,rcf_top,$(TOP),$(TOP_SDC)) $(ECO_ENV) $(GRADE_TOP_ECO_ENV) \
	  BLOCK_DIR=$(FIT)/routed_views $(PNR_RUN) $(ROOT)/flow/common/eco.tcl)

# Hand-off views of the routed top, one session a corner
TOP_ROUTED_VIEWS := $(TOP)/routed_views/rcf_top.lef \
                    $(foreach corner,slow fast typical,$(TOP)/routed_views/rcf_top_$(corner).lib)

.PHONY: routed-views-top
routed-views-top: $(TOP_ROUTED_VIEWS)

$(TOP)/routed_views.inputs: $(TOP)/eco.odb FORCE
	@$(ROOT)/scripts/stamp.sh $@ $(FLOW_SETTINGS) $(TOP)/eco.def $(FIT_ROUTED_VIEWS) $(TOP_SDC_ALL) \
	  $(ROOT)/flow/common/kit.tcl $(ROOT)/flow/common/views.tcl

$(TOP_ROUTED_VIEWS) &: $(TOP)/routed_views.inputs
	$(call run_stage,routed_views_slow,$(TOP),env $(call pnr_env,rcf_top,$(TOP),$(TOP_SDC)) BLOCK_DIR=$(FIT)/routed_views \
	  VIEW_CORNER=slow $(ECO_ENV) VIEW_STAGE=eco VIEW_DIR=$(TOP)/routed_views $(PNR_RUN) $(ROOT)/flow/common/views.tcl)
	$(call run_stage,routed_views_fast,$(TOP),env $(call pnr_env,rcf_top,$(TOP),$(TOP_SDC)) BLOCK_DIR=$(FIT)/routed_views \
	  VIEW_CORNER=fast $(ECO_ENV) VIEW_STAGE=eco VIEW_DIR=$(TOP)/routed_views $(PNR_RUN) $(ROOT)/flow/common/views.tcl)
	$(call run_stage,routed_views_typical,$(TOP),env $(call pnr_env,rcf_top,$(TOP),$(TOP_SDC)) BLOCK_DIR=$(FIT)/routed_views \
	  VIEW_CORNER=typical $(ECO_ENV) VIEW_STAGE=eco VIEW_DIR=$(TOP)/routed_views $(PNR_RUN) $(ROOT)/flow/common/views.tcl)

# Flat timing of both routed levels, one session a mode and corner
FLAT_MODES   := func shift bist
FLAT_CORNERS := slow fast
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(TOP)/reports/flat_$(mode)_$(corner).rpt))

.PHONY: flat-top
flat-top: $(FLAT_REPORTS)

$(TOP)/flat.inputs: $(TOP)/eco.odb $(FIT)/eco.odb FORCE
	@$(ROOT)/scripts/stamp.sh $@ $(FLOW_SETTINGS) $(TOP)/eco.v $(TOP)/eco.spef $(FIT)/eco.v $(FIT)/eco.spef \
	  $(TOP_SDC_ALL) $(ROOT)/flow/common/kit.tcl $(ROOT)/flow/rcf_top/flat.tcl

$(TOP)/reports/flat_%.rpt: $(TOP)/flat.inputs
	$(call run_stage,flat_$*,$(TOP),env $(call pnr_env,rcf_top,$(TOP),$(TOP_SDC)) BLOCK_LEVEL_DIR=$(FIT) $(ECO_ENV) \
	  FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) $(PNR_RUN) $(ROOT)/flow/rcf_top/flat.tcl)

# The partition's GDS goes in whole, in place of its abstract
$(TOP)/gds.inputs: $(TOP)/eco.odb $(FIT)/rcf_fit.gds FORCE
	@$(ROOT)/scripts/stamp.sh $@ $(TOP)/eco.def $(FIT)/rcf_fit.gds $(GDS_SCRIPT) $(GDS_TECH) $(CELL_GDS) $(ECO_FAST_GDS) $(SRAM_GDS)

$(TOP)/rcf_top.gds: $(TOP)/gds.inputs
	$(call run_stage,gds,$(TOP),$(GDS_RUN) --def $(TOP)/eco.def --out $@ --tech $(GDS_TECH) \
	  $(foreach f,$(TECH_LEF) $(CELL_LEFS) $(ECO_FAST_LEF) $(SRAM_LEFS) $(FIT)/routed_views/rcf_fit.lef,--lef $(f)) \
	  $(foreach f,$(FIT)/rcf_fit.gds $(CELL_GDS) $(ECO_FAST_GDS) $(SRAM_GDS),--gds $(f)) --allow-empty 'fakeram.*')

# Both levels routed and streamed out
.PHONY: route gds
route: route-fit eco-fit route-top eco-top flat-top routed-views-top
gds: gds-fit gds-top

# Pictures of the placed and the routed levels
.PHONY: picture-fit picture-top
pictures: picture-fit picture-top
picture-fit: $(FIT)/place.odb $(FIT)/eco.odb
	$(call run_stage,picture,$(FIT),env LEVEL=rcf_fit LEVEL_DIR=$(FIT) $(VIEWER_RUN) $(ROOT)/flow/common/picture.tcl)
	$(call run_stage,picture_eco,$(FIT),env LEVEL=rcf_fit LEVEL_DIR=$(FIT) PICTURE_STAGE=eco $(FIT_PICTURE_ENV) \
	  $(VIEWER_RUN) $(ROOT)/flow/common/picture.tcl)
picture-top: $(TOP)/place.odb $(TOP)/eco.odb
	$(call run_stage,picture,$(TOP),env LEVEL=rcf_top LEVEL_DIR=$(TOP) BLOCK_DIR=$(FIT)/views \
	  $(VIEWER_RUN) $(ROOT)/flow/common/picture.tcl)
	$(call run_stage,picture_eco,$(TOP),env LEVEL=rcf_top LEVEL_DIR=$(TOP) BLOCK_DIR=$(FIT)/routed_views \
	  PICTURE_STAGE=eco ECO_FAST_LEF=$(ECO_FAST_LEF) $(VIEWER_RUN) $(ROOT)/flow/common/picture.tcl)

# Runtimes, memory and stage figures
.PHONY: flow-summary
flow-summary:
	@for level in $(FIT) $(TOP); do \
	  echo "== $$(basename $$level)"; \
	  cat $$level/logs/*.time 2>/dev/null; \
	  cat $$level/reports/synth_results.rpt $$level/reports/place_summary.rpt 2>/dev/null; \
	  cat $$level/reports/cts_corners.rpt $$level/reports/route_corners.rpt 2>/dev/null; \
	done
	@cat $(TOP)/reports/flat_clock.rpt 2>/dev/null || true

clean-flow:
	rm -rf $(FIT) $(TOP)

#######################################################################
# Test bench
#######################################################################

#######################################################################
# Sign-off
#######################################################################

# Sign-off command's checks and the project's own checks
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT  := $(BUILD)/signoff
LEVELS       := rcf_fit rcf_top
# The levels' folders in the build, by sign-off level
LEVEL_DIR_$(FIT_LEVEL) := rcf_fit
LEVEL_DIR_$(TOP_LEVEL) := rcf_top
# The top's common sign-off settings, which hold the bump sources, and the
# flat drop check's bar for the top's share
TOP_COMMON_TOML   ?= $(ROOT)/signoff/rcf_top.common.toml
FLAT_IR_TOP_LIMIT ?= 1.6
RUN_CHECK     = $(ROOT)/scripts/run_check.sh $(BUILD)/checks

.PHONY: check checks-begin flow model-test bench mutants early own-checks scan-flush equivalence unit-tests signoff-early-% signoff-bench-% signoff-mutants-%

# The CI entry: every check below, then one closing count
# The sign-off command's RTL checks of each level need no layout, so they run
# beside the flow, in three streams. The 1.5 GHz grade is signed off at
# release 1.1's RTL and is not closed at release 1.2's, so CI leaves it out;
# make check-g15 runs its flow, early sign-off runs and own checks in
# build/g15.
check: checks-begin
	-@$(MAKE) --no-print-directory -j3 check-rtl-rcf_fit check-rtl-rcf_top check-layout
	@$(ROOT)/scripts/run_check.sh --summary $(BUILD)/checks

.PHONY: check-g15 check-layout-grade
check-g15:
	@rm -rf $(BUILD_ROOT)/g15/checks
	-@$(MAKE) --no-print-directory GRADE=g15 check-layout-grade
	@$(ROOT)/scripts/run_check.sh --summary $(BUILD_ROOT)/g15/checks

check-layout-grade:
	@mkdir -p $(BUILD)/checks
	-@$(MAKE) --no-print-directory flow
	-@$(MAKE) --no-print-directory equivalence
	-@$(MAKE) --no-print-directory early
	-@$(MAKE) --no-print-directory own-checks
	-@$(MAKE) --no-print-directory scan-flush

.PHONY: check-layout $(foreach level,$(LEVELS),check-rtl-$(level))
$(foreach level,$(LEVELS),check-rtl-$(level)): check-rtl-%:
	-@$(MAKE) --no-print-directory signoff-bench-$*
	-@$(MAKE) --no-print-directory signoff-mutants-$*

check-layout:
	-@$(MAKE) --no-print-directory model-test
	-@$(MAKE) --no-print-directory flow
	-@$(MAKE) --no-print-directory equivalence
	-@$(MAKE) --no-print-directory early
	-@$(MAKE) --no-print-directory own-checks
	-@$(MAKE) --no-print-directory scan-flush

checks-begin:
	@rm -rf $(BUILD)/checks
	@mkdir -p $(BUILD)/checks

# Whole sign-off outside CI: both levels to GDS, the sign-off command on the
# partition and then the top, the equivalence, the project's own checks, the
# scan flush and the flat drop. The routed levels are release 1.2's final
# layouts. SIGNOFF_ARGS goes to both levels, for example --release --record
# (--record renews runs/signoff.csv).
# Release 1.1's static drop ECO (flow/ir_eco.mk) and metal-only ECO
# (flow/metal_eco.mk) ran at its commit 249b79c. Release 1.2's layouts take
# their grid changes from the floorplan, so the build no longer includes them.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: checks-begin
	-@$(MAKE) --no-print-directory flow
	-@$(MAKE) --no-print-directory signoff-run-$(FIT_LEVEL)
	-@$(MAKE) --no-print-directory signoff-run-$(TOP_LEVEL)
	-@$(MAKE) --no-print-directory equivalence
	-@$(MAKE) --no-print-directory own-checks
	-@$(MAKE) --no-print-directory scan-flush
	-@$(MAKE) --no-print-directory flat-ir
	@$(ROOT)/scripts/run_check.sh --summary $(BUILD)/checks

# The 1.5 GHz grade's whole sign-off: both grade levels to GDS in
# build/g15, the sign-off command on the partition and then the top, the
# equivalence, the own checks, the scan flush and the flat drop. The static
# drop ECO stages are release 1.1's; the grade runs none (doc/specification.rst,
# Speed grades). SIGNOFF_ARGS goes to both levels, for example --release.
.PHONY: signoff-g15 signoff-grade
signoff-g15:
	@$(MAKE) --no-print-directory GRADE=g15 signoff-grade

signoff-grade: signoff

# Only SIGNOFF PASS passes here. An open item exits 0 from the command.
signoff-run-%:
	@mkdir -p $(SIGNOFF_OUT)
	@$(RUN_CHECK) signoff-$* sh -c '$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/$*.log 2>&1; status=$$?; cat $(SIGNOFF_OUT)/$*.log; \
	  [ $$status -eq 0 ] && grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/$*.log'

# An intermediate level passes here with SIGNOFF PASS, or with SIGNOFF OPEN
# where every failed item stands in signoff/pending. It is not signed off
# then; the level built on it is.
signoff-open-%:
	@mkdir -p $(SIGNOFF_OUT)
	@$(RUN_CHECK) signoff-$* sh -c '$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/$*.log 2>&1; status=$$?; cat $(SIGNOFF_OUT)/$*.log; \
	  [ $$status -eq 0 ] && grep -q "^SIGNOFF \(PASS\|OPEN\)" $(SIGNOFF_OUT)/$*.log'


# The flow to GDS at both levels, with flat timing, as one check
flow:
	@$(RUN_CHECK) flow $(MAKE) --no-print-directory place route gds pictures

model-test:
	@$(RUN_CHECK) model-test python3 -m pytest -q $(ROOT)/model

bench: $(foreach level,$(LEVELS),signoff-bench-$(level))
signoff-bench-%:
	@$(RUN_CHECK) bench-$* $(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/$*.bench

mutants: $(foreach level,$(LEVELS),signoff-mutants-$(level))
signoff-mutants-%:
	@$(RUN_CHECK) mutants-$* $(SIGNOFF) run signoff/$*.toml --only mutants -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/$*.mutants

early: signoff-early-$(FIT_LEVEL) signoff-early-$(TOP_LEVEL)
signoff-early-$(FIT_LEVEL): $(FIT)/place.odb
signoff-early-$(TOP_LEVEL): $(TOP)/place.odb
signoff-early-%:
	@$(RUN_CHECK) early-$* $(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$(LEVEL_DIR_$*)/place.def -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/$*.early

own-checks: route
	@$(RUN_CHECK) floorplan python3 $(ROOT)/scripts/check_floorplan.py --build $(BUILD)
	@$(RUN_CHECK) route-fit python3 $(ROOT)/scripts/route_check.py $(FIT_LEVEL) $(ROOT)/signoff/pending \
	  $(FIT)/reports/eco_corners.rpt --counts $(FIT)/reports/route_corners.rpt \
	  $(if $(RCF_FIT_ROUTE_HOLD_MARGIN),--counts $(FIT)/reports/route_hold_corners.rpt)
	@$(RUN_CHECK) route-top python3 $(ROOT)/scripts/route_check.py $(TOP_LEVEL) $(ROOT)/signoff/pending \
	  $(TOP)/reports/eco_corners.rpt $(TOP)/reports/route_shift_corners.rpt --counts $(TOP)/reports/route_corners.rpt \
	  $(if $(RCF_TOP_ROUTE_HOLD_MARGIN),--counts $(TOP)/reports/route_hold_corners.rpt)
	@$(RUN_CHECK) flat-timing python3 $(ROOT)/scripts/flat_check.py $(TOP)/reports
	@$(RUN_CHECK) coef-latency python3 $(ROOT)/scripts/coef_latency.py $(TOP)/eco.v $(FIT)/eco.v
	@$(RUN_CHECK) scan-ports python3 $(ROOT)/scripts/scan_ports.py $(TOP)/eco.v --block $(FIT)/eco.v
	@$(RUN_CHECK) bumps python3 $(ROOT)/scripts/flat_ir.py bumps $(TOP_COMMON_TOML) $(TOP)/power_sources.toml
	@$(RUN_CHECK) vt-share python3 $(ROOT)/scripts/vt_share.py $(FIT)/eco.def $(TOP)/eco.def
	@$(if $(RCF_FIT_PIN_PLAN),$(RUN_CHECK) pins-fit python3 $(ROOT)/scripts/pin_plan.py check $(RCF_FIT_PIN_PLAN) \
	  $(FIT)/routed_views/rcf_fit.lef,true)
	@$(if $(RCF_TOP_PIN_PLAN),$(RUN_CHECK) pins-top python3 $(ROOT)/scripts/pin_plan.py check $(RCF_TOP_PIN_PLAN) \
	  $(TOP)/routed_views/rcf_top.lef,true)
	@$(RUN_CHECK) xcheck-reset env XCHECK_DIR=$(BUILD)/xcheck $(ROOT)/scripts/xcheck_reset.sh

# Routed netlists against the RTL, one check a level
# The checks have no prerequisites, so that a failed flow leaves a failed
# check rather than none. They run after route.
EQUIV_SCAN = --hold scan_en=0 --drop-outputs scan_out

.PHONY: equivalence equivalence-rcf_fit equivalence-rcf_top
equivalence: $(foreach level,$(LEVELS),equivalence-$(level))

equivalence-rcf_fit:
	@$(RUN_CHECK) equivalence-rcf_fit $(EQUIV_RUN) --top rcf_fit --netlist $(FIT)/eco.v \
	  --stages $(FIT)/synth/stages --work $(FIT)/equivalence --clocks clk $(EQUIV_SCAN) \
	  --libs $(SLOW_LIBS) $(call eco_libs,SS) $(SRAM_LIBS) --rtl $(FIT_RTL)

equivalence-rcf_top:
	@$(RUN_CHECK) equivalence-rcf_top $(EQUIV_RUN) --top rcf_top --netlist $(TOP)/eco.v \
	  --stages $(TOP)/synth/stages --work $(TOP)/equivalence --clocks clk hclk tck $(EQUIV_SCAN) \
	  --libs $(SLOW_LIBS) $(call eco_libs,SS) $(SRAM_LIBS) $(FIT)/routed_views/rcf_fit_slow.lib --rtl $(TOP_RTL)

# Scan flush of the routed netlists
# The top runs flat, with the routed partition under each instance.
SCAN_FLUSH_rcf_fit = --chains 32
SCAN_FLUSH_rcf_top = --chains 144 --block $(FIT)/eco.v

.PHONY: scan-flush
scan-flush: $(foreach level,$(LEVELS),scan-flush-$(level))
scan-flush-%: $(BUILD)/%/eco.odb $(FIT)/eco.odb
	@$(RUN_CHECK) scan-flush-$* python3 $(ROOT)/scripts/scan_flush.py $(BUILD)/$*/eco.v \
	  $(SCAN_FLUSH_$*) --build $(BUILD)/scan/$*

# Pictures for the run records, from the layouts and drop files
# The layouts are drawn 800 pixels wide, and each drop map spans the
# level's limit: 0.8% in the partition, 1.6% at the top, 2.4% for the die.
# The maps come from the whole sign-off runs and the flat analysis; point
# the folders elsewhere to draw another run's maps.
RUN_PICTURES := $(ROOT)/runs
RUN_PICTURE_FIT_IR     ?= $(SIGNOFF_OUT)/rcf_fit/ir
RUN_PICTURE_TOP_IR     ?= $(SIGNOFF_OUT)/rcf_top/ir
RUN_PICTURE_FLAT_IR    ?= $(FLAT_IR_DIR)

# ir_maps FIT TOP FLAT SUFFIX: the drop maps of one layout of both levels
ir_maps = for rail in VDD VSS; do \
	  lower=$$(echo $$rail | tr A-Z a-z); \
	  python3 $(ROOT)/scripts/ir_map.py $(1)/$$rail.voltage.csv $$rail \
	    $(RUN_PICTURES)/rcf_fit_ir$(4)_$$lower.png --limit 0.8 --bin 1 --scale 4 || exit 1; \
	  python3 $(ROOT)/scripts/ir_map.py $(2)/$$rail.voltage.csv $$rail \
	    $(RUN_PICTURES)/rcf_top_ir$(4)_$$lower.png --limit 1.6 --bin 2 --scale 2 || exit 1; \
	  python3 $(ROOT)/scripts/ir_map.py $(3)/$$rail.voltage.csv $$rail \
	    $(RUN_PICTURES)/die_flat_ir$(4)_$$lower.png --limit 2.4 --bin 2 --scale 2 || exit 1; \
	done

.PHONY: run-pictures
run-pictures:
	@for stage in place eco; do \
	  name=$$( [ $$stage = eco ] && echo routed || echo place ); \
	  env LEVEL=rcf_fit LEVEL_DIR=$(FIT) PICTURE_STAGE=$$stage PICTURE_WIDTH=800 ECO_FAST_LEF=$(ECO_FAST_LEF) \
	    PICTURE_OUT=$(RUN_PICTURES)/rcf_fit_$$name.png $(VIEWER_RUN) $(ROOT)/flow/common/picture.tcl || exit 1; \
	  env LEVEL=rcf_top LEVEL_DIR=$(TOP) PICTURE_STAGE=$$stage PICTURE_WIDTH=800 ECO_FAST_LEF=$(ECO_FAST_LEF) \
	    BLOCK_DIR=$$( [ $$stage = eco ] && echo $(FIT)/routed_views || echo $(FIT)/views ) \
	    PICTURE_OUT=$(RUN_PICTURES)/rcf_top_$$name.png $(VIEWER_RUN) $(ROOT)/flow/common/picture.tcl || exit 1; \
	done
	@$(call ir_maps,$(RUN_PICTURE_FIT_IR),$(RUN_PICTURE_TOP_IR),$(RUN_PICTURE_FLAT_IR),)

# Flat static drop of the die, after both whole sign-off runs
# The partitions' cells and grids are copied into the top, each instance at
# the power of its level's sign-off run, and the die is fed at its bumps.
# It stands in for the top's drop check, whose solver loads each partition at
# one node a strap (signoff/pending).
IR_SOLVER   ?= openroad
FLAT_IR_DIR ?= $(TOP)/flat_ir
FLAT_IR_TOP_DEF     ?= $(TOP)/eco.def
FLAT_IR_BLOCK_DEF   ?= $(FIT)/eco.def
FLAT_IR_BLOCK_LEF   ?= $(FIT)/routed_views/rcf_fit.lef
FLAT_IR_TOP_POWER   ?= $(SIGNOFF_OUT)/$(TOP_LEVEL)/ir/VDD.tcl
FLAT_IR_BLOCK_POWER ?= $(SIGNOFF_OUT)/$(FIT_LEVEL)/ir/VDD.tcl
FLAT_IR_BLOCK_IR    ?= $(SIGNOFF_OUT)/$(FIT_LEVEL)/ir
FLAT_IR_CONFIG      ?= $(TOP_COMMON_TOML)
FLAT_IR_ENV  = TOP_DEF=$(FLAT_IR_TOP_DEF) BLOCK_DEF=$(FLAT_IR_BLOCK_DEF) BLOCK_LEF=$(FLAT_IR_BLOCK_LEF) \
               ECO_FAST_LEF=$(ECO_FAST_LEF) TOP_POWER=$(FLAT_IR_TOP_POWER) \
               BLOCK_POWER=$(FLAT_IR_BLOCK_POWER) SOURCES=$(FLAT_IR_DIR)/sources.tcl \
               FLAT_IR_DIR=$(FLAT_IR_DIR) SUPPLY_VOLTS=0.7 QT_QPA_PLATFORM=offscreen

.PHONY: flat-ir
flat-ir:
	@mkdir -p $(FLAT_IR_DIR)
	@$(RUN_CHECK) flat-ir sh -c 'python3 $(ROOT)/scripts/flat_ir.py sources $(FLAT_IR_CONFIG) \
	  $(FLAT_IR_DIR)/sources.tcl && env $(FLAT_IR_ENV) $(IR_SOLVER) -gui -no_init -no_splash -threads $(NUM_THREADS) \
	  -exit $(ROOT)/flow/rcf_top/flat_ir.tcl > $(FLAT_IR_DIR)/flat_ir.log 2>&1 && \
	  grep "^flat_ir:" $(FLAT_IR_DIR)/flat_ir.log && \
	  python3 $(ROOT)/scripts/flat_ir.py check $(FLAT_IR_DIR) $(FLAT_IR_BLOCK_IR) --top-limit $(FLAT_IR_TOP_LIMIT)'

# Unit tests of single units, outside CI
unit-tests:
	@$(RUN_CHECK) unit-fit python3 $(ROOT)/tests/unit/fit/run.py --build $(BUILD)/unit/fit
	@$(RUN_CHECK) unit-solver python3 $(ROOT)/tests/unit/solver/run.py --build $(BUILD)/unit/solver
	@$(RUN_CHECK) unit-top python3 $(ROOT)/tests/unit/top/run.py --build $(BUILD)/unit/top
include $(ROOT)/flow/handoff.mk
include $(ROOT)/flow/grade.mk

# Run a script of your own in a level's session, with the flow's settings:
# make [GRADE=g15] pnr-script SCRIPT=FILE [SCRIPT_LEVEL=rcf_top]
SCRIPT_LEVEL ?= rcf_fit
.PHONY: pnr-script
pnr-script:
	env $(call pnr_env,$(SCRIPT_LEVEL),$(BUILD)/$(SCRIPT_LEVEL),$(if $(filter rcf_top,$(SCRIPT_LEVEL)),$(TOP_SDC),$(FIT_SDC))) \
	  $(if $(filter rcf_top,$(SCRIPT_LEVEL)),BLOCK_DIR=$(FIT)/routed_views) $(ECO_ENV) $(PNR_RUN) $(SCRIPT)
