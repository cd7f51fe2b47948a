# 1.5 GHz grade of release 1.1's RTL and bench
# (doc/specification.rst, Speed grades; doc/design_review.rst, G1 to G5)
#
# Read by the Makefile when GRADE=g15. Every value here leaves release 1.1's
# build alone: the constraints, the flow scripts and the sign-off
# configurations take release 1.1's values unless these are set.

FIT_LEVEL := rcf_fit_g15
TOP_LEVEL := rcf_top_g15

# Clock and outside budgets, read by the constraints (ps)
# The ingest and results budgets keep the share of the cycle that 330 ps and
# 300 ps are at 1.35 GHz, 44.56% and 40.51%, rounded up to 10 fs.
export RCF_CLK_PERIOD    := 666.6
export RCF_INGEST_BUDGET := 297.04
export RCF_RESULT_BUDGET := 270.04
# The partition's share of the cycle outside its pins (doc/specification.rst,
# Speed grades, for its derivation)
export RCF_FIT_OUTSIDE_PCT := 55

# The partition keeps release 1.1's outline, die and core in um
export RCF_FIT_DIE  := 0 0 174.982 146.178
export RCF_FIT_CORE := 1.08 1.08 173.88 144.99

# Synthesis aims at the period itself, not below it (review G2)
SYNTH_AIM := 1.0

GRADE_SETTINGS := -s "GRADE=g15" -s "RCF_CLK_PERIOD=$(RCF_CLK_PERIOD)" \
  -s "RCF_INGEST_BUDGET=$(RCF_INGEST_BUDGET)" -s "RCF_RESULT_BUDGET=$(RCF_RESULT_BUDGET)" \
  -s "RCF_FIT_OUTSIDE_PCT=$(RCF_FIT_OUTSIDE_PCT)" -s "RCF_FIT_DIE=$(RCF_FIT_DIE)" \
  -s "RCF_FIT_CORE=$(RCF_FIT_CORE)" -s "SYNTH_AIM=$(SYNTH_AIM)"

# The routed Vt ECO leaves cells whose fast-corner hold slack is under 15 ps
# at their Vt (run 17: the unrestricted swap cost hold 15 ps). It takes every
# path within 30 ps of the clock to low Vt and then to super-low Vt, met or
# not: the die's flat timing reads the top's port paths up to about 20 ps
# tighter than the top alone (the mean clock arrival over all registers lies
# below the top's own), and the flat session's delay calculation adds up to
# about 9 ps a cell where inputs switch together, 25 ps on one partition
# path that has 24.5 ps alone (runs/018_g15_grade.rst).
export ECO_HOLD_GUARD := 15
export ECO_FAST_PASS  := near
ECO_SETUP_MARGIN      := 30
GRADE_SETTINGS += -s "ECO_HOLD_GUARD=$(ECO_HOLD_GUARD)"
GRADE_ECO_SETTINGS := -s "ECO_FAST_PASS=$(ECO_FAST_PASS)" -s "ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR)"
# Swaps add up along a path, which the guard reads one cell at a time: every
# swap on a path whose hold slack ends below 8 ps at either corner is given
# back (the top's ingest inputs fell to +1.4 ps at the slow corner)
export ECO_HOLD_FLOOR := 8

# Power grid (review G1)
# Placed power at one activity rose 12.3% in the partition and 11.5% in the
# top's own cells over release 1.1's placements (make power-estimate), so
# release 1.1's drops scale to about 0.66% (partition, 0.7% allowed) and,
# on the frozen top's grid, 1.65% (top, 1.7% allowed); on the metal-only
# ECO's grid about 1.56%. The grade's top therefore starts from the
# metal-only ECO's grid: full V6 arrays at an 80 nm pitch, 48 nm apart.
export RCF_V6_CUT_PITCH := 0.08 0.08
GRADE_TOP_GRID_SETTINGS := -s "RCF_V6_CUT_PITCH=$(RCF_V6_CUT_PITCH)"

# Sign-off settings of the grade: the top's common configuration with the
# bump sources, the flat drop check's bar for the top's share, the hand-off
# databases (no static drop or metal-only ECO stage)
TOP_COMMON_TOML   := $(ROOT)/signoff/rcf_top_g15.common.toml
FLAT_IR_TOP_LIMIT := 1.7
HANDOFF_FIT_DB     = $(FIT)/eco.odb
HANDOFF_TOP_DB     = $(TOP)/eco.odb

# Pins: both levels keep release 1.1's, so that the grade's abstract is a
# drop-in replacement. The plans are generated from run 16's floorplan DEFs
# by scripts/pin_plan.py; make own-checks compares the routed abstracts'
# outline and pins with release 1.1's (pins).
export RCF_FIT_PIN_PLAN := $(ROOT)/flow/pins/rcf_fit.tcl
export RCF_TOP_PIN_PLAN := $(ROOT)/flow/pins/rcf_top.tcl
GRADE_FIT_FLOORPLAN_INPUTS := $(RCF_FIT_PIN_PLAN)
GRADE_TOP_FLOORPLAN_INPUTS := $(RCF_TOP_PIN_PLAN)

# Hold ECO on the routed partition: its repair at global route ended within
# 10 ps of hold at the write port's inputs (RSZ-0064), and detailed routing
# left +1.7 ps at the fast corner; sign-off reads hold about 1.5 ps lower
# than the flow (runs/018_g15_grade.rst)
RCF_FIT_ROUTE_HOLD_MARGIN := 10

# The top's Vt ECO swaps the output ports' own buffers too: the die's flat
# timing reads the results outputs about 20 ps tighter than the top alone,
# and their buffers are kept from repair (runs/018_g15_grade.rst)
# The flat timing's reference for the top's ports lies about 60 ps below the
# top's own at the slow corner (the partitions' registers are clocked
# earlier than the spine's), so the paths to the output ports get a margin
# of 90 ps in the top's ECO.
GRADE_TOP_ECO_ENV      := ECO_SWAP_PORT_BUFFERS=1 ECO_OUTPUT_MARGIN=90
GRADE_TOP_ECO_SETTINGS := -s "GRADE_TOP_ECO_ENV=$(GRADE_TOP_ECO_ENV)"
# The same at the top, after its shift-mode hold repair: the ingest inputs'
# registers, clocked about 90 ps after the top's mean at the west edge,
# ended routing at +1.4 ps of hold at the slow corner
RCF_TOP_ROUTE_HOLD_MARGIN := 10

# The partition's GDS merge takes the super-low-Vt cells' layouts too, which
# its Vt ECO uses
FIT_GDS_EXTRA = $(ECO_FAST_GDS)
FIT_LEF_EXTRA = $(ECO_FAST_LEF)
# and so does the picture of its routed layout
FIT_PICTURE_ENV = ECO_FAST_LEF=$(ECO_FAST_LEF)
