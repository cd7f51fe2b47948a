# Static drop ECO on the frozen routed layouts

IR_ECO_DIR     := $(ROOT)/eco
IR_ECO_FIT_MAP ?= $(SIGNOFF_OUT)/rcf_fit/ir
IR_ECO_TOP_MAP ?= $(SIGNOFF_OUT)/rcf_top/ir
IR_ECO_REGION_ARGS ?=
IR_ECO_PATCHES ?= $(sort $(wildcard $(IR_ECO_DIR)/*.patch))

IR_ECO_FIT_VIEWS := $(FIT)/ir_eco_views/rcf_fit.lef \
                    $(foreach corner,slow fast typical,$(FIT)/ir_eco_views/rcf_fit_$(corner).lib)
ir_eco_scripts    = $(IR_ECO_DIR)/ir_eco.tcl $(IR_ECO_DIR)/straps.tcl $(IR_ECO_DIR)/$(1).tcl
# The ECO takes its grid and routing layers from the frozen database, not
# from the level's flow settings, which may have moved on since.
ir_eco_flow_tcl   = $(foreach f,kit reports corners routing,$(ROOT)/flow/common/$(f).tcl)

# The flow makes a frozen database only where it is missing, and never
# remakes one that stands.
frozen_db = $(if $(wildcard $(BUILD)/$(1)/eco.odb),,$(BUILD)/$(1)/eco.odb)

# Stamps name the build's own files relative to the build folder, so that
# a copy of the folder keeps its stamps.
ir_eco_stamp = cd $(BUILD) && $(ROOT)/scripts/stamp.sh $(1)

.PHONY: ir-eco ir-eco-fit ir-eco-top ir-eco-source ir-eco-checks
ir-eco: ir-eco-fit ir-eco-top
ir-eco-fit: $(FIT)/ir_eco.odb $(IR_ECO_FIT_VIEWS) $(FIT)/rcf_fit_ir_eco.gds
ir-eco-top: $(TOP)/ir_eco.odb $(TOP)/rcf_top_ir_eco.gds

# Hot windows of each level's drop map
$(FIT)/ir_eco_regions.inputs: FORCE
	@$(call ir_eco_stamp,$@) -s "IR_ECO_REGION_ARGS=$(IR_ECO_REGION_ARGS)" \
	  $(IR_ECO_FIT_MAP)/VDD.voltage.csv $(IR_ECO_FIT_MAP)/VSS.voltage.csv \
	  $(ROOT)/signoff/rcf_fit.limits.toml $(IR_ECO_DIR)/ir_regions.py

$(TOP)/ir_eco_regions.inputs: FORCE
	@$(call ir_eco_stamp,$@) -s "IR_ECO_REGION_ARGS=$(IR_ECO_REGION_ARGS)" \
	  $(IR_ECO_TOP_MAP)/VDD.voltage.csv $(IR_ECO_TOP_MAP)/VSS.voltage.csv \
	  $(ROOT)/signoff/rcf_top.limits.toml $(IR_ECO_DIR)/ir_regions.py

$(FIT)/ir_eco_regions.tcl: $(FIT)/ir_eco_regions.inputs
	python3 $(IR_ECO_DIR)/ir_regions.py $(IR_ECO_FIT_MAP) --limits $(ROOT)/signoff/rcf_fit.limits.toml \
	  --out $@ $(IR_ECO_REGION_ARGS)

$(TOP)/ir_eco_regions.tcl: $(TOP)/ir_eco_regions.inputs
	python3 $(IR_ECO_DIR)/ir_regions.py $(IR_ECO_TOP_MAP) --limits $(ROOT)/signoff/rcf_top.limits.toml \
	  --out $@ $(IR_ECO_REGION_ARGS)

# Partition
$(FIT)/ir_eco.inputs: $(FIT)/ir_eco_regions.tcl $(call frozen_db,rcf_fit) FORCE
	@$(call ir_eco_stamp,$@) $(FLOW_SETTINGS) $(ECO_SETTINGS) rcf_fit/eco.def rcf_fit/eco.spef \
	  rcf_fit/ir_eco_regions.tcl $(FIT_SDC_ALL) $(ir_eco_flow_tcl) $(PNR_HOOK_REPAIR) $(call ir_eco_scripts,rcf_fit)

$(FIT)/ir_eco.odb: $(FIT)/ir_eco.inputs
	$(call run_stage,ir_eco,$(FIT),env $(call pnr_env,rcf_fit,$(FIT),$(FIT_SDC)) $(ECO_ENV) \
	  IR_ECO_REGIONS=$(FIT)/ir_eco_regions.tcl $(PNR_RUN) $(IR_ECO_DIR)/ir_eco.tcl)

# Views of the partition after the ECO, one session a corner, for the top
$(FIT)/ir_eco_views.inputs: $(FIT)/ir_eco.odb FORCE
	@$(call ir_eco_stamp,$@) $(FLOW_SETTINGS) rcf_fit/ir_eco.def $(FIT_SDC_ALL) \
	  $(ROOT)/flow/common/kit.tcl $(ROOT)/flow/common/views.tcl

ir_eco_views_env = env $(call pnr_env,rcf_fit,$(FIT),$(FIT_SDC)) VIEW_CORNER=$(1) $(ECO_ENV) \
                   VIEW_STAGE=ir_eco VIEW_DIR=$(FIT)/ir_eco_views

$(IR_ECO_FIT_VIEWS) &: $(FIT)/ir_eco_views.inputs
	$(call run_stage,ir_eco_views_slow,$(FIT),$(call ir_eco_views_env,slow) $(PNR_RUN) $(ROOT)/flow/common/views.tcl)
	$(call run_stage,ir_eco_views_fast,$(FIT),$(call ir_eco_views_env,fast) $(PNR_RUN) $(ROOT)/flow/common/views.tcl)
	$(call run_stage,ir_eco_views_typical,$(FIT),$(call ir_eco_views_env,typical) $(PNR_RUN) $(ROOT)/flow/common/views.tcl)

$(FIT)/ir_eco_gds.inputs: $(FIT)/ir_eco.odb FORCE
	@$(call ir_eco_stamp,$@) rcf_fit/ir_eco.def $(GDS_SCRIPT) $(GDS_TECH) $(CELL_GDS) $(SRAM_GDS)

$(FIT)/rcf_fit_ir_eco.gds: $(FIT)/ir_eco_gds.inputs
	$(call run_stage,ir_eco_gds,$(FIT),$(GDS_RUN) --def $(FIT)/ir_eco.def --out $@ --tech $(GDS_TECH) \
	  $(foreach f,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS),--lef $(f)) \
	  $(foreach f,$(CELL_GDS) $(SRAM_GDS),--gds $(f)) --allow-empty 'fakeram.*')

# Top level, on the partition's ECO views
# Hold between the clk and hclk trees is checked last, with the shift
# constraints, as in the flow.
$(TOP)/ir_eco.inputs: $(TOP)/ir_eco_regions.tcl $(IR_ECO_FIT_VIEWS) $(call frozen_db,rcf_top) FORCE
	@$(call ir_eco_stamp,$@) $(FLOW_SETTINGS) $(ECO_SETTINGS) rcf_top/eco.def rcf_top/eco.spef \
	  rcf_top/ir_eco_regions.tcl $(patsubst $(BUILD)/%,%,$(IR_ECO_FIT_VIEWS)) $(TOP_SDC_ALL) \
	  $(ir_eco_flow_tcl) $(PNR_HOOK_REPAIR) $(call ir_eco_scripts,rcf_top) $(IR_ECO_DIR)/shift_hold.tcl

$(TOP)/ir_eco.odb: $(TOP)/ir_eco.inputs
	$(call run_stage,ir_eco,$(TOP),env $(call pnr_env,rcf_top,$(TOP),$(TOP_SDC)) $(ECO_ENV) \
	  BLOCK_DIR=$(FIT)/ir_eco_views IR_ECO_REGIONS=$(TOP)/ir_eco_regions.tcl $(PNR_RUN) $(IR_ECO_DIR)/ir_eco.tcl)
	$(call run_stage,ir_eco_shift,$(TOP),env $(call pnr_env,rcf_top,$(TOP),$(TOP_SHIFT_SDC)) $(ECO_ENV) \
	  BLOCK_DIR=$(FIT)/ir_eco_views $(PNR_RUN) $(IR_ECO_DIR)/shift_hold.tcl)

# The partition's ECO GDS goes in whole, in place of its abstract
$(TOP)/ir_eco_gds.inputs: $(TOP)/ir_eco.odb $(FIT)/rcf_fit_ir_eco.gds FORCE
	@$(call ir_eco_stamp,$@) rcf_top/ir_eco.def rcf_fit/rcf_fit_ir_eco.gds rcf_fit/ir_eco_views/rcf_fit.lef \
	  $(GDS_SCRIPT) $(GDS_TECH) $(CELL_GDS) $(ECO_FAST_GDS) $(SRAM_GDS)

$(TOP)/rcf_top_ir_eco.gds: $(TOP)/ir_eco_gds.inputs
	$(call run_stage,ir_eco_gds,$(TOP),$(GDS_RUN) --def $(TOP)/ir_eco.def --out $@ --tech $(GDS_TECH) \
	  $(foreach f,$(TECH_LEF) $(CELL_LEFS) $(ECO_FAST_LEF) $(SRAM_LEFS) $(FIT)/ir_eco_views/rcf_fit.lef,--lef $(f)) \
	  $(foreach f,$(FIT)/rcf_fit_ir_eco.gds $(CELL_GDS) $(ECO_FAST_GDS) $(SRAM_GDS),--gds $(f)) --allow-empty 'fakeram.*')

# Slack, overflow and router DRC of both levels after the ECO
ir-eco-checks:
	python3 $(ROOT)/scripts/route_check.py rcf_fit $(ROOT)/signoff/pending $(FIT)/reports/ir_eco_corners.rpt
	python3 $(ROOT)/scripts/route_check.py rcf_top $(ROOT)/signoff/pending $(TOP)/reports/ir_eco_corners.rpt \
	  $(TOP)/reports/ir_eco_shift_corners.rpt

# RTL or bench changes of the ECO, as patches applied to a copy
# The frozen sources stay as they are, so that make still rebuilds the
# frozen databases from them.
ir-eco-source:
	@rm -rf $(BUILD)/ir_eco_source
	@mkdir -p $(BUILD)/ir_eco_source
	@cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/constraints $(BUILD)/ir_eco_source/
	@for patch in $(IR_ECO_PATCHES); do \
	  echo "ir_eco: applying $$patch"; \
	  patch -d $(BUILD)/ir_eco_source -p1 --batch --quiet < $$patch || exit 1; \
	done
	@echo "ir_eco: $(words $(IR_ECO_PATCHES)) patches applied in $(BUILD)/ir_eco_source"
