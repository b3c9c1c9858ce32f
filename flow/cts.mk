# The tree is built by the stock builder with the memories' clock pins taken off, and timing is repaired
# in POST_CTS_TCL after the constraints are read again against the built tree.
export PRE_CTS_TCL      = $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL     = $(FLOW_DIR)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST     = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 40
