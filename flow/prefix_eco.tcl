# Functional edit of the prefix-decision ECO (flow variant "prefix_eco1")
#
# Reads release 1.0's final database as 6_0_start.odb and applies the edit
# that flow/prefix_eco_patch.py wrote: the old cones' cells go, the new
# cones' cells come with a starting place, and new registers are scan flops
# on the clock net of a register beside them, stitched ahead of the nearest
# scan flop. With every start cell held, the global placer spreads the new
# cells, the new cones are sized and buffered on placement estimates, and
# the new and resized cells are legalized. Only the nets whose pins changed,
# and those of the cells within IQA_PE_NEIGHBOUR_UM of a new or resized
# cell, lose their wires. flow/eco_route.tcl routes and fills the
# result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_1_fill.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Remember every cell's place, master and nets
set before [dict create]
set wiring [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  dict set wiring [$inst getName] $nets
}

if {!$::env(IQA_PE_FULL_ROUTE)} {
  global_route -start_incremental
}

set ::pe_touched [dict create]
set ::pe_new {}
set ::pe_removed 0
set ::pe_clocked {}

proc pe_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "prefix_eco: no cell $name"
  }
  return $inst
}

proc pe_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "prefix_eco: no net $name"
  }
  return $net
}

proc pe_touch {net} {
  if {$net ne "NULL"} {
    dict set ::pe_touched [$net getName] $net
  }
}

proc prefix_eco_remove {name} {
  set inst [pe_inst $name]
  foreach iterm [$inst getITerms] {
    pe_touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr ::pe_removed
}

proc prefix_eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "prefix_eco: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc prefix_eco_cell {name master x y} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "prefix_eco: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} {
    error "prefix_eco: cell $name could not be created"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::pe_new $inst
}

proc prefix_eco_connect {name pin net_name} {
  set iterm [[pe_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "prefix_eco: $name has no pin $pin"
  }
  pe_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set net [pe_net $net_name]
  $iterm connect $net
  pe_touch $net
}

# Clock each new register from the leaf net of the nearest register on its clock
proc prefix_eco_clock {name siblings} {
  set inst [pe_inst $name]
  lassign [$inst getLocation] x y
  set best ""
  foreach sibling $siblings {
    set other [pe_inst $sibling]
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  set net [[[lindex $best 1] findITerm CLK] getNet]
  [$inst findITerm CLK] connect $net
  pe_touch $net
  lappend ::pe_clocked [list $inst $siblings]
}

# Once the new registers have their places, clock each from the nearest
# register of its clock whose leaf net has room: no leaf takes more loads
# than the most loaded leaf among those of the register's clock had in the
# routed database. Without the bound, the nearest leaf at the edit's
# starting places took up to 32 new registers (clknet_leaf_250_clk_core_regs,
# 16 loads before, 48 after), and 81 clock pins went over the slow corner's
# 45 ps in run 23.
proc pe_balance_clocks {} {
  set base [dict create]
  foreach entry $::pe_clocked {
    set iterm [[lindex $entry 0] findITerm CLK]
    set net [$iterm getNet]
    $iterm disconnect
    if {![dict exists $base [$net getName]]} {
      dict set base [$net getName] 0
    }
  }
  set places [dict create]
  foreach entry $::pe_clocked {
    foreach sibling [lindex $entry 1] {
      if {[dict exists $places $sibling]} {
        continue
      }
      set other [pe_inst $sibling]
      set net [[$other findITerm CLK] getNet]
      if {$net eq "NULL"} {
        # another new register, whose clock is being chosen
        dict set places $sibling {}
        continue
      }
      dict set places $sibling [list {*}[$other getLocation] [$net getName]]
      dict set base [$net getName] [expr {[llength [$net getITerms]] - 1}]
    }
  }
  set loads $base
  set moved 0
  foreach entry $::pe_clocked {
    lassign $entry inst siblings
    lassign [$inst getLocation] x y
    set cap 0
    set ranked {}
    foreach sibling $siblings {
      if {![llength [dict get $places $sibling]]} {
        continue
      }
      lassign [dict get $places $sibling] ox oy net_name
      set cap [expr {max($cap, [dict get $base $net_name])}]
      lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $net_name]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set chosen ""
    foreach candidate $ranked {
      set net_name [lindex $candidate 1]
      if {[dict get $loads $net_name] < $cap} {
        set chosen $net_name
        break
      }
    }
    if {$chosen eq ""} {
      error "prefix_eco: no leaf of the clock of [$inst getName] has room under $cap loads"
    }
    if {$chosen ne [lindex $ranked 0 1]} {
      incr moved
    }
    dict incr loads $chosen
    set net [pe_net $chosen]
    [$inst findITerm CLK] connect $net
    pe_touch $net
  }
  puts "prefix_eco: [clock format [clock seconds] -format %T] [llength $::pe_clocked] new registers clocked, $moved of them not from the nearest register's leaf"
}

# Put a new scan flop ahead of a chained one
proc prefix_eco_stitch {name next} {
  set inst [pe_inst $name]
  set after [pe_inst $next]
  set scan_in [[$after findITerm SI] getNet]
  set enable [[$after findITerm SE] getNet]
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $scan_in
  [$inst findITerm SE] connect $enable
  pe_touch $scan_in
  pe_touch $enable
  pe_touch [[$inst findITerm QN] getNet]
}

# Apply the edit
source $::env(IQA_PE_EDIT)
puts "prefix_eco: [clock format [clock seconds] -format %T] $::pe_removed cells removed, [llength $::pe_new] cells added"
global_connect

# Check that every new cell is wholly connected
foreach inst $::pe_new {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "prefix_eco: input [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# Move new cells off the SRAMs, whose width is beyond the legalizer's reach
set halo [expr {int(2.0 * $dbu)}]
set ::pe_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::pe_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc pe_off_macros {cells} {
  set moved 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    foreach box $::pe_macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set moves [list [list [expr {$x - $x0 + $width}] [expr {$x0 - $width}] $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0 + $height}] $x [expr {$y0 - $height}]] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
      $inst setLocation $x $y
      incr moved
      break
    }
  }
  puts "prefix_eco: [clock format [clock seconds] -format %T] $moved cells moved off the SRAMs"
}
pe_off_macros $::pe_new

# Take the fill out, so that the placers see every free site; the router's
# script fills again after routing
remove_fillers

# Spread the new cells. Their starting places are the means of the cells
# that they meet, so the new cones start piled on a few points, and
# legalizing them there packs them into solid clusters whose pins the
# detailed router cannot reach. The global placer moves only the new cells,
# with every start cell held, to the flow's placement density and with a
# site of padding on each side.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "prefix_eco: [clock format [clock seconds] -format %T] spreading [llength $::pe_new] new cells, [llength $held] cells held"
global_placement -skip_initial_place -skip_io -density $::env(IQA_PE_DENSITY) \
  -pad_left $::env(IQA_PE_PAD_SITES) -pad_right $::env(IQA_PE_PAD_SITES)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
pe_off_macros $::pe_new
pe_balance_clocks

# Read the constraints again, since the written SDC names release 1.0's
# synchronizer stages and crossing registers only, and write them for the
# stages that follow. The tree is built, so port budgets take its arrivals.
set ::clock_tree_built 1
read_sdc $::env(IQA_SDC)
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc $::env(RESULTS_DIR)/6_final.sdc

# Size and buffer the new cones on placement estimates. Only endpoints that
# miss setup are worked on, and those are the new cones' at this point.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "prefix_eco: [clock format [clock seconds] -format %T] before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
repair_design -verbose
repair_timing -setup -setup_margin $::env(IQA_PE_SETUP_MARGIN) -repair_tns 100 -verbose
puts "prefix_eco: [clock format [clock seconds] -format %T] after repair"
report_worst_slack -max -digits 1
report_tns -digits 1

# Every new, resized or moved cell is legalized, the rest is held
set ::pe_new {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    lappend ::pe_new $inst
  }
}
puts "prefix_eco: [llength $::pe_new] new, resized or moved cells"
pe_off_macros $::pe_new

# Legalize the new cells only
set new_names [dict create]
foreach inst $::pe_new {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "prefix_eco: [clock format [clock seconds] -format %T] [llength $::pe_new] new cells legalized, [llength $locked] cells held"

# Take the nets of every start cell whose pins moved to other nets (changed
# registers, scan flops stitched behind a new flop, and the repair's swapped
# pins and removed buffers), and the nets that they left. Such a cell's
# neighbours lose their wires too, as a new cell's do: a kept wire over one
# of its pins leaves that pin without access point, which stopped the
# router on a stitched scan input in run 23.
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $wiring $name]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  if {$nets ne [dict get $wiring $name]} {
    foreach {pin net_name} [concat $nets [dict get $wiring $name]] {
      dict set ::pe_touched $net_name 1
    }
    lappend rewired $inst
  }
}
puts "prefix_eco: [llength $rewired] start cells with pins on other nets"

# Take the wires off the changed nets and the nets of the cells beside the
# new and rewired ones
set reach [expr {int($::env(IQA_PE_NEIGHBOUR_UM) * $dbu)}]
set bin [expr {10 * $dbu}]
set cell_bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend cell_bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
set kept_clock 0
foreach inst [concat $::pe_new $rewired] {
  foreach iterm [$inst getITerms] {
    pe_touch [$iterm getNet]
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $cell_bins "$bx,$by"]} {
        continue
      }
      foreach other [dict get $cell_bins "$bx,$by"] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} {
            continue
          }
          # Keep a neighbour's clock net, whose arrivals the timing was closed on
          if {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr kept_clock
            continue
          }
          pe_touch $net
        }
      }
    }
  }
}

# Look the nets up by name, since the repair may have removed some
set cleared 0
foreach name [dict keys $::pe_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset ::pe_touched $name
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "prefix_eco: [dict size $::pe_touched] nets to route again ($cleared had wires), $kept_clock clock pins of neighbours kept"

# Route the changed nets globally. With thousands of changed nets the
# incremental router can spend longer than routing the whole block again.
# The global router skips a net that has wires and does not count the tracks
# that they take, so the kept wires are detached while it runs: every net
# then gets guides on the block's whole demand, and the kept wires go back
# on their nets for the detailed router.
puts "prefix_eco: [clock format [clock seconds] -format %T] global routing"
if {$::env(IQA_PE_FULL_ROUTE)} {
  set detached {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      lappend detached $wire $net
    }
  }
  puts "prefix_eco: [expr {[llength $detached] / 2}] kept wires detached for global routing"
  source $::env(IQA_ROOT)/flow/global_route_pre.tcl
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/6_2_prefix_eco_congestion.rpt -verbose
  foreach {wire net} $detached {
    $wire attach $net
  }
} else {
  global_route -end_incremental
}
puts "prefix_eco: [clock format [clock seconds] -format %T] global routing done"

# Drop nets left with no pin, once the router has let go of them
set dropped 0
foreach name [dict keys $::pe_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "prefix_eco: $dropped nets without pins removed"
orfs_write_db $::env(RESULTS_DIR)/6_2_eco_unrouted.odb
