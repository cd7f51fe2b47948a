# Speed grades
#
# Release 1.2 is the default build. A grade builds the same RTL at another
# clock in its own folder, with its own constraint values, flow settings and
# sign-off configurations: make GRADE=g15 ... builds in $(BUILD_ROOT)/g15.
# The grade's settings are in flow/grades/GRADE.mk.

# Release 1.1's final layouts, which the baseline timing reads. They are
# built by release 1.1's commit 249b79c, whose build includes the ECO stages;
# point RELEASE_BUILD at such a build.
RELEASE_BUILD ?= $(BUILD_ROOT)

# Baseline timing of release 1.1's final routed levels at the 1.5 GHz grade's
# clock and budgets (doc/design_review.rst, G3), at the slow corner, as they
# are and with the Vt swap unrestricted. It writes into build/g15/baseline.
G15_BASELINE_DIR ?= $(BUILD_ROOT)/g15/baseline
G15_BASELINE_ENV  = RCF_CLK_PERIOD=666.6 RCF_INGEST_BUDGET=297.04 RCF_RESULT_BUDGET=270.04

G15_BASELINE_RUN  = env $(call pnr_env,rcf_top,$(G15_BASELINE_DIR),$(TOP_SDC)) $(G15_BASELINE_ENV) $(ECO_ENV) \
  BLOCK_LEVEL_DIR=$(G15_BASELINE_DIR)/block FLAT_STAGE=metal_eco FLAT_CORNER=slow

.PHONY: g15-baseline g15-baseline-links g15-baseline-as-is g15-baseline-swapped g15-baseline-hold
g15-baseline: g15-baseline-as-is g15-baseline-swapped g15-baseline-hold
	python3 $(ROOT)/scripts/grade_baseline.py $(G15_BASELINE_DIR)/reports

g15-baseline-links:
	@mkdir -p $(G15_BASELINE_DIR)/block
	@ln -sf $(RELEASE_BUILD)/rcf_top/metal_eco.v $(RELEASE_BUILD)/rcf_top/metal_eco.spef $(G15_BASELINE_DIR)/
	@ln -sf $(RELEASE_BUILD)/rcf_fit/ir_eco.v $(G15_BASELINE_DIR)/block/metal_eco.v
	@ln -sf $(RELEASE_BUILD)/rcf_fit/ir_eco.spef $(G15_BASELINE_DIR)/block/metal_eco.spef

g15-baseline-as-is: g15-baseline-links
	$(call run_stage,baseline_as_is,$(G15_BASELINE_DIR),$(G15_BASELINE_RUN) BASELINE_PREFIX=baseline \
	  $(PNR_RUN) $(ROOT)/flow/rcf_top/grade_baseline.tcl)

# The swap run writes the endpoints before its swaps again, as unrestricted_as_is
g15-baseline-swapped: g15-baseline-links
	$(call run_stage,baseline_swapped,$(G15_BASELINE_DIR),$(G15_BASELINE_RUN) BASELINE_PREFIX=unrestricted \
	  BASELINE_SWAP=unrestricted BASELINE_FAST_SEQ_SLOW_LIB=$(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
	  $(PNR_RUN) $(ROOT)/flow/rcf_top/grade_baseline.tcl)

# Hold at the fast corner, as the layouts are and with the slow corner's swaps
g15-baseline-hold: g15-baseline-swapped
	$(call run_stage,baseline_hold,$(G15_BASELINE_DIR),$(subst FLAT_CORNER=slow,FLAT_CORNER=fast,$(G15_BASELINE_RUN)) \
	  BASELINE_PREFIX=hold BASELINE_SWAP=unrestricted \
	  BASELINE_FAST_SEQ_FAST_LIB=$(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib \
	  BASELINE_SWAPS=$(G15_BASELINE_DIR)/reports/unrestricted_swaps.tsv $(PNR_RUN) $(ROOT)/flow/rcf_top/grade_baseline.tcl)

# Power of the placed levels of a build at one activity, for the grid plan
# before routing (review G1). POWER_BUILD points at another build, for
# example release 1.1's, to compare the two.
POWER_BUILD ?= $(BUILD)
.PHONY: power-estimate
power-estimate:
	$(call run_stage,power_place,$(POWER_BUILD)/rcf_fit,env $(call pnr_env,rcf_fit,$(POWER_BUILD)/rcf_fit,$(FIT_SDC)) \
	  $(ECO_ENV) $(PNR_RUN) $(ROOT)/flow/common/power_estimate.tcl)
	$(call run_stage,power_place,$(POWER_BUILD)/rcf_top,env $(call pnr_env,rcf_top,$(POWER_BUILD)/rcf_top,$(TOP_SDC)) \
	  BLOCK_DIR=$(POWER_BUILD)/rcf_fit/views $(ECO_ENV) $(PNR_RUN) $(ROOT)/flow/common/power_estimate.tcl)

# Pictures of the grade's routed levels and drop maps for the run records
# (make GRADE=g15 run-pictures-grade), beside release 1.1's in runs/
.PHONY: run-pictures-grade
run-pictures-grade:
	@env LEVEL=rcf_fit LEVEL_DIR=$(FIT) PICTURE_STAGE=eco PICTURE_WIDTH=800 ECO_FAST_LEF=$(ECO_FAST_LEF) \
	  PICTURE_OUT=$(RUN_PICTURES)/$(FIT_LEVEL)_routed.png $(VIEWER_RUN) $(ROOT)/flow/common/picture.tcl
	@env LEVEL=rcf_top LEVEL_DIR=$(TOP) PICTURE_STAGE=eco PICTURE_WIDTH=800 ECO_FAST_LEF=$(ECO_FAST_LEF) \
	  BLOCK_DIR=$(FIT)/routed_views PICTURE_OUT=$(RUN_PICTURES)/$(TOP_LEVEL)_routed.png \
	  $(VIEWER_RUN) $(ROOT)/flow/common/picture.tcl
	@for rail in VDD VSS; do \
	  lower=$$(echo $$rail | tr A-Z a-z); \
	  python3 $(ROOT)/scripts/ir_map.py $(SIGNOFF_OUT)/$(FIT_LEVEL)/ir/$$rail.voltage.csv $$rail \
	    $(RUN_PICTURES)/$(FIT_LEVEL)_ir_$$lower.png --limit 0.7 --bin 1 --scale 4 || exit 1; \
	  python3 $(ROOT)/scripts/ir_map.py $(SIGNOFF_OUT)/$(TOP_LEVEL)/ir/$$rail.voltage.csv $$rail \
	    $(RUN_PICTURES)/$(TOP_LEVEL)_ir_$$lower.png --limit 1.7 --bin 2 --scale 2 || exit 1; \
	  python3 $(ROOT)/scripts/ir_map.py $(FLAT_IR_DIR)/$$rail.voltage.csv $$rail \
	    $(RUN_PICTURES)/die_g15_flat_ir_$$lower.png --limit 2.4 --bin 2 --scale 2 || exit 1; \
	done
