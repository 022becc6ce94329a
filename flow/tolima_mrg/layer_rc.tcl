# ============================================================================
# layer_rc.tcl : resistance of the power-only layers
# ============================================================================

# Resistance per square from the kit's extraction rules. The capacitance
# repeats M7's, since only power straps use these layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
