# Clock tree preparation

# Estimate clock wires with M5's resistance, the layer that carries the tree,
# rather than the platform's 51 ohm/um mean
set_wire_rc -clock -layer M5
