# Hold and slew ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Time with the extracted parasitics of the first final report
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# Remember every cell's place and master, to find what the repair touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Repair slew and capacitance, then hold with a margin that also covers the
# scan hops, which sign-off times in shift mode only
repair_design -verbose
repair_timing -hold -hold_margin $::env(IQA_ECO_HOLD_MARGIN) -verbose

# Delay each scan input, which the flow's SDC leaves without a hold check.
# The buffers are made with odb, since insert_buffer crashed here.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set scan_delays 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_in\[(\d+)\]$} $name -> index]} {
    continue
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set anchor [[lindex $loads 0] getInst]
  lassign [$anchor getLocation] x y
  set driver_net $net
  for {set stage 0} {$stage < $::env(IQA_ECO_SCAN_BUFFERS)} {incr stage} {
    set buffer [odb::dbInst_create $block $delay_master "eco_scan_in_${index}_$stage"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block "eco_scan_in_${index}_net_$stage"]
    [$buffer findITerm Y] connect $driver_net
    incr scan_delays
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driver_net
  }
}
global_connect
puts "eco: $scan_delays buffers on the scan inputs"

detailed_placement
check_placement -verbose

# Take the wires off every net of a new, moved or resized cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_2_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
