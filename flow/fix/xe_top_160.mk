# Release 1.6's top at 160 MHz: the top's flow, with each SRAM clocked from the leaf of its wrapper's
# read gate, since the read registers take the macros' output in one cycle.
include $(dir $(lastword $(MAKEFILE_LIST)))../xe_top/config.mk

export SRAM_CLOCK_LEAF = read_gate
