# ECO on the routed database: slew, setup and hold on data paths, in mission
# and shift timing, then routing of what changed.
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
# Clock slew. The tree, the SRAMs' clock buffers included, is built and
# repaired before routing, and this stage changes no clock net. A clock pin
# over IQA_ECO_CLOCK_SLEW at the slow corner is only reported here.
# ---------------------------------------------------------------------------
set slow_clock_pins 0
foreach pin [get_pins */CLK] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $::env(IQA_ECO_CLOCK_SLEW)} {
    puts "eco: clock pin [get_full_name $pin] at $slew ps, left as routed"
    incr slow_clock_pins
  }
}
puts "eco: $slow_clock_pins clock pins over $::env(IQA_ECO_CLOCK_SLEW) ps at the slow corner"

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
  if {[$net getSigType] eq "CLOCK"} {
    puts "eco: slew net $net_name is a clock net, left as routed"
    continue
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
# The SRAMs are clocked from the register tree through buffers of their own,
# on other branches than some of the registers that write them, so a hold
# path into an SRAM runs through clock buffers that the two ends do not
# share. In run 15 sign-off read such a path 11.2 ps worse than this stage
# (-7.2 against +4.0 ps at the fast corner, u_dline_1.u_bank_0 wd_in). A
# larger uncertainty on the SRAM clock pins stands for that during this
# repair only; the written SDC does not carry it. The pin's uncertainty
# replaces the clock's 8 ps rather than adding to it.
set sram_cells [get_cells -filter "ref_name=~fakeram*" *]
set sram_clock_pins {}
foreach cell $sram_cells {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      lappend sram_clock_pins $pin
    }
  }
}
if {![llength $sram_cells] || [llength $sram_clock_pins] != [llength $sram_cells]} {
  error "eco: [llength $sram_clock_pins] clock pins on [llength $sram_cells] SRAMs"
}
set_clock_uncertainty -hold $::env(IQA_ECO_SRAM_HOLD_UNCERTAINTY) $sram_clock_pins
eco_report "with $::env(IQA_ECO_SRAM_HOLD_UNCERTAINTY) ps of hold uncertainty at the SRAM clock pins"
repair_timing -hold -hold_margin $::env(IQA_ECO_HOLD_MARGIN) -verbose
unset_clock_uncertainty -hold $sram_clock_pins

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
# A neighbour's clock net keeps its wires. Routed again, a leaf net changes
# the clock arrival of every register on it after the hold repair has timed
# them: in run 15, 2,455 nets were routed again, the neighbours' leaf nets
# among them, and sign-off read hold at one SRAM's inputs 11 ps worse than
# this stage had left it. A clock net on a new or resized cell is routed again.
proc eco_is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set touched [dict create]
set kept_clock_nets [dict create]
foreach inst [dict values $touched_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach inst [dict values $neighbours] {
  if {[dict exists $touched_cells [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    if {[eco_is_clock_net $net]} {
      dict set kept_clock_nets [$net getName] 1
      continue
    }
    dict set touched [$net getName] $net
  }
}
foreach name [dict keys $kept_clock_nets] {
  if {[dict exists $touched $name]} {
    dict unset kept_clock_nets $name
  }
}
puts "eco: [dict size $kept_clock_nets] clock nets of neighbouring cells keep their wires"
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
