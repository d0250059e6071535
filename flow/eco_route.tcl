# Detailed routing of the ECO (flow variant "eco")
#
# Reads 6_2_eco_unrouted.odb, which flow/eco.tcl wrote with the changed nets'
# wires taken off. The router can stop on a pin without access point
# (DRT-1231); flow/eco_pin_tiles.tcl gives the one cause found. Each such
# cell is added to 6_2_eco_stuck.txt and the script stops; the Makefile then
# runs it again from the same database, and every net of every cell within
# IQA_ECO_STUCK_UM of a listed cell loses its wires before routing. Nets
# without wires keep their guides. The prefix-decision ECO also clears,
# before its first try, the nets that flow/eco_pin_tiles.tcl finds.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_2_eco_unrouted.odb 6_1_fill.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stuck_file $::env(RESULTS_DIR)/6_2_eco_stuck.txt
set retry_file $::env(RESULTS_DIR)/6_2_eco_retry
file delete -force $retry_file

# The router prints names with escaped brackets, as the database keeps them
proc eco_find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map [list "\\" ""] $name]]
  }
  return $inst
}

proc eco_cells_near {inst reach} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set found {}
  foreach other [[ord::get_db_block] getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
      continue
    }
    lappend found $other
  }
  return $found
}

# Clear the wires around every cell that stopped an earlier run
set stuck {}
if {[file exists $stuck_file]} {
  set handle [open $stuck_file]
  set stuck [lsearch -all -inline -not [split [read $handle] \n] {}]
  close $handle
}
set reach [expr {int($::env(IQA_ECO_STUCK_UM) * $dbu)}]
set nets [dict create]
foreach name $stuck {
  set inst [eco_find $name]
  if {$inst eq "NULL"} {
    error "eco_route: $name, listed in $stuck_file, is not in the database"
  }
  foreach near [eco_cells_near $inst $reach] {
    foreach iterm [$near getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}
set cleared 0
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco_route: [llength $stuck] cells listed without access, $cleared nets around them cleared"

# With IQA_ECO_PIN_TILES (gcells, the router's first-pass tile) above 0, the
# nets whose kept wires would take a pin into a tile without its access
# point lose their wires first (flow/eco_pin_tiles.tcl)
if {[info exists ::env(IQA_ECO_PIN_TILES)] && $::env(IQA_ECO_PIN_TILES) > 0} {
  source $::env(IQA_ROOT)/flow/eco_pin_tiles.tcl
  set tile_nets [eco_pin_tile_nets $::env(IQA_ECO_PIN_TILES)]
  set cleared 0
  foreach net $tile_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco_route: $cleared nets end on a pin at a router tile's edge away from its access point; their wires were cleared"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_3_eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1]
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set text [utl::teeStringEnd]
if {$failed} {
  set new {}
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set name [file dirname $pin]
    if {[eco_find $name] eq "NULL"} {
      error "eco_route: the router names $pin, whose cell is not in the database"
    }
    if {$name ni $stuck && $name ni $new} {
      lappend new $name
    }
  }
  if {![llength $new]} {
    error "eco_route: detailed_route stopped ($message) and named no new pin without access point"
  }
  set handle [open $stuck_file a]
  puts $handle [join $new \n]
  close $handle
  set handle [open $retry_file w]
  close $handle
  error "eco_route: [llength $new] more cells without access point ([join $new {, }]); run again"
}

check_antennas -report_file $::env(REPORTS_DIR)/6_3_eco_antennas.log

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
