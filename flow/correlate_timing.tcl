# Timing view for correlation

# Read the two corners as the flow does
set platform $::env(IQA_PLATFORM_DIR)
set groups {AO INVBUF OA SEQ SIMPLE}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach group $groups {
    foreach vt {LVT RVT SLVT} {
      set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]]
      if {![llength $files]} {
        error "correlate: no $group $vt $tag Liberty in $platform"
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

read_db $::env(CORRELATE_ODB)
read_sdc $::env(CORRELATE_SDC)
set rc_file [expr {[info exists ::env(CORRELATE_RC)] ? $::env(CORRELATE_RC) : "$platform/setRC.tcl"}]
puts "correlate: layer RC from $rc_file"
source $rc_file
set_propagated_clock [all_clocks]

# Annotate the wires
set source $::env(CORRELATE_PARASITICS)
puts "correlate: parasitics from $source"
if {$source eq "placement"} {
  estimate_parasitics -placement
} elseif {$source eq "global_routing"} {
  # Route afresh on a routed database, whose guides are not kept. The global
  # router skips a net that has wires, so they are dropped in this session
  # first. Nothing is written back.
  if {[info exists ::env(CORRELATE_ROUTE)]} {
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    source $::env(IQA_ROOT)/flow/global_route_pre.tcl
    global_route -congestion_iterations 30 -verbose
  }
  if {[info exists ::env(CORRELATE_WRITE_SPEF)]} {
    estimate_parasitics -global_routing -spef_file $::env(CORRELATE_WRITE_SPEF)
  } else {
    estimate_parasitics -global_routing
  }
} elseif {[file exists $source]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $source
  }
  report_parasitic_annotation
} else {
  error "correlate: CORRELATE_PARASITICS is neither placement, global_routing nor a SPEF file: $source"
}

# Add the ECO's hold uncertainty at the SRAM clock pins
if {[info exists ::env(CORRELATE_SRAM_HOLD_MARGIN)]} {
  set sram_clock_pins {}
  foreach cell [get_cells -filter "ref_name=~fakeram*" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        lappend sram_clock_pins $pin
      }
    }
  }
  set_clock_uncertainty -hold $::env(CORRELATE_SRAM_HOLD_MARGIN) $sram_clock_pins
  puts "correlate: $::env(CORRELATE_SRAM_HOLD_MARGIN) ps hold uncertainty on [llength $sram_clock_pins] SRAM clock pins"
}

# Write the worst endpoints, setup at the slow corner and hold at the fast one
set out $::env(CORRELATE_OUT)
set count [expr {[info exists ::env(CORRELATE_COUNT)] ? $::env(CORRELATE_COUNT) : 20}]
set table [open $out/endpoints.tsv w]
foreach {side corner} {max slow min fast} {
  set ends [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach end $ends {
    set end_pins([get_full_name [$end pin]]) [$end pin]
    lappend rows [list [expr {[$end slack] * 1e12}] [get_full_name [$end pin]] \
      [get_full_name [get_property $end startpoint]]]
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
  foreach row $rows {
    puts $table [join [list $side $corner [format %.2f [lindex $row 0]] [lindex $row 1] [lindex $row 2]] \t]
  }
  puts "correlate: $side at $corner, worst [format %.2f [lindex $rows 0 0]] ps over [llength $rows] endpoints"
}
close $table

# Report the chosen endpoints in full
# Flat instance names hold a slash, which get_pins takes for hierarchy, so the
# pins are found by their full names instead.
if {[info exists ::env(CORRELATE_PATHS)]} {
  file delete $out/paths.rpt
  set wanted [split $::env(CORRELATE_PATHS)]
  foreach cell [get_cells *] {
    set cell_name [get_full_name $cell]
    foreach name $wanted {
      if {[string first "$cell_name/" $name] == 0} {
        foreach pin [get_pins -of_objects $cell] {
          if {[get_full_name $pin] eq $name} {
            set end_pins($name) $pin
          }
        }
      }
    }
  }
  foreach name $wanted {
    if {![info exists end_pins($name)]} {
      error "correlate: no pin $name"
    }
    foreach {side corner} {min fast max slow} {
      report_checks -path_delay $side -scenes $corner -to $end_pins($name) -format full_clock_expanded \
        -fields {slew cap fanout input_pin} -digits 2 >> $out/paths.rpt
    }
  }
  puts "correlate: [llength $::env(CORRELATE_PATHS)] endpoints reported in $out/paths.rpt"
}
