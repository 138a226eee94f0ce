# TOP LEVEL
# Floorplan, grid and placement of xe_top run in OpenROAD-flow-scripts with laypnr as its OpenROAD.
TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD   := $(TOP_ROOT)/build/xe_top
TOP_CONFIG  := $(TOP_ROOT)/flow/xe_top/config.mk
TOP_THREADS ?= 8
TOP_VARIANT ?= base
TOP_RESULTS  = $(TOP_BUILD)/results/ihp-sg13g2/xe_top/$(TOP_VARIANT)

PLATFORM_DIR_IHP = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_REF         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS     = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# TILE VIEWS
# The hardened tile's abstract and Liberty once they exist, else a stand-in of the tile floorplan's size.
TOP_TILE_LEF      ?= $(TOP_BUILD)/placeholder/xe_tile.lef
TOP_TILE_SLOW_LIB ?= $(TOP_BUILD)/placeholder/xe_tile_slow.lib
TOP_TILE_FAST_LIB ?= $(TOP_BUILD)/placeholder/xe_tile_fast.lib

$(TOP_BUILD)/placeholder/xe_tile.lef $(TOP_BUILD)/placeholder/xe_tile_slow.lib $(TOP_BUILD)/placeholder/xe_tile_fast.lib &: $(TOP_ROOT)/flow/xe_top/tile_placeholder.tcl
	tclsh $< $(TOP_BUILD)/placeholder

.PHONY: top-placeholder
top-placeholder: $(TOP_BUILD)/placeholder/xe_tile.lef

# SYNTHESIS
# The level-generic synthesis of tools/flow.mk, with xe_tile as a black box
TOP_SDC     ?= $(TOP_ROOT)/constraints/xe_top/func.sdc
TOP_NETLIST ?= $(TOP_ROOT)/build/synth/xe_top/netlist.v

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

# LAYOUT
# The flow runs from the repository, since the constraints source their neighbours by relative path.
TOP_ORFS = cd $(TOP_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=$(TOP_VARIANT) \
    OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(TOP_THREADS) \
    SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
    TILE_LEF=$(TOP_TILE_LEF) TILE_SLOW_LIB=$(TOP_TILE_SLOW_LIB) TILE_FAST_LIB=$(TOP_TILE_FAST_LIB)

.PHONY: top-floorplan top-place top-report top-image
top-floorplan: $(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB)
	mkdir -p $(TOP_BUILD)
	$(TOP_ORFS) $(TOP_RESULTS)/2_floorplan.odb > $(TOP_BUILD)/floorplan-$(TOP_VARIANT).log 2>&1

# Global placement, the repair of slews and loads, the legal placement and a first timing repair
top-place: top-floorplan
	$(TOP_ORFS) $(TOP_RESULTS)/3_place.odb > $(TOP_BUILD)/place-$(TOP_VARIANT).log 2>&1
	$(TOP_ORFS) $(TOP_RESULTS)/3_6_place_repair_timing.odb >> $(TOP_BUILD)/place-$(TOP_VARIANT).log 2>&1
	$(MAKE) -f $(TOP_ROOT)/tools/top.mk top-report top-image TOP_VARIANT=$(TOP_VARIANT)

# Placed timing at the slow corner, the grid, the keep-out and the routing estimate, then a DEF
# for the picture
TOP_REPORT_STAGE ?= 3_6_place_repair_timing
top-report:
	cd $(TOP_BUILD) && TOP_ODB=$(TOP_RESULTS)/$(TOP_REPORT_STAGE).odb TOP_SDC=$(TOP_RESULTS)/2_floorplan.sdc \
	    TOP_DEF=$(TOP_BUILD)/place.def TOP_LIBS="$(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(foreach name,$(SRAM_MASTERS),$(SRAM_REF)/lib/$(name)_slow_1p08V_125C.lib) $(TOP_TILE_SLOW_LIB)" \
	    laypnr -threads $(TOP_THREADS) -exit $(TOP_ROOT)/tools/top_report.tcl \
	    > $(TOP_BUILD)/place-$(TOP_VARIANT)-$(TOP_REPORT_STAGE).rpt 2>&1

top-image:
	cd $(TOP_BUILD) && QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_BUILD)/place.def TOP_PNG=$(TOP_BUILD)/place.png \
	    TOP_LEFS="$(PLATFORM_DIR_IHP)/lef/sg13g2_tech.lef $(PLATFORM_DIR_IHP)/lef/sg13g2_stdcell.lef \
	    $(foreach name,$(SRAM_MASTERS),$(SRAM_REF)/lef/$(name).lef) $(TOP_TILE_LEF)" \
	    openroad -no_init -exit $(TOP_ROOT)/flow/xe_top/image.tcl > $(TOP_BUILD)/image.log 2>&1
