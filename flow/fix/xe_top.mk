# Release 1.6's top at 137.5 MHz: the spare base's flow, with each SRAM clocked from the leaf of its
# wrapper's read gate, since the read registers take the macros' output in one cycle.
include $(dir $(lastword $(MAKEFILE_LIST)))../spare/xe_top.mk

export SRAM_CLOCK_LEAF = read_gate
