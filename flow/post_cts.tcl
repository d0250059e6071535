# Post-CTS constraints and repair

# Clock each SRAM from the leaf net of its nearest ungated flop
iqa_attach_sram_clocks

# Read the constraints again so that port budgets take the built tree's mean arrival.
# The flow has dropped SDC_FILE by now, so the path comes in IQA_SDC.
set ::clock_tree_built 1
read_sdc $::env(IQA_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
