# Release 1.2 settings of the default build
#
# Read by the Makefile when GRADE is empty. The hooks that it sets carry
# the GRADE_ prefix because the grades set the same ones. Release 1.2 lays
# both levels out again from the repaired RTL, and takes into its own
# layout what release 1.1 reached by ECO stages and the 1.5 GHz grade by
# its settings, so that the routed levels are the final ones.

# Outline and pins
# Both levels keep release 1.1's outlines and pins (doc/specification.rst,
# RTL freeze), so that release 1.2's abstracts replace release 1.1's. The
# plans are generated from release 1.1's floorplan DEFs by
# scripts/pin_plan.py; make own-checks compares the routed abstracts with
# them (pins-fit, pins-top).
export RCF_FIT_DIE  := 0 0 174.982 146.178
export RCF_FIT_CORE := 1.08 1.08 173.88 144.99
export RCF_FIT_PIN_PLAN := $(ROOT)/flow/pins/rcf_fit.tcl
export RCF_TOP_PIN_PLAN := $(ROOT)/flow/pins/rcf_top.tcl
GRADE_SETTINGS := -s "RCF_FIT_DIE=$(RCF_FIT_DIE)" -s "RCF_FIT_CORE=$(RCF_FIT_CORE)"
GRADE_FIT_FLOORPLAN_INPUTS := $(RCF_FIT_PIN_PLAN)
GRADE_TOP_FLOORPLAN_INPUTS := $(RCF_TOP_PIN_PLAN)

# Clock trees
# Low-Vt buffers: with regular-Vt ones the repaired RTL's partition tree
# came out 43 ps longer than release 1.1's (mean 434 ps against 391 ps
# at the slow corner), and the die's flat insertion reached 711.5 ps against
# the specification's 650 ps, at the top's own registers, which the top
# balances to the partitions.
export RCF_CLOCK_VT := L
GRADE_SETTINGS     += -s "RCF_CLOCK_VT=$(RCF_CLOCK_VT)"

# Routed Vt ECO
# Release 1.1's partition ended its sign-off with +0.1 ps of setup, so the
# ECO also takes paths that meet the clock by less than its 10 ps margin to
# low and super-low Vt. Cells with under 15 ps of fast-corner hold keep
# their Vt, and every swap on a path whose hold slack ends below 8 ps is
# given back, as in the grade (runs/018_g15_grade.rst).
export ECO_FAST_PASS  := near
export ECO_HOLD_GUARD := 15
export ECO_HOLD_FLOOR := 8
GRADE_SETTINGS     += -s "ECO_HOLD_GUARD=$(ECO_HOLD_GUARD)"
GRADE_ECO_SETTINGS := -s "ECO_FAST_PASS=$(ECO_FAST_PASS)" -s "ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR)"
# The ports' own buffers are swapped too: with the first settings the
# partition's two worst paths were its BIST status outputs (+2.4 and +4.9
# ps), each through a regular-Vt port buffer of 110 ps.
export ECO_SWAP_PORT_BUFFERS := 1
GRADE_ECO_SETTINGS += -s "ECO_SWAP_PORT_BUFFERS=$(ECO_SWAP_PORT_BUFFERS)"
# Paths from the input ports get a margin of 30 ps: the partition's first
# layout met its input paths by 14 ps in the flow and missed them by up to
# 4.2 ps at sign-off, whose extraction read the long wires from the pins
# and their buffers up to 15 ps slower.
export ECO_INPUT_MARGIN := 30
GRADE_ECO_SETTINGS += -s "ECO_INPUT_MARGIN=$(ECO_INPUT_MARGIN)"

# Hold ECO on each routed level, before the Vt ECO
RCF_FIT_ROUTE_HOLD_MARGIN := 10
RCF_TOP_ROUTE_HOLD_MARGIN := 10

# Power grid
# Full V6 arrays at an 80 nm pitch, 48 nm apart, under the top's M7 at
# every M6 crossing from the floorplan on: release 1.1's metal-only ECO
# filled them and took the top's drop from 1.470% to 1.391% on VDD
# (runs/015_release_1_1.rst).
export RCF_V6_CUT_PITCH := 0.08 0.08
GRADE_TOP_GRID_SETTINGS := -s "RCF_V6_CUT_PITCH=$(RCF_V6_CUT_PITCH)"

# The partition's GDS merge and picture take the super-low-Vt cells'
# layouts, which its Vt ECO may use
FIT_GDS_EXTRA   = $(ECO_FAST_GDS)
FIT_LEF_EXTRA   = $(ECO_FAST_LEF)
FIT_PICTURE_ENV = ECO_FAST_LEF=$(ECO_FAST_LEF)
