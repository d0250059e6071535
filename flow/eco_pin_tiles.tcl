# Kept wires that stop the ECO's detailed routing (DRT-1231)
#
# The router's first pass cuts the die into tiles of 7 global-routing cells
# from the lower left corner, and a tile's box holds its edges. In an
# incremental run it takes into each tile the pins that a kept wire inside
# the tile ends on, and it stops when none of such a pin's access points
# lies in the tile. That happens when a kept wire lies in one tile and ends
# on the edge to the next, on a pin shape that reaches over the edge while
# the pin's access points are all beyond it. In run 25 the scan enable net
# of u_fft.g_cmul[1].u_cmul.operand_re[12] had an M2 piece from x 279.300 um
# (a tile edge) rightwards, on the flop's M2 pin, whose access point is at
# x 278.325 um; the router stopped on that pin in both timing passes.
#
# eco_pin_tile_nets returns the nets with such a wire piece or via, judged
# on each pin's preferred access point (the database keeps no other). It
# reads the wires only; flow/eco_route.tcl takes their wires off.

# Tiles that hold coordinate c: lines are the cell edges, the last one the
# die's edge; a coordinate on a tile edge lies in both tiles
proc eco_tiles_of {lines c tile} {
  set lo 0
  set hi [expr {[llength $lines] - 1}]
  while {$hi - $lo > 1} {
    set mid [expr {($lo + $hi) / 2}]
    if {[lindex $lines $mid] <= $c} {
      set lo $mid
    } else {
      set hi $mid
    }
  }
  set tiles [list [expr {$lo / $tile}]]
  if {[lindex $lines $lo] == $c && $lo > 0 && ($lo - 1) / $tile != $lo / $tile} {
    lappend tiles [expr {($lo - 1) / $tile}]
  }
  return $tiles
}

proc eco_pin_tile_nets {tile} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set gx [$grid getGridX]
  set gy [$grid getGridY]
  if {![llength $gx] || ![llength $gy]} {
    error "eco_pin_tiles: the database has no global-routing grid"
  }
  lappend gx [[$block getDieArea] xMax]
  lappend gy [[$block getDieArea] yMax]
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    # Pin shapes of the net, each with its pin's preferred access point
    set shapes {}
    foreach iterm [$net getITerms] {
      set aps [$iterm getPrefAccessPoints]
      if {![llength $aps]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lassign [[lindex $aps 0] getPoint] px py
      set ax [expr {[$box xMin] + $px}]
      set ay [expr {[$box yMin] + $py}]
      foreach geom [$iterm getGeometries] {
        lassign $geom layer rect
        lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] \
          [$rect xMax] [$rect yMax] $ax $ay $iterm]
      }
    }
    if {![llength $shapes]} {
      continue
    }
    # Wire pieces {seg layer x0 y0 x1 y1} and vias {via layers x y}
    set items {}
    $decoder begin $wire
    set prev {}
    set layer {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        set prev {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $prev] && $prev ne $point} {
          lappend items [list seg [list $layer] {*}$prev {*}$point]
        }
        set prev $point
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set layer [[$decoder getLayer] getName]
        if {[llength $prev]} {
          lappend items [list via [list [[$via getBottomLayer] getName] \
            [[$via getTopLayer] getName]] {*}$prev]
        }
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getLayer] getName]
      }
    }
    set hit 0
    foreach item $items {
      if {[lindex $item 0] eq "seg"} {
        lassign $item kind layers x0 y0 x1 y1
        set ends [list [list $x0 $y0] [list $x1 $y1]]
        set bx [eco_tiles_of $gx [expr {($x0 + $x1) / 2}] $tile]
        set by [eco_tiles_of $gy [expr {($y0 + $y1) / 2}] $tile]
      } else {
        lassign $item kind layers x y
        set ends [list [list $x $y]]
        set bx [eco_tiles_of $gx $x $tile]
        set by [eco_tiles_of $gy $y $tile]
      }
      foreach end $ends {
        lassign $end x y
        set ex [eco_tiles_of $gx $x $tile]
        set ey [eco_tiles_of $gy $y $tile]
        if {[llength $ex] < 2 && [llength $ey] < 2} {
          continue
        }
        foreach shape $shapes {
          lassign $shape sl sx0 sy0 sx1 sy1 ax ay iterm
          if {$sl ni $layers || $x < $sx0 || $x > $sx1 || $y < $sy0 || $y > $sy1} {
            continue
          }
          set apx [eco_tiles_of $gx $ax $tile]
          set apy [eco_tiles_of $gy $ay $tile]
          foreach tx $bx {
            foreach ty $by {
              if {$tx in $ex && $ty in $ey && ($tx ni $apx || $ty ni $apy)} {
                set hit 1
                puts "eco_pin_tiles: [$net getName] on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]:\
                  $kind $layers ends at ($x, $y) in tile ($tx, $ty), access point at ($ax, $ay)"
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}
