# ECO on the routed database: a clock buffer for each SRAM, slew, and hold in
# mission and shift timing, then routing of what changed.
#
# Reads base/6_1_fill.odb with the parasitics that the final report extracted
# (the same extraction that sign-off reads for every corner) and writes
# $IQA_ECO_OUT/6_2_eco_unrouted.odb, with the changed nets' wires taken off
# and their new guides; flow/eco_route.tcl routes it. Every cell that was
# placed before stays where it is: only new and resized cells are legalized.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::eco_block [ord::get_db_block]
set ::eco_db [ord::get_db]
set block $::eco_block

# The flow's SDC holds no hold relation from the scan inputs, since nothing
# drives them in mission mode. Shift mode has one (min input delay 0), so take
# the exception off here and let the hold repair see those paths.
foreach port [get_ports {scan_in[*]}] {
  unset_path_exceptions -hold -from $port
}

proc eco_report {when} {
  puts "eco: $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

eco_report "before the ECO"

# Remember every cell's place, master and status, to find what the ECO touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# SRAM clock pins. The tree left each SRAM's clock pin on the leaf net of its
# nearest ungated flop, and the pin's load slows that net's edges past the
# clock slew limit. Give each SRAM a clock buffer of its own, driven from the
# net that feeds the leaf buffer and placed beside it, so that the SRAM's
# clock arrives about when the leaf's flops' does.
# ---------------------------------------------------------------------------
set clock_master [$::eco_db findMaster $::env(IQA_ECO_SRAM_CLOCK_BUFFER)]
if {$clock_master eq "NULL"} {
  error "eco: no master $::env(IQA_ECO_SRAM_CLOCK_BUFFER)"
}
set sram_buffers 0
set tapped_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clk [$inst findITerm clk]
  if {$clk eq "NULL"} {
    error "eco: macro [$inst getName] has no clk pin"
  }
  set leaf [$clk getNet]
  set driver NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "eco: the clock net [$leaf getName] of [$inst getName] has no driving cell"
  }
  set feed [[$driver findITerm A] getNet]
  if {$feed eq "NULL"} {
    error "eco: the leaf buffer [$driver getName] has no input net"
  }
  dict set tapped_nets [$feed getName] 1
  set buffer [odb::dbInst_create $block $clock_master "eco_sram_clkbuf_$sram_buffers"]
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "eco_sram_clk_$sram_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clk disconnect
  $clk connect $net
  puts "eco: [$inst getName] clocked from [$feed getName] through [$buffer getName] (was [$leaf getName])"
  incr sram_buffers
}
global_connect
puts "eco: $sram_buffers SRAM clock buffers"
# The same pins in the timer (odb names carry escapes that patterns don't)
set sram_clock_pins {}
foreach cell [get_cells -filter "ref_name=~fakeram*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      lappend sram_clock_pins $pin
    }
  }
}
if {[llength $sram_clock_pins] != $sram_buffers} {
  error "eco: [llength $sram_clock_pins] SRAM clock pins in the timer, $sram_buffers buffered"
}

eco_report "after the SRAM clock buffers"

# ---------------------------------------------------------------------------
# Clock slew. A leaf net whose sinks lie far apart can reach its farthest
# flops with slow edges. Where a clock pin's slew at the slow corner passes
# IQA_ECO_CLOCK_SLEW, the leaf's loads are split in two by position
# (two-means, started from the driver and the slowest pin), and the far group
# gets a copy of the leaf buffer, fed from the same net and placed at the
# group's centre, so that no stage is added.
# ---------------------------------------------------------------------------
set clock_slew_nets [dict create]
foreach pin [get_pins */CLK] {
  # Register pins only: a clock gate's pin sits on the tree's upper levels
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set slew [get_property $pin slew_max_rise]
  if {$slew > $::env(IQA_ECO_CLOCK_SLEW)} {
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $clock_slew_nets $net_name] || [lindex [dict get $clock_slew_nets $net_name] 0] < $slew} {
      dict set clock_slew_nets $net_name [list $slew [get_full_name $pin]]
    }
  }
}
puts "eco: [dict size $clock_slew_nets] clock nets with a pin over $::env(IQA_ECO_CLOCK_SLEW) ps at the slow corner"
set clock_clones 0
set clone_sink_pins {}
dict for {net_name worst} $clock_slew_nets {
  lassign $worst slew pin_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: clock net $net_name not in the database"
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "eco: clock net $net_name has no driving cell"
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    puts "eco: clock net $net_name is driven by [[$inst getMaster] getName], not split"
    continue
  }
  set feed [[$inst findITerm A] getNet]
  dict set tapped_nets [$feed getName] 1
  lassign [$inst getLocation] ax ay
  set worst_inst NULL
  foreach iterm $loads {
    if {[string map {\\ ""} [[$iterm getInst] getName]] eq [file dirname $pin_name]} {
      set worst_inst [$iterm getInst]
    }
  }
  if {$worst_inst eq "NULL"} {
    error "eco: no load of $net_name is the cell of $pin_name"
  }
  lassign [$worst_inst getLocation] bx by
  set far {}
  for {set round 0} {$round < 10} {incr round} {
    set near {}
    set far {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set da [expr {abs($x - $ax) + abs($y - $ay)}]
      set db [expr {abs($x - $bx) + abs($y - $by)}]
      if {$db < $da} {
        lappend far [list $x $y $iterm]
      } else {
        lappend near [list $x $y $iterm]
      }
    }
    if {![llength $far] || ![llength $near]} {
      break
    }
    set sx 0
    set sy 0
    foreach member $far {
      incr sx [lindex $member 0]
      incr sy [lindex $member 1]
    }
    set bx [expr {$sx / [llength $far]}]
    set by [expr {$sy / [llength $far]}]
  }
  if {![llength $far] || ![llength $near]} {
    puts "eco: clock net $net_name ($slew ps at $pin_name) has no far group, not split"
    continue
  }
  set clone [odb::dbInst_create $block [$inst getMaster] "eco_clock_clone_$clock_clones"]
  $clone setLocation $bx $by
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect $feed
  set clone_net [odb::dbNet_create $block "eco_clock_net_$clock_clones"]
  $clone_net setSigType CLOCK
  [$clone findITerm Y] connect $clone_net
  foreach member $far {
    set iterm [lindex $member 2]
    $iterm disconnect
    $iterm connect $clone_net
  }
  puts "eco: $net_name ($slew ps at $pin_name): [llength $far] of [llength $loads] loads to [$clone getName]"
  foreach pin [get_pins -of_objects [get_nets [$clone_net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      lappend clone_sink_pins $pin
    }
  }
  incr clock_clones
}
global_connect
puts "eco: $clock_clones clock buffer copies"

# ---------------------------------------------------------------------------
# Slew. repair_design estimates wires from placement here, which misses the
# routed nets' slews, so each net that drives a pin over the limit in the
# extracted timing is mended directly. A buffer that drives it is cloned:
# the loads are split by position among the buffer and its copies, all fed
# from the buffer's input, so no stage is added to the paths. Any other
# driver is upsized.
# ---------------------------------------------------------------------------
with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
set slew_nets [dict create]
foreach line [split $slew_report \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      error "eco: slew report names $pin_name, which is not a pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set slew_nets [get_full_name $net] 1
    }
  }
}
puts "eco: [dict size $slew_nets] nets drive pins over the slew limit"

proc eco_larger {master} {
  if {![regexp {^(.*)x(\d+)(f?)(_ASAP7_75t_[LRS]+)$} $master -> stem drive f flavor]} {
    return NULL
  }
  foreach step {2 3 4 5 6 8 10 12 16} {
    if {$step <= $drive} {
      continue
    }
    foreach suffix [list "" f] {
      set candidate [$::eco_db findMaster "${stem}x${step}${suffix}${flavor}"]
      if {$candidate ne "NULL"} {
        return $candidate
      }
    }
  }
  return NULL
}

set clones 0
set upsized 0
foreach net_name [dict keys $slew_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: slew net $net_name not in the database"
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL"} {
    puts "eco: slew net $net_name has no driving cell, left to repair_design"
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set per_driver $::env(IQA_ECO_LOADS_PER_DRIVER)
  if {[string match BUF* [$master getName]] && [llength $loads] > $per_driver} {
    set feed [[$inst findITerm A] getNet]
    set groups [expr {([llength $loads] + $per_driver - 1) / $per_driver}]
    # Sort the loads by x, then split them into groups of nearly equal size
    set keyed {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend keyed [list $x $y $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set size [expr {([llength $keyed] + $groups - 1) / $groups}]
    for {set g 1} {$g < $groups} {incr g} {
      set members [lrange $keyed [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      if {![llength $members]} {
        continue
      }
      set sx 0
      set sy 0
      foreach member $members {
        incr sx [lindex $member 0]
        incr sy [lindex $member 1]
      }
      set clone [odb::dbInst_create $block $master "eco_slew_clone_$clones"]
      $clone setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
      $clone setPlacementStatus PLACED
      [$clone findITerm A] connect $feed
      set clone_net [odb::dbNet_create $block "eco_slew_net_$clones"]
      [$clone findITerm Y] connect $clone_net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $clone_net
      }
      incr clones
    }
    puts "eco: $net_name: [llength $loads] loads of [$inst getName] ([$master getName]) split over $groups drivers"
    continue
  }
  set bigger [eco_larger [$master getName]]
  if {$bigger ne "NULL"} {
    puts "eco: $net_name: [$inst getName] [$master getName] -> [$bigger getName]"
    replace_cell [get_cells [$inst getName]] [$bigger getName]
    incr upsized
    continue
  }
  puts "eco: $net_name: driver [$inst getName] ([$master getName]) has no larger size, left to repair_design"
}
global_connect
puts "eco: $clones buffer copies, $upsized drivers upsized"

eco_report "after the slew changes (new nets unextracted)"

# Whatever the upsizing left is buffered by the resizer
repair_design -verbose

# ---------------------------------------------------------------------------
# Setup. Routed wires can cost a path more than global routing's estimate
# (run 12: -0.1 ps at global route, -17.1 ps extracted, on a select signal buffered to 174
# loads). Only threshold-voltage swaps and upsizing are used, because a new
# buffer's wires would stay unextracted until the next report.
# ---------------------------------------------------------------------------
eco_report "before setup repair"
repair_timing -setup -sequence "vt_swap,sizeup" -setup_margin $::env(IQA_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
eco_report "after setup repair"

# ---------------------------------------------------------------------------
# Hold, in mission timing (scan enable free, so scan hops are in) and from the
# scan inputs. Setup keeps its margin.
# ---------------------------------------------------------------------------
# The SRAMs' new clock wires carry no parasitics yet, so their clocks would be
# timed early and hold at the SRAM inputs read too well: an uncertainty on
# their clock pins stands for the wires' delay during this repair only (the
# written SDC does not carry it).
# The same holds for the registers that moved to a copy of their leaf
# buffer, and, by less, for every register below a net that feeds a new
# buffer, whose leaf buffer now sees an extra load and wire.
set tapped_sink_pins {}
foreach net_name [dict keys $tapped_nets] {
  foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    if {![regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
      set tapped([get_full_name $load]) $load
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
      set leaf [get_nets -quiet -of_objects $output]
      if {$leaf eq ""} {
        continue
      }
      foreach pin [get_pins -of_objects $leaf -filter "direction==input"] {
        set tapped([get_full_name $pin]) $pin
      }
    }
  }
}
foreach pin [concat $sram_clock_pins $clone_sink_pins] {
  unset -nocomplain tapped([get_full_name $pin])
}
foreach name [array names tapped] {
  lappend tapped_sink_pins $tapped($name)
}
set_clock_uncertainty -hold $::env(IQA_ECO_TAP_HOLD_MARGIN) $tapped_sink_pins
set_clock_uncertainty -hold $::env(IQA_ECO_SRAM_HOLD_MARGIN) $sram_clock_pins
if {[llength $clone_sink_pins]} {
  set_clock_uncertainty -hold $::env(IQA_ECO_CLONE_HOLD_MARGIN) $clone_sink_pins
}
puts "eco: hold uncertainty on [llength $sram_clock_pins] SRAM clock pins, [llength $clone_sink_pins] pins on leaf copies\
      and [llength $tapped_sink_pins] pins below tapped nets"
eco_report "with hold uncertainty at the changed clock pins"
repair_timing -hold -hold_margin $::env(IQA_ECO_HOLD_MARGIN) -verbose
unset_clock_uncertainty -hold [concat $sram_clock_pins $clone_sink_pins $tapped_sink_pins]

eco_report "after repair"

# ---------------------------------------------------------------------------
# Legalize the new and resized cells only
# ---------------------------------------------------------------------------
set changed [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  dict set changed $name $inst
}
puts "eco: [dict size $changed] new or resized cells, [llength $locked] cells held in place"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Take the wires off every net of a new, resized or moved cell, and off the
# nets of every cell that stands within IQA_ECO_NEIGHBOUR_UM of one: the
# router recomputes pin access beside a new cell, and a routed net on a pin
# that has lost its access point stops it (DRT-1231).
# ---------------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int($::env(IQA_ECO_NEIGHBOUR_UM) * $dbu)}]
set bin [expr {10 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
  dict lappend bins $key $inst
}
set touched_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  dict set touched_cells $name $inst
}
set neighbours [dict create]
foreach inst [dict values $touched_cells] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins "$bx,$by"]} {
        continue
      }
      foreach other [dict get $bins "$bx,$by"] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
          continue
        }
        dict set neighbours [$other getName] $other
      }
    }
  }
}
set touched [dict create]
foreach inst [concat [dict values $touched_cells] [dict values $neighbours]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
proc eco_unroute {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
set cleared [eco_unroute [dict values $touched]]
puts "eco: [dict size $touched_cells] changed cells, [dict size $neighbours] cells beside them,\
      [dict size $touched] nets to route again ($cleared had wires)"

global_route -end_incremental
file mkdir $::env(IQA_ECO_OUT)
orfs_write_db $::env(IQA_ECO_OUT)/6_2_eco_unrouted.odb
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(IQA_ECO_OUT)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(IQA_ECO_OUT)/6_final.sdc
