# Detailed placement hook

# Repair setup by threshold voltage and size only, on the worst endpoints
# With every move type, repair_timing had not ended its first pass after 16
# minutes on 136,000 cells; these two moves took the worst slack of the
# pipelined netlist from -202 to -64 ps in 900 moves and then stalled.
estimate_parasitics -placement
repair_timing -setup -sequence "vt_swap,sizeup" -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(IQA_PLACE_REPAIR_MOVES) -verbose
detailed_placement
check_placement

# Connect the supplies of cells that repair and legalization added
global_connect
