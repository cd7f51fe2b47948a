# Static drop ECO on the frozen routed layouts

IR_ECO_DIR     := $(ROOT)/eco
IR_ECO_FIT_MAP ?= $(SIGNOFF_OUT)/rcf_fit/ir
# The top takes windows from its sign-off drop map and from the flat drop map
# of the die, which gives the top's cells the drop that the partitions'
# spread current causes (make flat-ir).
IR_ECO_TOP_MAP ?= $(SIGNOFF_OUT)/rcf_top/ir $(FLAT_IR_DIR)
IR_ECO_REGION_ARGS ?=
# The top's sign-off map holds each partition as load nodes on its M6 pins,
# the flat map the partitions' own cells, and both the SRAMs as single
# instances. No strap of the top reaches inside them, so the top's windows
# are taken over its own cells alone.
IR_ECO_TOP_REGION_ARGS ?= --skip 'u_fit?' --skip 'u_fit?/*' --skip '*u_macro'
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
	@$(call ir_eco_stamp,$@) -s "IR_ECO_REGION_ARGS=$(IR_ECO_REGION_ARGS) $(IR_ECO_TOP_REGION_ARGS)" \
	  $(foreach map,$(IR_ECO_TOP_MAP),$(map)/VDD.voltage.csv $(map)/VSS.voltage.csv) \
	  $(ROOT)/signoff/rcf_top.limits.toml $(IR_ECO_DIR)/ir_regions.py

$(FIT)/ir_eco_regions.tcl: $(FIT)/ir_eco_regions.inputs
	python3 $(IR_ECO_DIR)/ir_regions.py $(IR_ECO_FIT_MAP) --limits $(ROOT)/signoff/rcf_fit.limits.toml \
	  --out $@ $(IR_ECO_REGION_ARGS)

$(TOP)/ir_eco_regions.tcl: $(TOP)/ir_eco_regions.inputs
	python3 $(IR_ECO_DIR)/ir_regions.py $(IR_ECO_TOP_MAP) --limits $(ROOT)/signoff/rcf_top.limits.toml \
	  --out $@ $(IR_ECO_REGION_ARGS) $(IR_ECO_TOP_REGION_ARGS)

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

# Flat timing of both levels after the ECO, one session a mode and corner
IR_ECO_FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(TOP)/reports/ir_eco_flat_$(mode)_$(corner).rpt))

.PHONY: ir-eco-flat
ir-eco-flat: $(IR_ECO_FLAT_REPORTS)

$(TOP)/ir_eco_flat.inputs: $(TOP)/ir_eco.odb $(FIT)/ir_eco.odb FORCE
	@$(call ir_eco_stamp,$@) $(FLOW_SETTINGS) rcf_top/ir_eco.v rcf_top/ir_eco.spef rcf_fit/ir_eco.v rcf_fit/ir_eco.spef \
	  $(TOP_SDC_ALL) $(ROOT)/flow/common/kit.tcl $(ROOT)/flow/rcf_top/flat.tcl

$(TOP)/reports/ir_eco_flat_%.rpt: $(TOP)/ir_eco_flat.inputs
	$(call run_stage,ir_eco_flat_$*,$(TOP),env $(call pnr_env,rcf_top,$(TOP),$(TOP_SDC)) BLOCK_LEVEL_DIR=$(FIT) $(ECO_ENV) \
	  FLAT_STAGE=ir_eco FLAT_PREFIX=ir_eco_flat FLAT_MODE=$(word 1,$(subst _, ,$*)) \
	  FLAT_CORNER=$(word 2,$(subst _, ,$*)) $(PNR_RUN) $(ROOT)/flow/rcf_top/flat.tcl)

# The project's own checks on the ECO's layouts and netlists
# The same scripts as for the frozen layouts (own-checks, scan-flush,
# equivalence), each under a check name of its own.
.PHONY: ir-eco-own-checks ir-eco-equivalence ir-eco-scan-flush
ir-eco-own-checks:
	@$(RUN_CHECK) ir-eco $(MAKE) --no-print-directory ir-eco ir-eco-flat
	@$(RUN_CHECK) ir-eco-route-fit python3 $(ROOT)/scripts/route_check.py rcf_fit $(ROOT)/signoff/pending \
	  $(FIT)/reports/ir_eco_corners.rpt
	@$(RUN_CHECK) ir-eco-route-top python3 $(ROOT)/scripts/route_check.py rcf_top $(ROOT)/signoff/pending \
	  $(TOP)/reports/ir_eco_corners.rpt $(TOP)/reports/ir_eco_shift_corners.rpt
	@$(RUN_CHECK) ir-eco-flat-timing python3 $(ROOT)/scripts/flat_check.py $(TOP)/reports --prefix ir_eco_flat
	@$(RUN_CHECK) ir-eco-coef-latency python3 $(ROOT)/scripts/coef_latency.py $(TOP)/ir_eco.v $(FIT)/ir_eco.v
	@$(RUN_CHECK) ir-eco-scan-ports python3 $(ROOT)/scripts/scan_ports.py $(TOP)/ir_eco.v --block $(FIT)/ir_eco.v
	@$(RUN_CHECK) ir-eco-vt-share python3 $(ROOT)/scripts/vt_share.py $(FIT)/ir_eco.def $(TOP)/ir_eco.def

ir-eco-equivalence:
	@$(RUN_CHECK) ir-eco-equivalence-rcf_fit $(EQUIV_RUN) --top rcf_fit --netlist $(FIT)/ir_eco.v \
	  --stages $(FIT)/synth/stages --work $(FIT)/ir_eco_equivalence --clocks clk $(EQUIV_SCAN) \
	  --libs $(SLOW_LIBS) $(call eco_libs,SS) $(SRAM_LIBS) --rtl $(FIT_RTL)
	@$(RUN_CHECK) ir-eco-equivalence-rcf_top $(EQUIV_RUN) --top rcf_top --netlist $(TOP)/ir_eco.v \
	  --stages $(TOP)/synth/stages --work $(TOP)/ir_eco_equivalence --clocks clk hclk tck $(EQUIV_SCAN) \
	  --libs $(SLOW_LIBS) $(call eco_libs,SS) $(SRAM_LIBS) $(FIT)/ir_eco_views/rcf_fit_slow.lib --rtl $(TOP_RTL)

ir-eco-scan-flush:
	@$(RUN_CHECK) ir-eco-scan-flush-rcf_fit python3 $(ROOT)/scripts/scan_flush.py $(FIT)/ir_eco.v \
	  $(SCAN_FLUSH_rcf_fit) --build $(BUILD)/scan/ir_eco_rcf_fit
	@$(RUN_CHECK) ir-eco-scan-flush-rcf_top python3 $(ROOT)/scripts/scan_flush.py $(TOP)/ir_eco.v \
	  --chains 144 --block $(FIT)/ir_eco.v --build $(BUILD)/scan/ir_eco_rcf_top

# Flat static drop of the die after the ECO
# As flat-ir, on both levels' ECO layouts at the power of the ECO's whole
# sign-off runs; each rail's die drop and top's share must also come out
# below the frozen layouts' flat figures.
IR_ECO_FLAT_IR_DIR ?= $(TOP)/flat_ir_eco
IR_ECO_FLAT_IR_ENV  = TOP_DEF=$(TOP)/ir_eco.def BLOCK_DEF=$(FIT)/ir_eco.def BLOCK_LEF=$(FIT)/ir_eco_views/rcf_fit.lef \
                      ECO_FAST_LEF=$(ECO_FAST_LEF) TOP_POWER=$(SIGNOFF_OUT)/rcf_top_eco/ir/VDD.tcl \
                      BLOCK_POWER=$(SIGNOFF_OUT)/rcf_fit_eco/ir/VDD.tcl SOURCES=$(IR_ECO_FLAT_IR_DIR)/sources.tcl \
                      FLAT_IR_DIR=$(IR_ECO_FLAT_IR_DIR) SUPPLY_VOLTS=0.7 QT_QPA_PLATFORM=offscreen

.PHONY: flat-ir-eco
flat-ir-eco:
	@mkdir -p $(IR_ECO_FLAT_IR_DIR)
	@$(RUN_CHECK) flat-ir-eco sh -c 'python3 $(ROOT)/scripts/flat_ir.py sources $(ROOT)/signoff/rcf_top.common.toml \
	  $(IR_ECO_FLAT_IR_DIR)/sources.tcl && env $(IR_ECO_FLAT_IR_ENV) $(IR_SOLVER) -gui -no_init -no_splash \
	  -threads $(NUM_THREADS) -exit $(ROOT)/flow/rcf_top/flat_ir.tcl > $(IR_ECO_FLAT_IR_DIR)/flat_ir.log 2>&1 && \
	  grep "^flat_ir:" $(IR_ECO_FLAT_IR_DIR)/flat_ir.log && \
	  python3 $(ROOT)/scripts/flat_ir.py check $(IR_ECO_FLAT_IR_DIR) $(SIGNOFF_OUT)/rcf_fit_eco/ir \
	    --before $(FLAT_IR_DIR) $(FLAT_IR_BLOCK_IR)'
