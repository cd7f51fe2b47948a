# Routing settings

# Repair on extracted wires
# Hold on the fast corner loses a few ps from global to detailed routes, and
# the top reads it a few ps worse again, so the routed repair aims at 8 ps.
# Each round routes its changes again and is undone if it loses.
repair_routed_timing -rounds 3 -hold_margin 8 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args {-verbose 0}

# Check the wiring for opens and dead ends
set wiring_faults [check_wiring]
puts "route hook: $wiring_faults wiring faults"
