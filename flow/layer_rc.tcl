# Wire RC for the flow's parasitic estimates

# Keep the platform's values at the slow corner, where they leave the
# global-route estimate pessimistic on most setup paths (run 13). The fast
# corner takes values fitted to the extraction, with which the estimate's hold
# slack errs least.
set_layer_rc -corner slow -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -corner slow -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
set_layer_rc -corner slow -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
set_layer_rc -corner slow -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
set_layer_rc -corner slow -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
set_layer_rc -corner slow -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
set_layer_rc -corner slow -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01

# Fast corner, fitted
set_layer_rc -corner fast -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -corner fast -layer M2 -resistance 3.90555E-02 -capacitance 1.28342E-01
set_layer_rc -corner fast -layer M3 -resistance 3.31014E-02 -capacitance 1.16311E-01
set_layer_rc -corner fast -layer M4 -resistance 1.80427E-02 -capacitance 1.47072E-01
set_layer_rc -corner fast -layer M5 -resistance 1.78565E-02 -capacitance 1.40464E-01
set_layer_rc -corner fast -layer M6 -resistance 1.08011E-02 -capacitance 1.71087E-01
set_layer_rc -corner fast -layer M7 -resistance 1.01078E-02 -capacitance 1.74734E-01

# Vias, fitted
foreach corner {slow fast} {
  set_layer_rc -corner $corner -via V1 -resistance 1.75429E-02
  set_layer_rc -corner $corner -via V2 -resistance 1.77298E-02
  set_layer_rc -corner $corner -via V3 -resistance 1.77423E-02
  set_layer_rc -corner $corner -via V4 -resistance 1.20914E-02
  set_layer_rc -corner $corner -via V5 -resistance 1.22452E-02
  set_layer_rc -corner $corner -via V6 -resistance 8.56434E-03
}

# Placement estimates, the platform's
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01
