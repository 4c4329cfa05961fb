# Wire values for the estimates, fitted to sign-off's extraction

# M1 and the upper vias keep the platform's values.
source $::env(PLATFORM_DIR)/setRC.tcl

# Signal layers and vias, for the estimates on global routes, from the
# extraction of run so10-release's routed nets (run ft2-parasitics), plus 3%
# so that the estimates err on the slow side. Resistance and the vias take
# the extraction's value per micron of wire and per via. Capacitance takes
# it times the wire's length over the global route's on that layer, since
# the estimate counts its capacitance over 11% to 34% more length than the
# router lays down there.
set_layer_rc -layer M2 -resistance 3.06e-02 -capacitance 1.46e-01
set_layer_rc -layer M3 -resistance 3.22e-02 -capacitance 1.67e-01
set_layer_rc -layer M4 -resistance 1.86e-02 -capacitance 1.76e-01
set_layer_rc -layer M5 -resistance 1.96e-02 -capacitance 1.72e-01
set_layer_rc -layer M6 -resistance 1.22e-02 -capacitance 1.89e-01
set_layer_rc -layer M7 -resistance 1.29e-02 -capacitance 1.63e-01
set_layer_rc -via V1 -resistance 1.81e-02
set_layer_rc -via V2 -resistance 1.83e-02
set_layer_rc -via V3 -resistance 1.82e-02
set_layer_rc -via V4 -resistance 1.26e-02
set_layer_rc -via V5 -resistance 1.26e-02
set_layer_rc -via V6 -resistance 8.90e-03

# Signal wires on the placement, from the same extraction over the
# placement's own estimate of each net's length, plus 3%
set_wire_rc -signal -resistance 3.35e-02 -capacitance 2.15e-01

# M8 and M9 for the drop analysis
# The platform gives these grid layers no resistance, and the analysis stops
# without one. The values are the extraction rules' for a minimum width
# wire, with the platform's M7 capacitance, which the static analysis does
# not use.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
