# SRAM clock pins on the register tree
#
# The tree builder gives the SRAMs and the clock gates a macro tree of their
# own and balances it coarsely against the register tree. The SRAMs' clock
# pins are therefore taken off the clock before the tree is built, and each
# is joined afterwards to the leaf net of the nearest ungated flop of the same
# clock, so that it is clocked with the registers around it.

proc iqa_sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "fakeram*" [[$inst getMaster] getName]]} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# Take the SRAM clock pins off their nets and remember the nets by name
proc iqa_detach_sram_clocks {} {
  set ::iqa_sram_clock_nets {}
  foreach iterm [iqa_sram_clock_pins] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      utl::error FLW 901 "SRAM clock pin [[$iterm getInst] getName]/clk is on no net"
    }
    dict set ::iqa_sram_clock_nets [[$iterm getInst] getName] [$net getName]
    $iterm disconnect
  }
  puts "sram clocks: [dict size $::iqa_sram_clock_nets] SRAM clock pins taken off the clock"
}

# The cell that heads a clock net's branch: walk up through buffers and inverters
proc iqa_branch_head {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match "BUF*" $master] && ![string match "INV*" $master] && ![string match "HB*" $master]} {
      return [$inst getName]
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

# Join each SRAM clock pin to the leaf net of the nearest flop whose branch
# comes from the same head as the SRAM's own clock net
proc iqa_attach_sram_clocks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # List the flops' clock pins, their places and branch heads
  set flops {}
  set heads [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach candidate [$inst getITerms] {
      if {[[$candidate getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set leaf [$candidate getNet]
      if {$leaf eq "NULL" || $leaf eq ""} {
        continue
      }
      set leaf_name [$leaf getName]
      if {![dict exists $heads $leaf_name]} {
        dict set heads $leaf_name [iqa_branch_head $leaf]
      }
      set box [$candidate getBBox]
      lappend flops [list [$box xCenter] [$box yCenter] $leaf_name [dict get $heads $leaf_name]]
    }
  }
  puts "sram clocks: [llength $flops] flop clock pins on [dict size $heads] leaf nets"

  # Join each SRAM to the nearest flop of its own branch
  set attached 0
  foreach iterm [iqa_sram_clock_pins] {
    set name [[$iterm getInst] getName]
    set head [iqa_branch_head [$block findNet [dict get $::iqa_sram_clock_nets $name]]]
    set box [$iterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set best ""
    set best_distance 1e12
    foreach flop $flops {
      lassign $flop fx fy leaf_name flop_head
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance && $flop_head eq $head} {
        set best $leaf_name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 902 "no flop on the branch of $head for SRAM $name"
    }
    $iterm connect [$block findNet $best]
    incr attached
    puts [format "sram clocks: %s on %s (%s), %.1f um from its nearest flop" $name $best $head \
      [expr {$best_distance / double($dbu)}]]
  }
  puts "sram clocks: $attached SRAM clock pins joined to the register tree"
}

# Give each SRAM a clock buffer of its own, fed from the net above its leaf
# buffer and placed beside that buffer, so that the SRAM's clock arrives about
# when the leaf's registers' does. On the leaf net itself the pin's load slows
# the leaf's edges past the clock slew limit (run 08).
proc iqa_buffer_sram_clocks {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 903 "no master $master_name for the SRAM clock buffers"
  }
  set count 0
  foreach iterm [iqa_sram_clock_pins] {
    set name [[$iterm getInst] getName]
    set leaf [$iterm getNet]
    set driver NULL
    foreach candidate [$leaf getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 904 "the clock net [$leaf getName] of SRAM $name has no driving cell"
    }
    set feed [[$driver findITerm A] getNet]
    if {$feed eq "NULL" || $feed eq ""} {
      utl::error FLW 905 "the leaf buffer [$driver getName] of SRAM $name has no input net"
    }
    set buffer [odb::dbInst_create $block $master "sram_clkbuf_$count"]
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block "sram_clk_$count"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    puts "sram clocks: $name clocked from [$feed getName] through [$buffer getName] beside [$driver getName]"
    incr count
  }
  puts "sram clocks: $count SRAM clock buffers"
}
