# Clock tree figures on the extracted database

# Load one corner with its extracted wires
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "clocks: give exactly one corner, not '$corner'"
}
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(IQA_CLOCK_DB)
read_sdc $::env(IQA_CLOCK_SDC)
if {![file exists $::env(IQA_CLOCK_SPEF)]} {
  puts "clocks: FAIL no parasitics at $::env(IQA_CLOCK_SPEF)"
  exit 1
}
# Read the SPEF after the SDC, which sets the port loads, so that no net keeps an estimate.
read_spef $::env(IQA_CLOCK_SPEF)
set_propagated_clock [all_clocks]
# Zero the uncertainty, which the timer counts into a path's skew, so that the skew is the tree's alone
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]

# Targets in ps for each clock
set failed 0
foreach kind {insertion skew port} {
  set targets($kind) $::env(IQA_CLOCK_[string toupper $kind])
}

# Open the list of sinks for the latency picture
set sink_file ""
if {[info exists ::env(IQA_CLOCK_SINKS)] && $::env(IQA_CLOCK_SINKS) ne ""} {
  set sink_file [open $::env(IQA_CLOCK_SINKS) w]
  puts $sink_file "clock x_um y_um late_ps early_ps pin"
}

# Group the data ports by clock
array set ports {
  clk_core   {m_rec_tdata[*] m_rec_tvalid m_rec_tlast m_rec_tready}
  clk_sample {s_smp_tdata[*] s_smp_tuser[*] s_smp_tvalid s_smp_tready}
  clk_fabric {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}
}

proc fail {text} {
  global failed
  puts "clocks: FAIL $text"
  set failed 1
}

# Report a figure over its target under its own key, which tb/pending can list
proc miss {clock figure value target text} {
  global failed corner
  puts [format "clocks: MISS %s-%s %.1f ps, over the target of %.1f ps at %s (%s)" $clock $figure $value $target $corner $text]
  set failed 1
}

proc arrivals {pins edge} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_${edge}_rise]
    if {![string is double -strict $value]} {
      fail "[get_full_name $pin] has no $edge clock arrival"
      continue
    }
    lappend values $value
  }
  return [lsort -real $values]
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

# Tree cost on the worst paths between registers of the clock
# Clock gate enables are left out, because an ICG sits high in its tree by
# design and its enable path has a budget of its own.
proc path_skews {clock min_max count} {
  set skews {}
  set ends [find_timing_paths -path_delay $min_max -from [all_registers -clock [get_clocks $clock] -clock_pins] \
    -to [get_clocks $clock] -group_path_count $count -endpoint_path_count 1]
  foreach end $ends {
    if {![$end is_check] || [$end is_gated_clock]} {
      continue
    }
    set pin [$end pin]
    if {[string match ICG* [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]} {
      continue
    }
    lappend skews [list [sta::time_sta_ui [$end clk_skew]] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $skews]
}

# Compare every clock with the targets that it has
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
foreach kind {insertion skew port} {
  foreach clock [dict keys $targets($kind)] {
    if {$clock ni $clocks} {
      fail "$clock has a $kind target but no clock of the SDC has its name"
    }
  }
}
foreach clock $clocks {
  if {![dict exists $targets(insertion) $clock] || ![dict exists $targets(skew) $clock] || ![dict exists $targets(port) $clock]} {
    fail "$clock lacks a target"
    continue
  }
  set insertion_target [dict get $targets(insertion) $clock]
  set skew_target [dict get $targets(skew) $clock]
  set port_target [dict get $targets(port) $clock]
  set period [get_property [get_clocks $clock] period]

  # Measure the whole tree
  set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
  if {![llength $sinks]} {
    fail "$clock has no timed register clock pin"
    continue
  }
  set late [arrivals $sinks max]
  set early [arrivals $sinks min]
  set count [llength $late]
  if {$sink_file ne ""} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    foreach pin $sinks {
      set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
      puts $sink_file [format "%s %.2f %.2f %.1f %.1f %s" $clock \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_full_name $pin]]
    }
  }
  set insertion [lindex $late end]
  set spread [expr {[lindex $late end] - [lindex $late 0]}]
  set setup_skews [path_skews $clock max 2000]
  set hold_skews [path_skews $clock min 2000]
  if {![llength $setup_skews] || ![llength $hold_skews]} {
    fail "$clock has no timed path between its own registers"
    continue
  }
  puts [format "clocks: %s %-10s period %.1f ps, %d sinks, late insertion %.1f to %.1f ps (median %.1f), early %.1f to %.1f ps" \
    $corner $clock $period $count [lindex $late 0] $insertion [lindex $late [expr {$count / 2}]] [lindex $early 0] [lindex $early end]]
  lassign [lindex $setup_skews end] setup_skew setup_end
  lassign [lindex $hold_skews 0] hold_skew hold_end
  set hold_skew [expr {-$hold_skew}]
  puts [format "clocks: %s %-10s skew %.1f ps on %d setup paths (median %.1f, worst at %s)" \
    $corner $clock $setup_skew [llength $setup_skews] [lindex $setup_skews [expr {[llength $setup_skews] / 2}] 0] $setup_end]
  puts [format "clocks: %s %-10s skew %.1f ps on %d hold paths (worst at %s), %.1f ps between any two sinks" \
    $corner $clock $hold_skew [llength $hold_skews] $hold_end $spread]
  if {$insertion > $insertion_target} {
    miss $clock insertion $insertion $insertion_target "latest sink"
  }
  if {$setup_skew > $skew_target} {
    miss $clock skew $setup_skew $skew_target "worst setup path, at $setup_end"
  }

  # Measure the port registers against their mean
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
    fail "no port register found for $clock"
    continue
  }
  set values [arrivals $registers max]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set furthest [expr {max([lindex $values end] - $mean, $mean - [lindex $values 0])}]
  puts [format "clocks: %s %-10s %d port registers, late insertion %.1f to %.1f ps, mean %.1f, furthest %.1f from the mean" \
    $corner $clock [llength $values] [lindex $values 0] [lindex $values end] $mean $furthest]
  if {$furthest > $port_target} {
    miss $clock port $furthest $port_target "port register furthest from the mean"
  }
}

if {$sink_file ne ""} {
  close $sink_file
}

if {$failed} {
  puts "clocks: $corner FAIL"
  exit 1
}
puts "clocks: $corner PASS"
