export PLATFORM = ihp-sg13g2
export DESIGN_NAME = xe_tile
export DESIGN_NICKNAME = xe_tile

PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))/../..)
export TILE_FLOW_DIR = $(PROJECT_DIR)/flow/xe_tile

# NETLIST AND CONSTRAINTS
# The level is xe_tile or a speed grade of it (xe_tile_160), which has its own netlist and clock.
XE_LEVEL ?= xe_tile
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/$(XE_LEVEL)/netlist.v
export SDC_FILE = $(PROJECT_DIR)/constraints/$(XE_LEVEL)/func.sdc
export TILE_SDC_FILE = $(SDC_FILE)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# FLOORPLAN
# The outline comes from the routed tile of the frozen RTL (run xe_tile-signoff-01), which holds
# 293,795 um2 of cells with its scan twins, clock tree and repair. At 58% that needs 506,543 um2
# of core. A core twice as tall as wide is then 503.04 um (1,048 sites) by 1,005.48 um (266 rows),
# 505,797 um2, or 58.1%. Margins of ten tracks across and one row up keep the rows and tracks on
# one grid, so the die is 512.64 by 1,013.04 um.
export DIE_AREA = 0 0 512.64 1013.04
export CORE_AREA = 4.80 3.78 507.84 1009.26
export MAKE_TRACKS = $(TILE_FLOW_DIR)/tracks.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1

# ROUTING LAYERS
# Metal5 carries only the supply straps, which are the tile's pins.
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal4
export FASTROUTE_TCL = $(TILE_FLOW_DIR)/fastroute.tcl

# PLACEMENT
# Placement starts near 56% and ends near 58%, so the target density leaves the placer some room.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree's leaves too. Skew is bounded so that the registers
# on port paths stay near the mean arrival that the port delays count from.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_MAX_SKEW = 0.15
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
	$(if $(CTS_SKEW_OPTION),$(CTS_SKEW_OPTION) $(CTS_MAX_SKEW))
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts_repair.tcl

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 0.05

# GLOBAL ROUTE
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/antennas.tcl

# FILL
# Decap cells break the kit's Metal1 rule M1.b once routed, so fill uses plain cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
