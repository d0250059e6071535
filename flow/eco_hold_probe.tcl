# ECO hold view at SRAM inputs

# Report the SRAM pins in IQA_PROBE_PINS at the fast corner
proc probe_report {label} {
  set names [split $::env(IQA_PROBE_PINS)]
  set found {}
  foreach cell [get_cells -filter "ref_name=~fakeram*" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_full_name $pin] in $names} {
        lappend found $pin
      }
    }
  }
  if {[llength $found] != [llength $names]} {
    error "probe: [llength $found] of [llength $names] SRAM pins found"
  }
  set file $::env(IQA_ECO_OUT)/probe.rpt
  set stream [open $file a]
  puts $stream "==== $label"
  close $stream
  foreach pin $found {
    report_checks -path_delay min -scenes fast -to $pin -format full_clock_expanded \
      -fields {slew cap fanout input_pin} -digits 2 >> $file
  }
  report_parasitic_annotation >> $file
  puts "probe: $label"
}

# Catch the view that the hold repair leaves, with its clock pin uncertainty still set
proc probe_after {command code result op} {
  if {[string match "*-hold*" $command]} {
    probe_report "after hold repair, uncertainty in place"
  }
}
trace add execution repair_timing leave probe_after

source $::env(IQA_ROOT)/flow/eco.tcl
probe_report "end of the ECO stage, uncertainty removed"
