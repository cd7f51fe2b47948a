# Hand-off views of both levels

# Final databases
# Each level's views are written from its database alone: the routed
# layout after the Vt ECO. Set HANDOFF_UPDATE_DB empty to take the
# databases as they stand, without bringing the flow up to date first.
HANDOFF_FIT_DB    ?= $(FIT)/eco.odb
HANDOFF_TOP_DB    ?= $(TOP)/eco.odb
HANDOFF_UPDATE_DB ?= yes
handoff_db         = $(if $(HANDOFF_UPDATE_DB),$(1))

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES   := func shift bist
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_TCL     := $(ROOT)/flow/common/handoff.tcl
HANDOFF_PY      := $(ROOT)/scripts/handoff.py
FIT_HANDOFF      = $(HANDOFF_DIR)/rcf_fit
TOP_HANDOFF      = $(HANDOFF_DIR)/rcf_top

# Files of a level from its layout sessions
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.lef .v \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# Session environment: level, flow SDC, database, further settings
handoff_env = env $(call pnr_env,$(1),$(HANDOFF_WORK)/$(1),$(2)) $(ECO_ENV) \
              HANDOFF_DB=$(3) HANDOFF_VIEW_DIR=$(HANDOFF_DIR)/$(1) $(4)

# GDS merge of a level's DEF, with the kit's cells and any blocks given first
handoff_gds = $(GDS_RUN) --def $(HANDOFF_WORK)/$(1)/$(1).def --out $(HANDOFF_DIR)/$(1)/$(1).gds --tech $(GDS_TECH) \
              $(foreach f,$(TECH_LEF) $(CELL_LEFS) $(ECO_FAST_LEF) $(SRAM_LEFS) $(2),--lef $(f)) \
              $(foreach f,$(3) $(CELL_GDS) $(ECO_FAST_GDS) $(SRAM_GDS),--gds $(f)) --allow-empty 'fakeram.*'

handoff_list = python3 $(HANDOFF_PY) list $(HANDOFF_DIR)/$(1) $(1) --database $(2) \
               --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

.PHONY: handoff handoff-fit handoff-top handoff-check
handoff: handoff-fit handoff-top
handoff-fit: $(FIT_HANDOFF)/files.txt
handoff-top: $(TOP_HANDOFF)/files.txt

# Partition
$(HANDOFF_WORK)/rcf_fit/views.inputs: $(call handoff_db,$(HANDOFF_FIT_DB)) FORCE
	@$(ROOT)/scripts/stamp.sh $@ $(FLOW_SETTINGS) $(ECO_SETTINGS) -s "HANDOFF_CORNERS=$(HANDOFF_CORNERS)" \
	  $(HANDOFF_FIT_DB) $(FIT_SDC_ALL) $(ROOT)/flow/common/kit.tcl $(HANDOFF_TCL)

# The slow session also writes the abstract, the netlist and the DEF
$(FIT_HANDOFF)/rcf_fit_slow.lib $(FIT_HANDOFF)/rcf_fit_slow.spef $(FIT_HANDOFF)/rcf_fit.lef \
  $(FIT_HANDOFF)/rcf_fit.v $(HANDOFF_WORK)/rcf_fit/rcf_fit.def &: $(HANDOFF_WORK)/rcf_fit/views.inputs
	$(call run_stage,handoff_slow,$(HANDOFF_WORK)/rcf_fit,$(call handoff_env,rcf_fit,$(FIT_SDC),$(HANDOFF_FIT_DB), \
	  HANDOFF_CORNER=slow) $(PNR_RUN) $(HANDOFF_TCL))

$(FIT_HANDOFF)/rcf_fit_%.lib $(FIT_HANDOFF)/rcf_fit_%.spef &: $(HANDOFF_WORK)/rcf_fit/views.inputs
	$(call run_stage,handoff_$*,$(HANDOFF_WORK)/rcf_fit,$(call handoff_env,rcf_fit,$(FIT_SDC),$(HANDOFF_FIT_DB), \
	  HANDOFF_CORNER=$*) $(PNR_RUN) $(HANDOFF_TCL))

$(FIT_HANDOFF)/rcf_fit_%.sdc: $(FIT_HANDOFF)/rcf_fit_slow.spef
	$(call run_stage,handoff_$*,$(HANDOFF_WORK)/rcf_fit,$(call handoff_env,rcf_fit,$(FIT_SDC),$(HANDOFF_FIT_DB), \
	  HANDOFF_MODE=$*) $(PNR_RUN) $(HANDOFF_TCL))

$(FIT_HANDOFF)/rcf_fit.gds: $(HANDOFF_WORK)/rcf_fit/rcf_fit.def $(GDS_SCRIPT)
	$(call run_stage,handoff_gds,$(HANDOFF_WORK)/rcf_fit,$(call handoff_gds,rcf_fit))

$(FIT_HANDOFF)/files.txt: $(call handoff_views,rcf_fit) $(FIT_HANDOFF)/rcf_fit.gds $(HANDOFF_PY)
	@$(call handoff_list,rcf_fit,$(HANDOFF_FIT_DB))

# Top level, on the partition's hand-off views
FIT_HANDOFF_BLOCK = $(FIT_HANDOFF)/rcf_fit.lef $(foreach corner,$(HANDOFF_CORNERS),$(FIT_HANDOFF)/rcf_fit_$(corner).lib)

$(HANDOFF_WORK)/rcf_top/views.inputs: $(call handoff_db,$(HANDOFF_TOP_DB)) $(FIT_HANDOFF_BLOCK) FORCE
	@$(ROOT)/scripts/stamp.sh $@ $(FLOW_SETTINGS) $(ECO_SETTINGS) -s "HANDOFF_CORNERS=$(HANDOFF_CORNERS)" \
	  $(HANDOFF_TOP_DB) $(FIT_HANDOFF_BLOCK) $(TOP_SDC_ALL) $(ROOT)/flow/common/kit.tcl $(HANDOFF_TCL)

$(TOP_HANDOFF)/rcf_top_slow.lib $(TOP_HANDOFF)/rcf_top_slow.spef $(TOP_HANDOFF)/rcf_top.lef \
  $(TOP_HANDOFF)/rcf_top.v $(HANDOFF_WORK)/rcf_top/rcf_top.def &: $(HANDOFF_WORK)/rcf_top/views.inputs
	$(call run_stage,handoff_slow,$(HANDOFF_WORK)/rcf_top,$(call handoff_env,rcf_top,$(TOP_SDC),$(HANDOFF_TOP_DB), \
	  BLOCK_DIR=$(FIT_HANDOFF) HANDOFF_CORNER=slow) $(PNR_RUN) $(HANDOFF_TCL))

$(TOP_HANDOFF)/rcf_top_%.lib $(TOP_HANDOFF)/rcf_top_%.spef &: $(HANDOFF_WORK)/rcf_top/views.inputs
	$(call run_stage,handoff_$*,$(HANDOFF_WORK)/rcf_top,$(call handoff_env,rcf_top,$(TOP_SDC),$(HANDOFF_TOP_DB), \
	  BLOCK_DIR=$(FIT_HANDOFF) HANDOFF_CORNER=$*) $(PNR_RUN) $(HANDOFF_TCL))

$(TOP_HANDOFF)/rcf_top_%.sdc: $(TOP_HANDOFF)/rcf_top_slow.spef
	$(call run_stage,handoff_$*,$(HANDOFF_WORK)/rcf_top,$(call handoff_env,rcf_top,$(TOP_SDC),$(HANDOFF_TOP_DB), \
	  BLOCK_DIR=$(FIT_HANDOFF) HANDOFF_MODE=$*) $(PNR_RUN) $(HANDOFF_TCL))

# The partition's GDS goes in whole, in place of its abstract
$(TOP_HANDOFF)/rcf_top.gds: $(HANDOFF_WORK)/rcf_top/rcf_top.def $(FIT_HANDOFF)/rcf_fit.gds $(FIT_HANDOFF)/rcf_fit.lef $(GDS_SCRIPT)
	$(call run_stage,handoff_gds,$(HANDOFF_WORK)/rcf_top,$(call handoff_gds,rcf_top,$(FIT_HANDOFF)/rcf_fit.lef,$(FIT_HANDOFF)/rcf_fit.gds))

$(TOP_HANDOFF)/files.txt: $(call handoff_views,rcf_top) $(TOP_HANDOFF)/rcf_top.gds $(HANDOFF_PY)
	@$(call handoff_list,rcf_top,$(HANDOFF_TOP_DB))

# Read the views back, one session a level, corner and mode
# The check has no prerequisites, so that a missing view fails it rather than
# being built. It runs after the views when both goals are given.
handoff-check: | $(filter handoff,$(MAKECMDGOALS))
	@env $(ECO_ENV) python3 $(HANDOFF_PY) check $(HANDOFF_DIR) --work $(HANDOFF_WORK)/check \
	  --session $(ROOT)/scripts/handoff_check.tcl --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --run "$(PNR_RUN)"
