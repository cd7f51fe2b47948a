# Repair settings

# Close every end that is within reach, not only the worst one.
# At the top the worst ends are scan_en paths into the partitions, which only
# shift mode times, and the repair would else stop at them.
set_opt_config -close_reachable 1
