global_connect
# The channels between the pin edges of a macro pair have no rows, but the
# global placer leaves cells there that their pins draw in (496 of them 15 um
# or more from a row in base at 3.0), and it keeps them out of neither
# placement blockages nor macro halos. Legalizing moved such cells up to
# 69 um, after the placement repair had sized their drivers for the short
# wires in the channel (record 014, base placement). The cells are legalized
# here, so the repair sees the wires that they will have.
detailed_placement
source $::env(FLOW_ROOT)/flow/reset_placement.tcl
source $::env(FLOW_ROOT)/flow/spares.tcl
source $::env(FLOW_ROOT)/flow/scan_stitch.tcl
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
