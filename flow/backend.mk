# parasitics at every stage
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/wire_rc.tcl

# clock tree
# LVT buffers keep the insertion delay, and with it the derated part of the
# clock paths, short. The skew bound leaves room for routing under the 5% of
# the period that sign-off allows between port registers.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export CTS_MAX_SKEW = 30
export CTS_MACRO_LEAD = 50
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/cts_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export QUJING_SHIFT_SDC = $(FLOW_ROOT)/constraints/shift.sdc

# repair, slow corner for setup, both corners for hold
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20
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
