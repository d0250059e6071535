# Damodar-IQA constraints shared by all modes
#
# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty files.
#
# Crossings are found by the instance names of the flat netlist, after any
# backslash escapes are stripped. Hierarchy may be separated by '.' or '/'.
#
#   pattern (regular expression)        what it selects
#   (^|[./])u_fifo_[0-9]+[./]            sample-to-core FIFO registers (Gray pointers, words, flush levels)
#   (^|[./])u_bridge[./]                 core/fabric bridge registers (request and acknowledge levels, held data)
#   sync_reg\[0\]                        first stage of an iqa_sync or iqa_reset_sync synchronizer
#
# Every register of one clock inside u_fifo_* or u_bridge may be read by the
# other clock, and every synchronizer first stage may be fed by any clock.
# flow/check_gpl.py fails on any crossing that these patterns leave without a
# bound.

source /opt/signoff/sdc.tcl

if {![info exists iqa_mode] || $iqa_mode ni {func shift flow}} {
  error "iqa_common.sdc: set iqa_mode to func, shift or flow before sourcing"
}

set iqa_clocks {clk_core clk_sample clk_fabric}

# Periods and uncertainty
if {$iqa_mode eq "shift"} {
  array set iqa_period {clk_core 10000.0 clk_sample 10000.0 clk_fabric 10000.0}
  array set iqa_setup_uncertainty {clk_core 300.0 clk_sample 300.0 clk_fabric 300.0}
} else {
  array set iqa_period {clk_core 943.4 clk_sample 4069.0 clk_fabric 4000.0}
  array set iqa_setup_uncertainty {clk_core 28.3 clk_sample 122.1 clk_fabric 120.0}
}
set iqa_hold_uncertainty 8.0

# Clocks
foreach clock $iqa_clocks {
  create_clock -name $clock -period $iqa_period($clock) [get_ports $clock]
  set_clock_uncertainty -setup $iqa_setup_uncertainty($clock) [get_clocks $clock]
  set_clock_uncertainty -hold $iqa_hold_uncertainty [get_clocks $clock]
}

# Test controls
if {$iqa_mode eq "shift"} {
  # Scan shift: scan enable is held high by the tester.
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift: test mode is held high by the tester.
  set_case_analysis 1 [get_ports test_mode]
} elseif {$iqa_mode eq "func"} {
  # Mission mode: scan enable is tied low at the system level.
  set_case_analysis 0 [get_ports scan_en]
  # Mission mode: test mode is tied low at the system level.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Flow timing: test mode is low, scan enable stays free so that shift paths get hold repair.
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port groups
set iqa_ports(sample_in) [get_ports {s_smp_tdata[*] s_smp_tuser[*] s_smp_tvalid}]
set iqa_ports(sample_out) [get_ports s_smp_tready]
set iqa_ports(record_in) [get_ports m_rec_tready]
set iqa_ports(record_out) [get_ports {m_rec_tdata[*] m_rec_tlast m_rec_tvalid}]
set iqa_ports(ahb_in) [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set iqa_ports(ahb_out) [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set iqa_resets {rst_core_n clk_core rst_sample_n clk_sample rst_fabric_n clk_fabric}

# Mean clock arrival at the port registers, found once for each clock
# Each search times the whole design, and set_input_delay does not move it.
array unset ::iqa_outside
proc iqa_outside {clock} {
  global iqa_outside
  if {![info exists iqa_outside($clock)]} {
    set iqa_outside($clock) [at_mean_arrival $clock]
  }
  return $iqa_outside($clock)
}

proc iqa_port_budget {clock budget inputs outputs} {
  set outside [iqa_outside $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

# Sample interface (clk_sample)
set budget [expr {$iqa_mode eq "shift" ? 4000.0 : 1420.0}]
iqa_port_budget clk_sample $budget $iqa_ports(sample_in) $iqa_ports(sample_out)

# Record interface (clk_core)
set budget [expr {$iqa_mode eq "shift" ? 4000.0 : 425.0}]
iqa_port_budget clk_core $budget $iqa_ports(record_in) $iqa_ports(record_out)

# AHB-Lite and interrupt (clk_fabric)
set budget [expr {$iqa_mode eq "shift" ? 4000.0 : 2200.0}]
iqa_port_budget clk_fabric $budget $iqa_ports(ahb_in) $iqa_ports(ahb_out)

# Resets
foreach {reset clock} $iqa_resets {
  set budget [expr {$iqa_mode eq "shift" ? 4000.0 : 0.0}]
  iqa_port_budget $clock $budget [get_ports $reset] {}
  # The reset port is asynchronous to every clock: bound its wire to the synchronizer to one period.
  set_max_delay -ignore_clock_latency $iqa_period($clock) -from [get_ports $reset]
  # The synchronizer takes the asynchronous reset, so it has no hold relation.
  set_false_path -hold -from [get_ports $reset]
}

# Register lookup by name, clock and fan-out
proc iqa_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc iqa_registers {clock pattern} {
  set found {}
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    if {[regexp $pattern [iqa_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

proc iqa_cells_of {pins} {
  set names {}
  foreach pin $pins {
    if {[sta::object_type $pin] ne "Pin" || [$pin is_top_level_port]} {
      continue
    }
    dict set names [iqa_name [$pin instance]] 1
  }
  return $names
}

# Registers of the source list that reach a register of the clock
proc iqa_reaching {sources clock} {
  set outputs [get_pins -of_objects $sources -filter "direction == output"]
  set reached [iqa_cells_of [get_fanout -from $outputs -endpoints_only -flat]]
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    if {[dict exists $reached [iqa_name $cell]]} {
      return 1
    }
  }
  return 0
}

# Registers of the target list that a register of the clock reaches
proc iqa_reached {targets clock} {
  set found {}
  set sources {}
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    dict set sources [iqa_name $cell] 1
  }
  foreach cell $targets {
    foreach start [dict keys [iqa_cells_of [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat]]] {
      if {[dict exists $sources $start]} {
        lappend found $cell
        break
      }
    }
  }
  return $found
}

set iqa_pattern(crossing_owner) {(^|[./])(u_fifo_[0-9]+|u_bridge)[./]}
set iqa_pattern(first_stage) {sync_reg\[0\]}

# Clock domain crossings
foreach source $iqa_clocks {
  foreach target $iqa_clocks {
    if {$source eq $target} {
      continue
    }
    set bound [expr {min($iqa_period($source), $iqa_period($target))}]

    set owners [iqa_registers $source $iqa_pattern(crossing_owner)]
    if {[llength $owners] && [iqa_reaching $owners $target]} {
      # FIFO and bridge registers are read by the other clock only through Gray codes or behind a synchronized level: bound the wire to the shorter period.
      set_max_delay -ignore_clock_latency $bound -from $owners -to [get_clocks $target]
      # Their receivers are synchronizers or are qualified by one, so there is no hold relation.
      set_false_path -hold -from $owners -to [get_clocks $target]
    }

    set first_stages [iqa_reached [iqa_registers $target $iqa_pattern(first_stage)] $source]
    if {[llength $first_stages]} {
      # A synchronizer's first stage samples a level from another clock: bound the wire to the shorter period.
      set_max_delay -ignore_clock_latency $bound -from [get_clocks $source] -to $first_stages
      # The first stage may go metastable by design, so there is no hold relation.
      set_false_path -hold -from [get_clocks $source] -to $first_stages
    }
  }
}

# Scan ports
proc iqa_scan_clocks {port direction clocks} {
  if {$direction eq "in"} {
    set pins [get_fanout -from [get_ports $port] -endpoints_only -flat]
  } else {
    set pins [get_fanin -to [get_ports $port] -startpoints_only -flat]
  }
  set cells [iqa_cells_of $pins]
  set found {}
  foreach clock $clocks {
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
      if {[dict exists $cells [iqa_name $cell]]} {
        lappend found $clock
        break
      }
    }
  }
  if {![llength $found]} {
    set found $clocks
  }
  return $found
}

# Scan inputs and outputs take their chain's clock
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  set clocks [iqa_scan_clocks [get_full_name $port] $direction $iqa_clocks]
  set budget [expr {$iqa_mode eq "shift" ? 4000.0 : 0.0}]
  # The flow picks each clock's reference register at one corner, about 10 ps off at the other, so it asks for more hold.
  set hold_budget [expr {$iqa_mode eq "flow" ? -15.0 : 0.0}]
  set add {}
  foreach clock $clocks {
    set outside [iqa_outside $clock]
    if {$direction eq "in"} {
      set_input_delay {*}$outside -max $budget {*}$add $port
      set_input_delay {*}$outside -min $hold_budget -add_delay $port
    } else {
      set_output_delay {*}$outside -max $budget {*}$add $port
      set_output_delay {*}$outside -min 0.0 -add_delay $port
    }
    set add -add_delay
  }
  if {$iqa_mode eq "shift"} {
    continue
  }
  set bound [tcl::mathfunc::min {*}[lmap clock $clocks {set iqa_period($clock)}]]
  if {$direction eq "in"} {
    # Mission mode: the tester leaves scan_in static, so it is bounded like an asynchronous input.
    set_max_delay -ignore_clock_latency $bound -from $port
  } else {
    # Mission mode: nothing samples scan_out, so it is bounded like an asynchronous output.
    set_max_delay -ignore_clock_latency $bound -to $port
  }

  # Keep the hold relation in the flow, whose repair must also serve shift mode.
  if {$iqa_mode ne "func"} {
    continue
  }
  if {$direction eq "in"} {
    # Mission mode: scan_in does not change, so there is no hold relation.
    set_false_path -hold -from $port
  } else {
    # Mission mode: nothing samples scan_out, so there is no hold relation.
    set_false_path -hold -to $port
  }
}
