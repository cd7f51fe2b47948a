# Metal-only ECO of the top on the static drop ECO's layout

# Cut layers whose supply arrays are filled, the cut spacing on the arrays'
# grid and the least enclosure of a cut by either metal (um)
METAL_ECO_CUT_LAYERS ?= V6
METAL_ECO_CUT_SPACE  ?= 0.048
METAL_ECO_ENCLOSURE  ?= 0.011

METAL_ECO_ENV      = METAL_ECO_START=ir_eco METAL_ECO_CUT_LAYERS="$(METAL_ECO_CUT_LAYERS)" \
                     METAL_ECO_CUT_SPACE=$(METAL_ECO_CUT_SPACE) METAL_ECO_ENCLOSURE=$(METAL_ECO_ENCLOSURE)
METAL_ECO_SETTINGS = -s "METAL_ECO_CUT_LAYERS=$(METAL_ECO_CUT_LAYERS)" \
                     -s "METAL_ECO_CUT_SPACE=$(METAL_ECO_CUT_SPACE)" -s "METAL_ECO_ENCLOSURE=$(METAL_ECO_ENCLOSURE)"

# Grid survey settings: the deck's spacing from a long wide strap and the
# least width of a long strap on M8 and M9 (um)
SURVEY_ENV = SURVEY_WIDE_SPACE=1.0 SURVEY_LONG_WIDTH=0.12

.PHONY: metal-eco metal-eco-survey metal-eco-checks metal-eco-flat metal-eco-own-checks
metal-eco: $(TOP)/metal_eco.odb $(TOP)/rcf_top_metal_eco.gds

# Supply grid over the partitions, before and after
metal-eco-survey: $(TOP)/ir_eco.odb
	$(call run_stage,ir_eco_grid_survey,$(TOP),env $(call pnr_env,rcf_top,$(TOP),$(TOP_SDC)) $(ECO_ENV) $(SURVEY_ENV) \
	  BLOCK_DIR=$(FIT)/ir_eco_views SURVEY_STAGE=ir_eco $(PNR_RUN) $(IR_ECO_DIR)/grid_survey.tcl)
	@if [ -f $(TOP)/metal_eco.odb ]; then \
	  $(MAKE) --no-print-directory metal-eco-survey-after; fi

.PHONY: metal-eco-survey-after
metal-eco-survey-after:
	$(call run_stage,metal_eco_grid_survey,$(TOP),env $(call pnr_env,rcf_top,$(TOP),$(TOP_SDC)) $(ECO_ENV) $(SURVEY_ENV) \
	  BLOCK_DIR=$(FIT)/ir_eco_views SURVEY_STAGE=metal_eco $(PNR_RUN) $(IR_ECO_DIR)/grid_survey.tcl)

# The ECO on the static drop ECO's top and the partition's ECO views
$(TOP)/metal_eco.inputs: $(TOP)/ir_eco.odb $(IR_ECO_FIT_VIEWS) FORCE
	@$(call ir_eco_stamp,$@) $(FLOW_SETTINGS) $(ECO_SETTINGS) $(METAL_ECO_SETTINGS) rcf_top/ir_eco.def \
	  rcf_top/ir_eco.spef $(patsubst $(BUILD)/%,%,$(IR_ECO_FIT_VIEWS)) $(TOP_SDC_ALL) $(ir_eco_flow_tcl) \
	  $(IR_ECO_DIR)/metal_eco.tcl $(IR_ECO_DIR)/metal_shift.tcl $(IR_ECO_DIR)/straps.tcl

$(TOP)/metal_eco.odb: $(TOP)/metal_eco.inputs
	$(call run_stage,metal_eco,$(TOP),env $(call pnr_env,rcf_top,$(TOP),$(TOP_SDC)) $(ECO_ENV) $(METAL_ECO_ENV) \
	  BLOCK_DIR=$(FIT)/ir_eco_views $(PNR_RUN) $(IR_ECO_DIR)/metal_eco.tcl)
	$(call run_stage,metal_eco_shift,$(TOP),env $(call pnr_env,rcf_top,$(TOP),$(TOP_SHIFT_SDC)) $(ECO_ENV) \
	  BLOCK_DIR=$(FIT)/ir_eco_views $(PNR_RUN) $(IR_ECO_DIR)/metal_shift.tcl)

# The partition's ECO GDS goes in whole, in place of its abstract
$(TOP)/metal_eco_gds.inputs: $(TOP)/metal_eco.odb $(FIT)/rcf_fit_ir_eco.gds FORCE
	@$(call ir_eco_stamp,$@) rcf_top/metal_eco.def rcf_fit/rcf_fit_ir_eco.gds rcf_fit/ir_eco_views/rcf_fit.lef \
	  $(GDS_SCRIPT) $(GDS_TECH) $(CELL_GDS) $(ECO_FAST_GDS) $(SRAM_GDS)

$(TOP)/rcf_top_metal_eco.gds: $(TOP)/metal_eco_gds.inputs
	$(call run_stage,metal_eco_gds,$(TOP),$(GDS_RUN) --def $(TOP)/metal_eco.def --out $@ --tech $(GDS_TECH) \
	  $(foreach f,$(TECH_LEF) $(CELL_LEFS) $(ECO_FAST_LEF) $(SRAM_LEFS) $(FIT)/ir_eco_views/rcf_fit.lef,--lef $(f)) \
	  $(foreach f,$(FIT)/rcf_fit_ir_eco.gds $(CELL_GDS) $(ECO_FAST_GDS) $(SRAM_GDS),--gds $(f)) --allow-empty 'fakeram.*')

# Flat timing of both levels after the ECO, one session a mode and corner
METAL_ECO_FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(TOP)/reports/metal_eco_flat_$(mode)_$(corner).rpt))

metal-eco-flat: $(METAL_ECO_FLAT_REPORTS)

# The flat script reads both levels at one stage name, so the partition's
# ECO netlist and wires are copied under the top's stage name.
METAL_ECO_BLOCK := $(TOP)/metal_eco_block

$(TOP)/metal_eco_flat.inputs: $(TOP)/metal_eco.odb $(FIT)/ir_eco.odb FORCE
	@$(call ir_eco_stamp,$@) $(FLOW_SETTINGS) rcf_top/metal_eco.v rcf_top/metal_eco.spef rcf_fit/ir_eco.v \
	  rcf_fit/ir_eco.spef $(TOP_SDC_ALL) $(ROOT)/flow/common/kit.tcl $(ROOT)/flow/rcf_top/flat.tcl

$(METAL_ECO_BLOCK)/metal_eco.v: $(TOP)/metal_eco_flat.inputs
	@mkdir -p $(METAL_ECO_BLOCK)
	cp $(FIT)/ir_eco.v $(METAL_ECO_BLOCK)/metal_eco.v
	cp $(FIT)/ir_eco.spef $(METAL_ECO_BLOCK)/metal_eco.spef

$(TOP)/reports/metal_eco_flat_%.rpt: $(TOP)/metal_eco_flat.inputs $(METAL_ECO_BLOCK)/metal_eco.v
	$(call run_stage,metal_eco_flat_$*,$(TOP),env $(call pnr_env,rcf_top,$(TOP),$(TOP_SDC)) \
	  BLOCK_LEVEL_DIR=$(METAL_ECO_BLOCK) $(ECO_ENV) FLAT_STAGE=metal_eco FLAT_PREFIX=metal_eco_flat \
	  FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) $(PNR_RUN) $(ROOT)/flow/rcf_top/flat.tcl)

# Slack, overflow and router DRC after the ECO
metal-eco-checks:
	python3 $(ROOT)/scripts/route_check.py rcf_top $(ROOT)/signoff/pending $(TOP)/reports/metal_eco_corners.rpt \
	  $(TOP)/reports/metal_eco_shift_corners.rpt

# The project's own checks on the ECO's layout and netlist
# The partition is the static drop ECO's, checked by ir-eco-own-checks.
metal-eco-own-checks:
	@$(RUN_CHECK) metal-eco $(MAKE) --no-print-directory metal-eco metal-eco-flat
	@$(RUN_CHECK) metal-eco-route-top python3 $(ROOT)/scripts/route_check.py rcf_top $(ROOT)/signoff/pending \
	  $(TOP)/reports/metal_eco_corners.rpt $(TOP)/reports/metal_eco_shift_corners.rpt
	@$(RUN_CHECK) metal-eco-flat-timing python3 $(ROOT)/scripts/flat_check.py $(TOP)/reports --prefix metal_eco_flat
	@$(RUN_CHECK) metal-eco-coef-latency python3 $(ROOT)/scripts/coef_latency.py $(TOP)/metal_eco.v $(FIT)/ir_eco.v
	@$(RUN_CHECK) metal-eco-scan-ports python3 $(ROOT)/scripts/scan_ports.py $(TOP)/metal_eco.v --block $(FIT)/ir_eco.v
	@$(RUN_CHECK) metal-eco-vt-share python3 $(ROOT)/scripts/vt_share.py $(FIT)/ir_eco.def $(TOP)/metal_eco.def

.PHONY: metal-eco-equivalence metal-eco-scan-flush
metal-eco-equivalence:
	@$(RUN_CHECK) metal-eco-equivalence-rcf_top $(EQUIV_RUN) --top rcf_top --netlist $(TOP)/metal_eco.v \
	  --stages $(TOP)/synth/stages --work $(TOP)/metal_eco_equivalence --clocks clk hclk tck $(EQUIV_SCAN) \
	  --libs $(SLOW_LIBS) $(call eco_libs,SS) $(SRAM_LIBS) $(FIT)/ir_eco_views/rcf_fit_slow.lib --rtl $(TOP_RTL)

metal-eco-scan-flush:
	@$(RUN_CHECK) metal-eco-scan-flush-rcf_top python3 $(ROOT)/scripts/scan_flush.py $(TOP)/metal_eco.v \
	  --chains 144 --block $(FIT)/ir_eco.v --build $(BUILD)/scan/metal_eco_rcf_top

# Flat static drop of the die after the ECO
# As flat-ir-eco, on the ECO's top at the power of its whole sign-off run;
# each rail's die drop and top's share must not rise above the static drop
# ECO's flat figures.
METAL_ECO_FLAT_IR_DIR ?= $(TOP)/flat_ir_metal_eco
METAL_ECO_FLAT_IR_ENV  = TOP_DEF=$(TOP)/metal_eco.def BLOCK_DEF=$(FIT)/ir_eco.def \
                         BLOCK_LEF=$(FIT)/ir_eco_views/rcf_fit.lef ECO_FAST_LEF=$(ECO_FAST_LEF) \
                         TOP_POWER=$(SIGNOFF_OUT)/rcf_top_metal_eco/ir/VDD.tcl \
                         BLOCK_POWER=$(SIGNOFF_OUT)/rcf_fit_eco/ir/VDD.tcl \
                         SOURCES=$(METAL_ECO_FLAT_IR_DIR)/sources.tcl FLAT_IR_DIR=$(METAL_ECO_FLAT_IR_DIR) \
                         SUPPLY_VOLTS=0.7 QT_QPA_PLATFORM=offscreen

.PHONY: flat-ir-metal-eco
flat-ir-metal-eco:
	@mkdir -p $(METAL_ECO_FLAT_IR_DIR)
	@$(RUN_CHECK) flat-ir-metal-eco sh -c 'python3 $(ROOT)/scripts/flat_ir.py sources $(ROOT)/signoff/rcf_top.common.toml \
	  $(METAL_ECO_FLAT_IR_DIR)/sources.tcl && env $(METAL_ECO_FLAT_IR_ENV) $(IR_SOLVER) -gui -no_init -no_splash \
	  -threads $(NUM_THREADS) -exit $(ROOT)/flow/rcf_top/flat_ir.tcl > $(METAL_ECO_FLAT_IR_DIR)/flat_ir.log 2>&1 && \
	  grep "^flat_ir:" $(METAL_ECO_FLAT_IR_DIR)/flat_ir.log && \
	  python3 $(ROOT)/scripts/flat_ir.py check $(METAL_ECO_FLAT_IR_DIR) $(SIGNOFF_OUT)/rcf_fit_eco/ir \
	    --before $(IR_ECO_FLAT_IR_DIR) $(SIGNOFF_OUT)/rcf_fit_eco/ir --not-above'

# Drop maps of the final top per rail: the sign-off command's model of the
# top, from the metal-only ECO level's whole run, and the flat die. Each
# map's scale spans its level's limit; point the folders elsewhere to draw
# another run's maps.
RUN_PICTURE_TOP_METAL_ECO_IR  ?= $(SIGNOFF_OUT)/rcf_top_metal_eco/ir
RUN_PICTURE_FLAT_METAL_ECO_IR ?= $(METAL_ECO_FLAT_IR_DIR)

.PHONY: run-pictures-metal-eco
run-pictures-metal-eco:
	@for rail in VDD VSS; do \
	  lower=$$(echo $$rail | tr A-Z a-z); \
	  python3 $(ROOT)/scripts/ir_map.py $(RUN_PICTURE_TOP_METAL_ECO_IR)/$$rail.voltage.csv $$rail \
	    $(RUN_PICTURES)/rcf_top_ir_metal_eco_$$lower.png --limit 1.6 --bin 2 --scale 2 || exit 1; \
	  python3 $(ROOT)/scripts/ir_map.py $(RUN_PICTURE_FLAT_METAL_ECO_IR)/$$rail.voltage.csv $$rail \
	    $(RUN_PICTURES)/die_flat_ir_metal_eco_$$lower.png --limit 2.4 --bin 2 --scale 2 || exit 1; \
	done
