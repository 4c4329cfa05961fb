# M8 and M9 values for the drop analysis

# The platform gives these grid layers no resistance, and the analysis stops
# without one. The values are the extraction rules' for a minimum width
# wire, with M7's capacitance, which the static analysis does not use.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
