# Clock tree preparation

# Estimate clock wires with M5's resistance, the layer that carries the tree,
# rather than the platform's 51 ohm/um mean
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock until the tree is built
source $::env(IQA_ROOT)/flow/sram_clock.tcl
iqa_detach_sram_clocks
