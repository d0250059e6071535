# Port timing of the flat block in one corner

set corner $::env(IQA_VIEW_CORNER)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
puts "check-views-timing: flat block at $corner from $::env(RESULTS_DIR)/6_final.odb"

# Load the block as the model's session does
read_db $::env(RESULTS_DIR)/6_final.odb
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source [file join $::env(IQA_VIEW_SDC) iqa_func.sdc]
set_propagated_clock [all_clocks]

# Time without derates, which write_timing_model sets aside too
unset_timing_derate

# Times below are in the session's unit, ps for these libraries

proc json_string {text} {
  return "\"[string map {\" \\\"} $text]\""
}

# Mean clock arrival at the registers, which the port budgets count from
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  lappend clocks "[json_string $name]: \{\"period\": [get_property $clock period], \"mean\": $mean\}"
  puts "check-views-timing: $name mean arrival $mean"
}

# Setup and hold margin of each input against each clock, as the model defines it
set inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set margins [dict create]
  foreach rf {rise fall} {
    foreach {kind side} {max setup min hold} {
      set ends [find_timing_paths -${rf}_from $port -path_delay $kind -group_path_count 200 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} {
          continue
        }
        set clock [get_name [$end target_clk]]
        set points [get_property $end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set latency [sta::format_time [$end target_clk_delay] 6]
        set check [sta::format_time [$end margin] 6]
        if {$side eq "setup"} {
          set margin [expr {$data - $latency + $check}]
        } else {
          set margin [expr {$latency - $data + $check}]
        }
        set key [list $clock $side $rf]
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
          dict set margins $key $margin
        }
      }
    }
  }
  set entries {}
  dict for {key margin} $margins {
    lappend entries "\"[join $key /]\": $margin"
  }
  lappend inputs "[json_string $name]: \{[join $entries {, }]\}"
}
puts "check-views-timing: [llength $inputs] inputs timed"

# Latest clock-to-output delay of each output. With the flow's SPEF read, set_load on an output
# port did not move its arrival (0, 10 and 30 fF on ahb_hrdata[0] at SS), so this is the delay
# into the port's own net alone.
set outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set delays [dict create]
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 200 -endpoint_path_count 1] {
      set launch [get_property $end startpoint_clock]
      if {[$end is_unconstrained] || $launch eq ""} {
        continue
      }
      set key [list [get_name $launch] $rf]
      set delay [get_property [lindex [get_property $end points] end] arrival]
      if {![dict exists $delays $key] || $delay > [dict get $delays $key]} {
        dict set delays $key $delay
      }
    }
  }
  set entries {}
  dict for {key delay} $delays {
    lappend entries "\"[join $key /]\": $delay"
  }
  lappend outputs "[json_string $name]: \{[join $entries {, }]\}"
}
puts "check-views-timing: [llength $outputs] outputs timed"

set handle [open $::env(IQA_VIEW_FLAT) w]
puts $handle "\{\"corner\": \"$corner\","
puts $handle " \"clocks\": \{[join $clocks {, }]\},"
puts $handle " \"inputs\": \{[join $inputs ",\n  "]\},"
puts $handle " \"outputs\": \{[join $outputs ",\n  "]\}\}"
close $handle
puts "check-views-timing: wrote $::env(IQA_VIEW_FLAT)"
