# Scan ports outside shift

# scripts/scan_ports.py proves both cuts on the routed netlists.

# Cut the scan inputs in functional and BIST modes, where scan_en = 0 keeps
# every scan flop on its functional input.
set_false_path -from [get_ports scan_in*]
# Cut the scan outputs likewise, which no functional path uses.
set_false_path -to [get_ports scan_out*]
