# Hold probe on a routed variant: the path that run 24's sign-off failed,
# and counts of hold endpoints under 0, 4, 8, 10 and 12 ps at each corner
# (one path for each endpoint), with the final report's extraction read
# for both corners. Run through ORFS as a RUN_SCRIPT with FLOW_VARIANT set
# to the variant (runs/r25_prefix_eco.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }
report_checks -path_delay min -scenes fast -to {u_dline_1.tag_written[8]$_DFF_P_/D} -digits 4
foreach corner {fast slow} {
  set counts {}
  foreach m {0 4 8 10 12} { dict set counts $m 0 }
  foreach path [sta::find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 12] {
    set s [expr {[$path slack]}]
    foreach m {0 4 8 10 12} { if {[sta::time_sta_ui $s] < $m} { dict incr counts $m } }
  }
  puts "holdcount $corner $counts"
}
