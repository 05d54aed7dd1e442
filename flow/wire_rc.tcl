source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M4 and M5 (about 19 ohm/um), so the tree builder would over-buffer.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
