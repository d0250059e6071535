# Scan chain reorder on clock leaves

proc iqa_reorder_plain {name} {
  return [string map {\\ {}} $name]
}

proc iqa_reorder_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops whose SI sits on this net
proc iqa_reorder_scan_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend loads $inst
    }
  }
  return $loads
}

proc iqa_reorder_buffer_pin {block name pin} {
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    utl::error FLW 940 "scan reorder: $name is missing"
  }
  return [$buffer findITerm $pin]
}

# Clock arrival at a flop's active edge, early corner
proc iqa_reorder_arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} {
    utl::error FLW 941 "scan reorder: no timing pin for [$inst getName]/CLK"
  }
  set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_min_$edge]
  if {![string is double -strict $arrival]} {
    utl::error FLW 942 "scan reorder: [$inst getName]/CLK has no clock arrival ($arrival)"
  }
  return $arrival
}

proc iqa_reorder_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Cost of a hop between two leaf groups: centroid distance, plus a charge when
# the capturing leaf's clock arrives later than the launching leaf's
proc iqa_reorder_step {groups from to late_cost} {
  set a [dict get $groups $from]
  set b [dict get $groups $to]
  set late [expr {max(0.0, [dict get $b arrival] - [dict get $a arrival])}]
  return [expr {[iqa_reorder_distance [dict get $a centre] [dict get $b centre]] + $late_cost * $late}]
}

# Order groups from first to last, nearest first, then improve by reversing runs
proc iqa_reorder_groups {groups first last late_cost} {
  set order [list $first]
  set left {}
  foreach key [dict keys $groups] {
    if {$key ne $first && $key ne $last} {
      lappend left $key
    }
  }
  set current $first
  while {[llength $left]} {
    set best 0
    set best_cost 1e30
    for {set index 0} {$index < [llength $left]} {incr index} {
      set cost [iqa_reorder_step $groups $current [lindex $left $index] $late_cost]
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
    }
    set current [lindex $left $best]
    lappend order $current
    set left [lreplace $left $best $best]
  }
  if {$last ne $first} {
    lappend order $last
  }

  # Reverse inner runs while that pays, with both hop directions summed ahead
  set count [llength $order]
  for {set pass 0} {$pass < 10} {incr pass} {
    set improved 0
    set stale 1
    for {set start 1} {$start < $count - 2} {incr start} {
      for {set end [expr {$start + 1}]} {$end < $count - 1} {incr end} {
        if {$stale} {
          set stale 0
          set forward [list 0.0]
          set backward [list 0.0]
          for {set index 1} {$index < $count} {incr index} {
            set from [lindex $order [expr {$index - 1}]]
            set to [lindex $order $index]
            lappend forward [expr {[lindex $forward end] + [iqa_reorder_step $groups $from $to $late_cost]}]
            lappend backward [expr {[lindex $backward end] + [iqa_reorder_step $groups $to $from $late_cost]}]
          }
        }
        set before [lindex $order [expr {$start - 1}]]
        set after [lindex $order [expr {$end + 1}]]
        set old [expr {[lindex $forward [expr {$end + 1}]] - [lindex $forward [expr {$start - 1}]]}]
        set new [expr {[iqa_reorder_step $groups $before [lindex $order $end] $late_cost] \
          + [lindex $backward $end] - [lindex $backward $start] \
          + [iqa_reorder_step $groups [lindex $order $start] $after $late_cost]}]
        if {$new < $old - 1e-3} {
          set order [concat [lrange $order 0 [expr {$start - 1}]] \
            [lreverse [lrange $order $start $end]] [lrange $order [expr {$end + 1}] end]]
          set improved 1
          set stale 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

# Nearest-neighbour path through one group, from the flop nearest the entry point
proc iqa_reorder_path {flops entry places} {
  set path {}
  set left $flops
  set point $entry
  while {[llength $left]} {
    set best 0
    set best_distance 1e30
    for {set index 0} {$index < [llength $left]} {incr index} {
      set distance [iqa_reorder_distance $point [dict get $places [lindex $left $index]]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $left $best]
    lappend path $inst
    set point [dict get $places $inst]
    set left [lreplace $left $best $best]
  }
  return $path
}

proc iqa_reorder_measure {chain places leaf_of arrival_of} {
  set crossings 0
  set late 0
  set wire 0
  set previous [lindex $chain 0]
  foreach inst [lrange $chain 1 end] {
    incr wire [iqa_reorder_distance [dict get $places $previous] [dict get $places $inst]]
    if {[dict get $leaf_of $previous] ne [dict get $leaf_of $inst]} {
      incr crossings
      if {[dict get $arrival_of [dict get $leaf_of $inst]] > [dict get $arrival_of [dict get $leaf_of $previous]]} {
        incr late
      }
    }
    set previous $inst
  }
  return [list $crossings $late $wire]
}

# Restitch every chain so that it visits the flops of each clock leaf in one
# run. Heads, tails, lengths and clock domains stay as the stitcher left them.
proc iqa_reorder_scan_chains {{late_cost 2.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report_path $::env(REPORTS_DIR)/scan_chains.txt

  # Read the stitcher's chain report
  set entries {}
  set handle [open $report_path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 5 || ![string is integer -strict [lindex $line 0]]} {
      utl::error FLW 943 "scan reorder: $report_path line $number cannot be parsed"
    }
    lappend entries $line
  }
  close $handle
  if {![llength $entries]} {
    utl::error FLW 944 "scan reorder: $report_path lists no chains"
  }

  # Walk every chain from its scan_in buffer to its scan_out buffer before any change
  set walks {}
  foreach entry $entries {
    lassign $entry index domain length head_name tail_name
    set heads [iqa_reorder_scan_loads [[iqa_reorder_buffer_pin $block scan_in_buffer_$index Y] getNet]]
    set out_net [[iqa_reorder_buffer_pin $block scan_out_buffer_$index A] getNet]
    if {[llength $heads] != 1} {
      utl::error FLW 945 "scan reorder: scan_in_buffer_$index drives [llength $heads] scan inputs"
    }
    set chain $heads
    set inst [lindex $heads 0]
    while {[[$inst findITerm QN] getNet] ne $out_net} {
      set next [iqa_reorder_scan_loads [[$inst findITerm QN] getNet]]
      if {[llength $next] != 1 || [llength $chain] > $length} {
        utl::error FLW 946 "scan reorder: chain $index breaks after [$inst getName]"
      }
      set inst [lindex $next 0]
      lappend chain $inst
    }
    set head [lindex $chain 0]
    set tail [lindex $chain end]
    if {[llength $chain] != $length || [iqa_reorder_plain [$head getName]] ne $head_name
        || [iqa_reorder_plain [$tail getName]] ne $tail_name} {
      utl::error FLW 947 "scan reorder: chain $index in the database differs from $report_path"
    }
    lappend walks [list $index $domain $length $chain]
  }

  # Leaf arrivals after the tree, before any repair
  estimate_parasitics -placement

  set totals {0 0 0 0 0 0 0}
  set lines {}
  foreach walk $walks {
    lassign $walk index domain length chain
    set head [lindex $chain 0]
    set tail [lindex $chain end]

    # Group the flops by clock leaf, with the tail on its own
    set places {}
    set leaf_of {}
    set members {}
    foreach inst $chain {
      dict set places $inst [iqa_reorder_centre $inst]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$inst eq $tail} {
        set key "$leaf/tail"
      } else {
        set key $leaf
      }
      dict set leaf_of $inst $leaf
      dict lappend members $key $inst
      if {![dict exists $::iqa_reorder_arrivals $leaf]} {
        dict set ::iqa_reorder_arrivals $leaf [iqa_reorder_arrival $inst]
      }
    }
    set groups {}
    dict for {key flops} $members {
      set x 0.0
      set y 0.0
      foreach inst $flops {
        lassign [dict get $places $inst] fx fy
        set x [expr {$x + $fx}]
        set y [expr {$y + $fy}]
      }
      set count [llength $flops]
      set leaf [lindex [split $key /] 0]
      dict set groups $key [dict create centre [list [expr {$x / $count}] [expr {$y / $count}]] \
        arrival [dict get $::iqa_reorder_arrivals $leaf]]
    }

    # Late arrivals are charged in um of wire per ps
    set order [iqa_reorder_groups $groups [dict get $leaf_of $head] \
      "[dict get $leaf_of $tail]/tail" [expr {$late_cost * $dbu}]]

    # Lay the flops out group by group, head first and tail last
    set ordered [list $head]
    foreach key $order {
      set flops {}
      foreach inst [dict get $members $key] {
        if {$inst ne $head} {
          lappend flops $inst
        }
      }
      set ordered [concat $ordered [iqa_reorder_path $flops [dict get $places [lindex $ordered end]] $places]]
    }
    if {[llength $ordered] != $length || [lindex $ordered end] ne $tail
        || [llength [lsort -unique $ordered]] != $length} {
      utl::error FLW 948 "scan reorder: chain $index lost flops while ordering"
    }

    # Restitch SI pins onto the new predecessors' QN nets
    set previous $head
    foreach inst [lrange $ordered 1 end] {
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect [[$previous findITerm QN] getNet]
      set previous $inst
    }

    set before [iqa_reorder_measure $chain $places $leaf_of $::iqa_reorder_arrivals]
    set after [iqa_reorder_measure $ordered $places $leaf_of $::iqa_reorder_arrivals]
    lassign $before crossings_before late_before wire_before
    lassign $after crossings_after late_after wire_after
    puts [format "scan reorder: chain %d on %s, %d flops on %d leaves, leaf crossings %d -> %d, late-capture crossings %d -> %d, wire %.0f -> %.0f um" \
      $index $domain $length [llength [lsort -unique [dict values $leaf_of]]] $crossings_before $crossings_after $late_before $late_after \
      [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]
    set totals [lmap total $totals value [list [expr {$length - 1}] $crossings_before $crossings_after \
      $late_before $late_after $wire_before $wire_after] {expr {$total + $value}}]
    lappend lines "$index $domain $length [iqa_reorder_plain [$head getName]] [iqa_reorder_plain [$tail getName]]"
  }

  # Rewrite the chain report in the stitcher's format
  set handle [open $report_path w]
  puts $handle [join $lines \n]
  close $handle

  lassign $totals hops crossings_before crossings_after late_before late_after wire_before wire_after
  puts [format "scan reorder: %d hops, leaf crossings %d -> %d, late-capture crossings %d -> %d, wire %.0f -> %.0f um" \
    $hops $crossings_before $crossings_after $late_before $late_after \
    [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]
}

set ::iqa_reorder_arrivals {}
