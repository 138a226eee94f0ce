export DESIGN_NAME     = xe_top
export DESIGN_NICKNAME = xe_top
export PLATFORM        = ihp-sg13g2

XE_ROOT  := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW := $(XE_ROOT)/flow/xe_top

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(XE_ROOT)/build/synth/xe_top/netlist.v
export SDC_FILE            ?= $(XE_ROOT)/constraints/xe_top/func.sdc

# MACROS
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES  = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export TILE_LEF      ?= $(XE_ROOT)/build/xe_top/placeholder/xe_tile.lef
export TILE_SLOW_LIB ?= $(XE_ROOT)/build/xe_top/placeholder/xe_tile_slow.lib
export TILE_FAST_LIB ?= $(XE_ROOT)/build/xe_top/placeholder/xe_tile_fast.lib
# The stand-in has no layout, so the GDS merge may leave its cell empty.
export TILE_GDS      ?=

export ADDITIONAL_LEFS      = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef) $(TILE_LEF)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib) $(TILE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib) $(TILE_FAST_LIB)
export ADDITIONAL_TYP_LIBS  = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds) $(TILE_GDS)
ifeq ($(strip $(TILE_GDS)),)
export GDS_ALLOW_EMPTY      = xe_tile
endif
export CORNERS              = slow fast
export LIB_FILES            = $(SLOW_LIB_FILES)

# FLOORPLAN
# Die 2,450.40 x 1,711.50 um (aspect 1.43). The core lies about 20 um inside it, on the site grid
# (0.48 x 3.78 um) and on both track pitches, and holds 441 rows.
export DIE_AREA  = 0 0 2450.40 1711.50
export CORE_AREA = 20.16 22.68 2430.24 1689.66
export MAKE_TRACKS         = $(TOP_FLOW)/tracks.tcl
export FASTROUTE_TCL       = $(TOP_FLOW)/routing_layers.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
# Halos and cut rows come from floorplan.tcl and rows.tcl, so the macro placer adds none.
export MACRO_PLACE_HALO    = 0 0
export IO_CONSTRAINTS      = $(TOP_FLOW)/pins.tcl
export TAPCELL_TCL         = $(TOP_FLOW)/rows.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/scan_swap.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# PLACEMENT
export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/scan_stitch.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the leaves too. The skew bound keeps the registers on port
# paths near the mean arrival that the port delays count from.
export TOP_FLOW_DIR     = $(TOP_FLOW)
export TOP_SDC_FILE     = $(SDC_FILE)
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
    -max_skew 0.2
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/cts_repair.tcl

# TIMING REPAIR
# Hold into the SRAMs' pins needs the wider margin.
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/global_route.tcl
export SKIP_ANTENNA_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/antennas.tcl

# FILL
# Decap cells break the kit's Metal1 rule M1.b once routed, so fill uses plain cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
