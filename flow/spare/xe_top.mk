# Release 1.4's top: the top's flow, with the spare cells added after global placement.
include $(dir $(lastword $(MAKEFILE_LIST)))../xe_top/config.mk

export SPARE_FLOW_DIR = $(XE_ROOT)/flow/spare
export POST_GLOBAL_PLACE_TCL = $(SPARE_FLOW_DIR)/xe_top_place.tcl
