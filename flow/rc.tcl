# Wire values
source $platform/setRC.tcl

# Give the mesh layers the extraction rules' resistance, which the platform leaves at zero.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on M5, where the tree runs, not at the platform's M2-heavy average.
set_wire_rc -clock -layer M5
