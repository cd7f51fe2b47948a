# Tool names and options

SYNTH        ?= gatesyn
PNR          ?= laypnr
VIEWER       ?= openroad

# Synthesis
SYNTH_EFFORT ?= medium
SYNTH_AIM    ?= 0.92
SYNTH_RUN     = $(SYNTH) $(ROOT)/tools/synth.tcl

# Place and route
PNR_RUN       = $(PNR) -no_init -no_splash -threads $(NUM_THREADS) -exit
PNR_HOOK_REPAIR ?= $(ROOT)/tools/hooks/repair.tcl

# Pictures
VIEWER_RUN    = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# Simulation
# SIM_CMD runs one four-state simulation; RCF_SIM is the same as a pattern
# for the unit-test runners, which fill in the file list, top and seed.
SIM_CMD      ?= poppy sim
RCF_SIM      ?= poppy sim -f {filelist} --top {top} --seed {seed}
export SIM_CMD RCF_SIM

# Routing
# hooks/route.tcl holds the router's own commands and is sourced after
# detailed routing. Set it empty to run without it.
PNR_HOOK_ROUTE ?= $(ROOT)/tools/hooks/route.tcl

# Equivalence
# One job a level proves the routed netlist against the RTL, with the
# synthesis stages as hints. Without them the search found no proof of the
# partition in 260 s.
EQCHECK         ?= eqcheck
EQCHECK_BUDGET  ?= 300
EQCHECK_THREADS ?= 4
EQUIV_RUN        = $(ROOT)/tools/eqcheck/check.py --checker $(EQCHECK) --synthesis $(SYNTH) \
                   --budget $(EQCHECK_BUDGET) --threads $(EQCHECK_THREADS)
