# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves the supply layers without resistance, which stops the drop analysis.
# These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The clock tree is routed on M4 and M5 and estimated on M5, not at the platform's mean.
set_wire_rc -clock -layer M5
