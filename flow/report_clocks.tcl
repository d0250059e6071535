# Clock insertion delay and skew at the port registers

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IQA_REPORT_DB) $::env(IQA_REPORT_SDC)
set spef [file rootname [file join $::env(RESULTS_DIR) $::env(IQA_REPORT_DB)]].spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set insertion_limit [expr {$::env(IQA_INSERTION_LIMIT) + 0.0}]
set skew_limit [expr {$::env(IQA_SKEW_LIMIT) + 0.0}]
set failed 0

# Find the registers at the data ports of each clock
array set ports {
  clk_core   {m_rec_tdata[*] m_rec_tvalid m_rec_tlast m_rec_tready}
  clk_sample {s_smp_tdata[*] s_smp_tuser[*] s_smp_tvalid s_smp_tready}
  clk_fabric {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}
}

proc clock_pins_of {pins} {
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    foreach candidate [get_pins -quiet -of_objects [$pin instance]] {
      if {[get_property $candidate is_register_clock]} {
        dict set found [get_full_name $candidate] $candidate
      }
    }
  }
  return [dict values $found]
}

foreach clock {clk_core clk_sample clk_fabric} {
  set period [get_property [get_clocks $clock] period]

  # Report the whole tree
  foreach edge {max min} {
    set values {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set value [get_property $pin arrival_${edge}_rise]
      if {[string is double -strict $value]} {
        lappend values $value
      }
    }
    if {![llength $values]} {
      puts "clocks: FAIL $clock has no timed register clock pin"
      set failed 1
      continue
    }
    set values [lsort -real $values]
    set count [llength $values]
    puts [format "clocks: %-10s %s tree: %d sinks, insertion %.1f to %.1f ps, median %.1f, skew %.1f" \
      $clock $edge $count [lindex $values 0] [lindex $values end] [lindex $values [expr {$count / 2}]] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
    if {$edge eq "max" && [lindex $values end] > $insertion_limit * $period} {
      puts [format "clocks: FAIL %s insertion %.1f ps is over %.0f%% of the period" $clock [lindex $values end] [expr {100 * $insertion_limit}]]
      set failed 1
    }
  }

  # Report the port registers
  set pins {}
  foreach port [get_ports $ports($clock)] {
    if {[get_property $port direction] eq "input"} {
      lappend pins {*}[get_fanout -from $port -endpoints_only -flat]
    } else {
      lappend pins {*}[get_fanin -to $port -startpoints_only -flat]
    }
  }
  set registers [clock_pins_of $pins]
  if {![llength $registers]} {
    puts "clocks: FAIL no port register found for $clock"
    set failed 1
    continue
  }
  foreach edge {max min} {
    set values {}
    foreach pin $registers {
      set value [get_property $pin arrival_${edge}_rise]
      if {[string is double -strict $value]} {
        lappend values $value
      }
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $values]}]
    set skew [expr {[lindex $values end] - [lindex $values 0]}]
    set spread [expr {max([lindex $values end] - $mean, $mean - [lindex $values 0])}]
    puts [format "clocks: %-10s %s port registers: %d, insertion %.1f to %.1f ps, mean %.1f, skew %.1f, furthest %.1f from the mean" \
      $clock $edge [llength $values] [lindex $values 0] [lindex $values end] $mean $skew $spread]
    if {$spread > $skew_limit * $period} {
      puts [format "clocks: FAIL %s port register %.1f ps from the mean is over %.0f%% of the period" $clock $spread [expr {100 * $skew_limit}]]
      set failed 1
    }
  }
}

if {$failed} {
  puts "clocks: FAIL"
  exit 1
}
puts "clocks: PASS"
