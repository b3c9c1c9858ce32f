FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(FLOW_DIR)/..)

export PLATFORM         = asap7
export DESIGN_NAME      = otx_eco_cone
export DESIGN_NICKNAME  = otx_eco_cone
export VERILOG_FILES    = $(PROJECT)/eco/otx_eco_cone.sv
export SDC_FILE         = $(FLOW_DIR)/eco_cone.sdc
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT     = LVT RVT SLVT
export SKIP_REPORT_METRICS = 1

include $(FLOW_DIR)/synth.mk
