# Clock tree probe: build the trees on a placed database with the arguments in
# IQA_CTS_ARGS, legalize, and report the insertion delay of clk_core's register
# clock pins grouped by the cell that drives their branch (the port or a clock
# gate), plus the worst setup and hold slack before any repair. Writes the
# database to IQA_PROBE_OUT for a closer look.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_wire_rc -clock -layer M5
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
set detach [expr {[info exists ::env(IQA_SRAM_DETACH)] && $::env(IQA_SRAM_DETACH)}]
if {$detach} {
  source $::env(IQA_ROOT)/flow/sram_clock.tcl
  iqa_detach_sram_clocks
}

set cts_args [list -sink_clustering_enable -repair_clock_nets]
if {[info exists ::env(IQA_CTS_ARGS)]} {
  lappend cts_args {*}$::env(IQA_CTS_ARGS)
}
puts "probe: clock_tree_synthesis $cts_args"
clock_tree_synthesis {*}$cts_args
if {$detach} {
  iqa_attach_sram_clocks
}
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc $::env(IQA_SDC)
set_propagated_clock [all_clocks]

# The cell that heads a pin's branch: walk up through buffers and inverters
proc branch_head {pin} {
  set cur $pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $cur]
    if {$net eq ""} {
      return "?"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $drivers]} {
      return "port"
    }
    set drv [lindex $drivers 0]
    set inst [$drv instance]
    set cell [get_property $inst ref_name]
    if {[string match "BUF*" $cell] || [string match "INV*" $cell] || [string match "HB*" $cell]} {
      set cur [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]
      continue
    }
    return [get_full_name $inst]
  }
  return "deep"
}

foreach clock {clk_core clk_sample clk_fabric} {
  array unset groups
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
      continue
    }
    set head [branch_head $pin]
    set macro [expr {[string match "*fakeram*" [get_property [$pin instance] ref_name]] ? "macro " : ""}]
    lappend groups($macro$head) $value
  }
  set all {}
  foreach key [lsort [array names groups]] {
    set values [lsort -real $groups($key)]
    lappend all {*}$values
    set n [llength $values]
    set sum 0.0
    foreach v $values { set sum [expr {$sum + $v}] }
    puts [format "probe: %-10s %-60s %6d sinks  %6.1f .. %6.1f  mean %6.1f" $clock $key $n \
      [lindex $values 0] [lindex $values end] [expr {$sum / $n}]]
  }
  set all [lsort -real $all]
  puts [format "probe: %-10s ALL %d sinks %.1f .. %.1f skew %.1f" $clock [llength $all] \
    [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
}

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_checks -path_delay max -fields {slew cap} -digits 1
catch {report_clock_tree -clock clk_core}
if {[info exists ::env(IQA_PROBE_OUT)]} {
  write_db $::env(IQA_PROBE_OUT)
}
