# floorplan.py writes the outline, macro places, pin regions and the M7 band from the synthesized netlist.
PLAN_DIR = $(WORK_HOME)/plan/$(FLOW_VARIANT)
-include $(PLAN_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(PLAN_DIR)/macros.tcl
export IO_CONSTRAINTS   = $(PLAN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL          = $(FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7
