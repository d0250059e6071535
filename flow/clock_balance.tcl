# Gated clock balance

proc iqa_balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock input of a cell, as an odb pin
proc iqa_balance_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  utl::error FLW 951 "clock balance: [$inst getName] has no clock input"
}

# Late arrival of a register clock pin at its active edge
proc iqa_balance_arrival {sink} {
  lassign $sink pin edge
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival]} {
    utl::error FLW 952 "clock balance: [get_full_name $pin] has no clock arrival ($arrival)"
  }
  return $arrival
}

# Group the clock's register pins by the port or clock gate heading their branch
proc iqa_balance_sinks {clock} {
  set falling {}
  foreach pin [all_registers -fall_clock [get_clocks $clock] -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }

  set heads [dict create]
  set sinks [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set name [$net getName]
    if {![dict exists $heads $name]} {
      dict set heads $name [iqa_branch_head $net]
    }
    set edge [expr {[dict exists $falling [get_full_name $pin]] ? "fall" : "rise"}]
    set kind [expr {[$master isBlock] ? "macro" : "flop"}]
    dict lappend sinks [list $kind [dict get $heads $name]] [list $pin $edge]
  }
  return $sinks
}

# Mean late arrival of each group of sinks
# The clock must be propagated before the estimate, which gives an ideal
# clock's nets no wire at all.
proc iqa_balance_measure {sinks} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {key group} $sinks {
    dict set means $key [iqa_balance_mean [lmap sink $group {iqa_balance_arrival $sink}]]
  }
  return $means
}

# Put one more buffer in front of a cell's clock input, at the cell
proc iqa_balance_add {inst cell} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [iqa_balance_clock_pin $inst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins "[$inst getName]/[[$pin getMTerm] getName]"] \
    -location [list $x $y] -buffer_name gate_delay -net_name gate_delay_clk]
  [$pin getNet] setSigType CLOCK
  return [[sta::sta_to_db_inst $buffer] getName]
}

# Take out the buffer that drives a cell's clock input
proc iqa_balance_remove {inst name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set pin [iqa_balance_clock_pin $inst]
  set output [$pin getNet]
  set input ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  $pin disconnect
  $pin connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Bring a chain of buffers to a length
proc iqa_balance_chain {inst cell length} {
  set chain [dict get $::iqa_balance_chains [$inst getName]]
  while {[llength $chain] < $length} {
    lappend chain [iqa_balance_add $inst $cell]
  }
  while {[llength $chain] > $length} {
    iqa_balance_remove $inst [lindex $chain end]
    set chain [lrange $chain 0 end-1]
  }
  dict set ::iqa_balance_chains [$inst getName] $chain
}

# Delay each clock gate's branch by the time its flops lead the register
# tree's flops on average. The tree builder balances the gates' clock inputs,
# not the flops below them, against the register tree. The delay of one buffer
# is measured on each branch, and the chain is then sized to the lead,
# measured again and corrected once.
proc iqa_balance_gated_clocks {clock cell {macro_limit 30.0}} {
  set block [ord::get_db_block]
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    utl::error FLW 953 "clock balance: no master $cell"
  }
  set_propagated_clock [get_clocks $clock]
  set ::iqa_balance_chains [dict create]

  # Group the sinks
  set sinks [iqa_balance_sinks $clock]
  set tree [list flop "port:$clock"]
  if {![dict exists $sinks $tree]} {
    utl::error FLW 954 "clock balance: $clock has no flop on its register tree"
  }
  set gates {}
  dict for {key group} $sinks {
    lassign $key kind head
    set inst [$block findInst $head]
    if {$kind eq "flop" && $inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
      dict set ::iqa_balance_chains $head {}
    } elseif {$kind eq "flop" && $key ne $tree} {
      puts "clock balance: [llength $group] flops under $head left as they are"
    }
  }
  if {![llength $gates]} {
    utl::error FLW 955 "clock balance: $clock has no gated flop"
  }
  puts [format "clock balance: %s register tree %d flops, %d clock gates" $clock \
    [llength [dict get $sinks $tree]] [llength $gates]]

  # Measure the lead of each gated branch
  set before [iqa_balance_measure $sinks]
  set target [dict get $before $tree]
  set arrivals [lsort -real [lmap sink [dict get $sinks $tree] {iqa_balance_arrival $sink}]]
  puts [format "clock balance: %s register tree mean %.1f ps, %.1f to %.1f ps" $clock $target \
    [lindex $arrivals 0] [lindex $arrivals end]]

  # Measure one buffer on each early branch
  set step [dict create]
  foreach inst $gates {
    set key [list flop [$inst getName]]
    if {$target > [dict get $before $key]} {
      iqa_balance_chain $inst $cell 1
    }
  }
  set probe [iqa_balance_measure $sinks]
  foreach inst $gates {
    set key [list flop [$inst getName]]
    dict set step $key [expr {[dict get $probe $key] - [dict get $before $key]}]
  }

  # Size each chain to the lead, then correct it once
  foreach pass {size correct} {
    set now $probe
    if {$pass eq "size"} {
      set now $before
    }
    set goal [dict get $now $tree]
    foreach inst $gates {
      set key [list flop [$inst getName]]
      set delay [dict get $step $key]
      if {$delay <= 0.0} {
        continue
      }
      set length [llength [dict get $::iqa_balance_chains [$inst getName]]]
      if {$pass eq "size"} {
        set length [expr {round(($goal - [dict get $now $key]) / $delay)}]
      } else {
        incr length [expr {round(($goal - [dict get $now $key]) / $delay)}]
      }
      iqa_balance_chain $inst $cell [expr {max(0, $length)}]
    }
    if {$pass eq "size"} {
      set probe [iqa_balance_measure $sinks]
    }
  }

  # Legalize the new buffers beside their gates
  detailed_placement
  set after [iqa_balance_measure $sinks]
  set goal [dict get $after $tree]

  # Report each gate
  set total 0
  foreach inst $gates {
    set name [$inst getName]
    set key [list flop $name]
    set length [llength [dict get $::iqa_balance_chains $name]]
    incr total $length
    puts [format "clock balance: %-40s %5d flops, before %6.1f ps, added %d x %s (%.1f ps), after %6.1f ps" \
      $name [llength [dict get $sinks $key]] [expr {[dict get $before $key] - $target}] $length $cell \
      [expr {[dict get $after $key] - [dict get $before $key]}] [expr {[dict get $after $key] - $goal}]]
  }
  puts [format "clock balance: %s %d buffers on %d clock gates, register tree mean %.1f ps before, %.1f ps after" \
    $clock $total [llength $gates] $target $goal]

  # Report the macro clock pins against the register tree
  dict for {key group} $sinks {
    lassign $key kind head
    if {$kind ne "macro"} {
      continue
    }
    foreach sink $group {
      set offset [expr {[iqa_balance_arrival $sink] - $goal}]
      set note [expr {abs($offset) > $macro_limit ? [format "over the %.0f ps limit" $macro_limit] : "kept"}]
      puts [format "clock balance: macro %-40s on %s, %6.1f ps from the register tree mean, %s" \
        [get_full_name [lindex $sink 0]] $head $offset $note]
    }
  }
}
