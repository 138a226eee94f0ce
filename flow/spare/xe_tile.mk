# Release 1.4's tile: the tile's flow, with the spare cells added after global placement.
include $(dir $(lastword $(MAKEFILE_LIST)))../xe_tile/config.mk

export SPARE_FLOW_DIR = $(PROJECT_DIR)/flow/spare
export POST_GLOBAL_PLACE_TCL = $(SPARE_FLOW_DIR)/xe_tile_place.tcl
