# Build of Nkhotakota-XE. The rules that run the tools are in tools/.

.DEFAULT_GOAL := place-tile

include tools/flow.mk
-include tools/top.mk

# TILE
.PHONY: synth-tile floorplan-tile place-tile early-tile
synth-tile: build/synth/xe_tile/netlist.v
floorplan-tile: build/xe_tile/floorplan.done
place-tile: build/xe_tile/place.done

early-tile: build/xe_tile/place.done
	signoff run signoff/xe_tile.toml --early build/xe_tile/place.def

# TOP
.PHONY: synth-top early-top
synth-top: build/synth/xe_top/netlist.v

early-top: build/synth/xe_top/netlist.v
	signoff run signoff/xe_top.toml --early build/synth/xe_top/netlist.v
