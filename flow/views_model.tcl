# Timing model of one corner

set corner $::env(IQA_VIEW_CORNER)
set out $::env(IQA_VIEW_OUT)
file mkdir $out
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
puts "views: corner $corner from $::env(RESULTS_DIR)/6_final.odb"

# Load the routed block with this corner's cells and the flow's extraction
read_db $::env(RESULTS_DIR)/6_final.odb
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the mission-mode constraints after the tree, as sign-off does
set ::clock_tree_built 1
source [file join $::env(IQA_VIEW_SDC) iqa_func.sdc]
set_propagated_clock [all_clocks]

# Write the model, which sets aside port delays, loads, derates and clock latency
write_timing_model -library_name iqa_$corner -cell_name iqa [file join $out iqa_$corner.lib]

# Record what the model leaves out: leakage and the cells at each port
set power [sta::design_power [sta::cmd_scene]]
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set kind [string tolower [$bterm getSigType]]
  set direction [expr {$kind in {power ground} ? $kind : [string tolower [$bterm getIoType]]}]
  set pins {}
  if {$kind eq "signal"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string tolower [[$iterm getMTerm] getIoType]] eq $direction} {
        lappend pins "\[\"[[[$iterm getInst] getMaster] getName]\", \"[[$iterm getMTerm] getName]\"\]"
      }
    }
  }
  lappend ports "\"[$bterm getName]\": \{\"direction\": \"$direction\", \"cells\": \[[join $pins {, }]\]\}"
}
set handle [open [file join $out iqa_$corner.ports.json] w]
puts $handle "\{\"corner\": \"$corner\", \"leakage_w\": [lindex $power 2], \"libraries\": \[\"[join [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {", "}]\"\],"
puts $handle " \"ports\": \{[join $ports ",\n  "]\}\}"
close $handle
puts "views: leakage [lindex $power 2] W, [llength $ports] ports"

