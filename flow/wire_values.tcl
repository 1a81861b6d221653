# wire values for estimates, per micron in kohm and pF
# Resistance and TopMetal1 follow the sign-off's typical extraction of the release 1.1 layout (run r28).
# Metal2 to Metal5 keep the platform's capacitance, because the values fitted over all nets take 0.1 to 0.2 ns
# more from the worst paths than the sign-off does. The table has no via lines, so the technology LEF's cut
# resistances stand, as in the sign-off's extraction.
set_layer_rc -layer Metal2 -resistance 4.52E-04 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 4.47E-04 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 4.43E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 4.41E-04 -capacitance 8.57431E-05
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.20E-04

# placement estimates, per micron of Steiner length
set_wire_rc -signal -resistance 1.10E-03 -capacitance 1.60E-04
set_wire_rc -clock -resistance 2.54E-03 -capacitance 1.25E-04
