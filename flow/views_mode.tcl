# Constraints of one mode, resolved on the routed block

set mode $::env(IQA_VIEW_MODE)
puts "views: $mode constraints on $::env(RESULTS_DIR)/6_final.odb at SS"

# Load the block at the slow corner with the flow's extraction
read_db $::env(RESULTS_DIR)/6_final.odb
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the sign-off constraints after the tree and write them out resolved
set ::clock_tree_built 1
source [file join $::env(IQA_ROOT) constraints iqa_$mode.sdc]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp [file join $::env(IQA_VIEW_OUT) iqa_$mode.sdc]
puts "views: wrote [file join $::env(IQA_VIEW_OUT) iqa_$mode.sdc]"
