# parasitics at every stage
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/wire_rc.tcl

# clock tree
# LVT buffers keep the insertion delay, and with it the derated part of the
# clock paths, short. The skew bound leaves room for routing under the 5% of
# the period that sign-off allows between port registers.
export CTS_MAX_SKEW = 30
# The tree is held to release 2.0's clock energy a cycle by clusters of 32
# sinks within 50 um, which need fewer leaf buffers, BUFx2 for the small banks
# behind the synthesis clock gates, and the slew aim of 37.5 ps given to the
# builder. The builder balances the gated branches coarsely, and left the
# report assembly 50 to 70 ps late with these cells; the tree is evened out
# once built (flow/cts_done.tcl), which brings it back (record 014).
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 32
export CTS_CLUSTER_DIAMETER = 50
export CTS_MAX_SLEW = 37.5
# macro clock lead over the unit's registers: the fast corner's sets the hold
# margin of the macro inputs, and the slow corner's is taken from the setup
# of the same paths
export CTS_MACRO_LEAD = 35
export CTS_MACRO_LEAD_SLOW_MAX = 110
# a root gate whose registers come later than this after the mean of their
# clock is moved up the trunk (flow/cts_done.tcl)
export CTS_ROOT_GATE_LIMIT = 10
# share of the way from the trunk driver to the macro gate where its tap goes
export CTS_MACRO_TAP_FRACTION = 0.25
# the chains are stitched again along the tree; a shift link may capture this
# much later than it launches (slow corner, placement wires)
export SCAN_ARRIVAL_WINDOW = 5
# registers that take an input port are clocked this far ahead of the mean
export PORT_INPUT_LEAD = 15
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/cts_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export QUJING_SHIFT_SDC = $(FLOW_ROOT)/constraints/shift.sdc

# repair, slow corner for setup, both corners for hold
export SETUP_SLACK_MARGIN = 10
# The hold margin covers the placement estimate's optimism: on the routed base
# layout, 99.9% of the endpoints within 60 ps of the limit had a hold slack at
# most 16 ps better on the estimate than on sign-off's parasitics
# (doc/specification.rst, hold margin). Global route and the ECO mend the rest.
export HOLD_SLACK_MARGIN = 16
export TNS_END_PERCENT = 100

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/global_routed.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/routed.tcl

# fill
# Fillers only: decaps placed after routing can break spacing to the wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# finish
export POST_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/final_done.tcl

# ECO on sign-off parasitics, which need no margin for the wires to come
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 5
