# Netlist dump for the prefix-decision ECO
#
# Writes every instance, signal pin and port of a database, or of a netlist
# linked against the platform's LEFs, with the names as the database keeps
# them, so that flow/prefix_eco_patch.py compares all three netlists alike.

if {[info exists ::env(IQA_DUMP_DB)]} {
  read_db $::env(IQA_DUMP_DB)
} else {
  foreach lef $::env(IQA_DUMP_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(IQA_DUMP_VERILOG)
  link_design iqa
}
set block [ord::get_db_block]

# Write cells and their signal pins
set out [open $::env(IQA_DUMP_OUT) w]
set cells 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $out "I\t[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t[$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $out "P\t[$inst getName]\t[$mterm getName]\t[$mterm getIoType]\t$name"
    # Give a macro pin's place, which lies far from the macro's origin
    if {[[$inst getMaster] isBlock] && $net ne "NULL" && [$inst isPlaced]} {
      lassign [$iterm getAvgXY] found px py
      if {$found} {
        puts $out "Q\t[$inst getName]\t[$mterm getName]\t$px\t$py"
      }
    }
  }
  incr cells
}

# Write ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out "B\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
close $out
puts "prefix_eco_dump: $cells cells written to $::env(IQA_DUMP_OUT)"
