export PLACE_DENSITY    = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PLAN_DIR)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
