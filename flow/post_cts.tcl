# Post-CTS constraints and repair

# Clock each SRAM through a buffer of its own, beside the leaf buffer of its
# nearest ungated flop, before any repair or routing, so that placement,
# routing and extraction all see the whole tree and the ECO on the routed
# database changes no clock net. When the ECO added these buffers after
# routing, its hold view at the SRAM inputs read 39 ps better than
# sign-off's (run 12).
iqa_attach_sram_clocks
iqa_buffer_sram_clocks $::env(IQA_SRAM_CLOCK_BUFFER)
global_connect

# Restitch the scan chains leaf by leaf. Hops across clock leaves took most
# of run 12's 10,966 hold buffers; none within a leaf needed one.
source $::env(IQA_ROOT)/flow/scan_reorder.tcl
iqa_reorder_scan_chains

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
