# TOP LEVEL
# Floorplan, grid and placement of xe_top run in OpenROAD-flow-scripts with laypnr as its OpenROAD.
# TOP_LEVEL names the level: xe_top (releases 1.1 and 1.2), its 160 MHz grade xe_top_160 (release
# 1.3) or the spare base xe_top_spare (release 1.4), which have their own netlist, constraints, tile
# views and build folder, and the same flow. The spare base's configuration includes the top's and
# adds the spare stage after global placement.
TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_LEVEL   ?= xe_top
top_tile_level_xe_top     := xe_tile
top_tile_level_xe_top_160 := xe_tile_160
top_tile_level_xe_top_spare := xe_tile_spare
top_config_xe_top_spare := flow/spare/xe_top.mk
top_config_inputs_xe_top_spare := $(TOP_ROOT)/flow/xe_top/config.mk
top_sdc_inputs_xe_top_spare := $(TOP_ROOT)/constraints/xe_top/shift.sdc
top_place_inputs_xe_top_spare := $(TOP_ROOT)/flow/spare/xe_top_place.tcl $(TOP_ROOT)/flow/spare/spares.tcl
# Release 1.6 lays out its top anew: at 137.5 MHz as the spare base, around the spare tile, and at
# 160 MHz as the grade, around the grade's tile.
top_tile_level_xe_top_fix := xe_tile_spare
top_config_xe_top_fix := flow/fix/xe_top.mk
top_config_inputs_xe_top_fix := $(TOP_ROOT)/flow/xe_top/config.mk $(TOP_ROOT)/flow/spare/xe_top.mk
top_sdc_inputs_xe_top_fix := $(TOP_ROOT)/constraints/xe_top/shift.sdc
top_place_inputs_xe_top_fix := $(top_place_inputs_xe_top_spare)
top_tile_level_xe_top_fix_160 := xe_tile_160
top_config_xe_top_fix_160 := flow/fix/xe_top_160.mk
top_config_inputs_xe_top_fix_160 := $(TOP_ROOT)/flow/xe_top/config.mk
top_sdc_inputs_xe_top_fix_160 := $(TOP_ROOT)/constraints/xe_top/shift.sdc
# laypnr's repairs weigh area against period. At the grade's one-cycle SRAM reads the ECO stopped
# 0.29 ns short with most of the rows free (PNR_AREA_PER_PERIOD, 1 % of the period against 1.7 % of
# area by default), so the grade's top lets them spend more area on every stage.
top_tool_env_xe_top_fix_160 := PNR_AREA_PER_PERIOD=20
# Release 1.6's tops drive the tiles' ring_rst_n from a ring_clk register, and read the tile views
# written for that (views-1.6, tools/flow.mk).
top_tile_views_xe_top_fix := views-1.6
top_tile_views_xe_top_fix_160 := views-1.6
TOP_TOOL_ENV := $(top_tool_env_$(TOP_LEVEL))
TOP_TILE_LEVEL := $(or $(top_tile_level_$(TOP_LEVEL)),$(error TOP_LEVEL $(TOP_LEVEL) is not a level of the top))
TOP_BUILD   := $(TOP_ROOT)/build/$(TOP_LEVEL)
TOP_CONFIG  := $(TOP_ROOT)/$(or $(top_config_$(TOP_LEVEL)),flow/xe_top/config.mk)
TOP_THREADS ?= $(or $(NUM_CORES),8)
TOP_VARIANT ?= base
TOP_RESULTS  = $(TOP_BUILD)/results/ihp-sg13g2/xe_top/$(TOP_VARIANT)
TOP_LOGS     = $(TOP_BUILD)/logs/ihp-sg13g2/xe_top/$(TOP_VARIANT)
TOP_REPORTS  = $(TOP_BUILD)/reports/ihp-sg13g2/xe_top/$(TOP_VARIANT)

PLATFORM_DIR_IHP = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_REF         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS     = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# TILE VIEWS
# The hardened tile's abstract, GDS and Liberty from make views-tile, or with TOP_TILE=standin a
# stand-in of the tile floorplan's size, which has no layout and estimated timing.
TOP_TILE       ?= hardened
TILE_VIEWS_DIR := $(TOP_ROOT)/build/$(TOP_TILE_LEVEL)/$(or $(top_tile_views_$(TOP_LEVEL)),views)
ifeq ($(TOP_TILE),standin)
TOP_TILE_LEF      ?= $(TOP_BUILD)/placeholder/xe_tile.lef
TOP_TILE_SLOW_LIB ?= $(TOP_BUILD)/placeholder/xe_tile_slow.lib
TOP_TILE_FAST_LIB ?= $(TOP_BUILD)/placeholder/xe_tile_fast.lib
TOP_TILE_GDS      ?=
else
TOP_TILE_LEF      ?= $(TILE_VIEWS_DIR)/xe_tile.lef
TOP_TILE_SLOW_LIB ?= $(TILE_VIEWS_DIR)/xe_tile_slow.lib
TOP_TILE_FAST_LIB ?= $(TILE_VIEWS_DIR)/xe_tile_fast.lib
TOP_TILE_GDS      ?= $(TILE_VIEWS_DIR)/xe_tile.gds
endif

$(TOP_BUILD)/placeholder/xe_tile.lef $(TOP_BUILD)/placeholder/xe_tile_slow.lib $(TOP_BUILD)/placeholder/xe_tile_fast.lib &: $(TOP_ROOT)/flow/xe_top/tile_placeholder.tcl
	tclsh $< $(TOP_BUILD)/placeholder

$(TILE_VIEWS_DIR)/%:
	@echo "$@ is missing: run make views-tile first, or give TOP_TILE=standin"; exit 1

.PHONY: top-placeholder
top-placeholder: $(TOP_BUILD)/placeholder/xe_tile.lef

# SYNTHESIS
# The level-generic synthesis of tools/flow.mk, with xe_tile as a black box
TOP_SDC     ?= $(TOP_ROOT)/constraints/$(TOP_LEVEL)/func.sdc
TOP_NETLIST ?= $(TOP_ROOT)/build/synth/$(TOP_LEVEL)/netlist.v
# The level's constraints, with the shared ones that its modes source
TOP_SDC_FILES = $(sort $(wildcard $(TOP_ROOT)/constraints/$(TOP_LEVEL)/*.sdc) $(TOP_ROOT)/constraints/xe_top/common.sdc \
    $(top_sdc_inputs_$(TOP_LEVEL)))
TOP_CONFIG_FILE = signoff/$(TOP_LEVEL).toml

.PHONY: top-synth
top-synth: build/synth/$(TOP_LEVEL)/netlist.v

# LAYOUT
# The flow runs from the repository, since the constraints source their neighbours by relative path.
# The netlist and the SDC are laid into the flow's results when their content changes and named
# with -o, so the flow's own synthesis never runs and never dates the later stages.
TOP_ORFS = cd $(TOP_ROOT) && $(TOP_TOOL_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc \
    DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=$(TOP_VARIANT) \
    OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(TOP_THREADS) \
    SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
    TILE_LEF=$(TOP_TILE_LEF) TILE_SLOW_LIB=$(TOP_TILE_SLOW_LIB) TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) \
    TILE_GDS=$(TOP_TILE_GDS)
TOP_TILE_VIEWS = $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB) $(TOP_TILE_GDS)

# STAGE STAMPS
# The flow dates its stages by file time. It never sees the netlist, which -o hides from it, nor
# most hook scripts, so each stage keeps the sums of its own inputs. A change cleans that stage and
# every later one, and a new netlist or tile view restarts the layout at the floorplan.
TOP_STAMPS = $(TOP_BUILD)/stamps/$(TOP_VARIANT)
top_script = $(addprefix $(TOP_ROOT)/flow/xe_top/,$(1))
top_inputs_floorplan = $(TOP_NETLIST) $(TOP_SDC_FILES) $(TOP_CONFIG) $(top_config_inputs_$(TOP_LEVEL)) \
    $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB) \
    $(call top_script,floorplan.tcl pins.tcl rows.tcl pdn.tcl tracks.tcl routing_layers.tcl scan_swap.tcl)
top_inputs_place = $(call top_script,scan_stitch.tcl) $(top_place_inputs_$(TOP_LEVEL))
top_inputs_cts = $(call top_script,cts_prepare.tcl cts_repair.tcl report_clock.tcl)
top_inputs_grt = $(call top_script,global_route.tcl antennas.tcl)
top_inputs_final = $(TOP_TILE_GDS)
top_clean_floorplan = clean_floorplan clean_place clean_cts clean_route clean_finish
top_clean_place = clean_place clean_cts clean_route clean_finish
top_clean_cts = clean_cts clean_route clean_finish
top_clean_grt = clean_route clean_finish
top_clean_final = clean_finish
TOP_LAYOUT_VERSION := $(shell laypnr -version 2>&1 | head -1)

# $(1) stage
define top_stamp
	@mkdir -p $(TOP_STAMPS)
	@{ $(SHA) /dev/null $(top_inputs_$(1)); printf '%s\n' $(TOP_TILE) "$(TOP_LAYOUT_VERSION)" $(TOP_TOOL_ENV); } > $(TOP_STAMPS)/$(1).sha.new
	@if cmp -s $(TOP_STAMPS)/$(1).sha.new $(TOP_STAMPS)/$(1).sha; then rm $(TOP_STAMPS)/$(1).sha.new; else \
	    echo "top $(1): inputs changed, the layout restarts at $(1)"; \
	    $(TOP_ORFS) $(top_clean_$(1)) > /dev/null && mv $(TOP_STAMPS)/$(1).sha.new $(TOP_STAMPS)/$(1).sha; fi
endef

.PHONY: top-floorplan top-place top-report top-image top-cts top-grt top-route top-final top-final-image
top-floorplan: build/synth/$(TOP_LEVEL)/netlist.v $(TOP_TILE_VIEWS)
	mkdir -p $(TOP_RESULTS)
	$(call top_stamp,floorplan)
	[ -f $(TOP_RESULTS)/2_floorplan.odb ] || rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc
	cmp -s $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v || cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cmp -s $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc || cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) $(TOP_RESULTS)/2_floorplan.odb > $(TOP_BUILD)/floorplan-$(TOP_VARIANT).log 2>&1

# Global placement, the repair of slews and loads and the legal placement. The flow's optional
# timing repair after placement is not run: the clock tree stage starts from 3_place.odb and never
# reads its result. Timing is repaired behind the tree.
top-place: top-floorplan
	$(call top_stamp,place)
	$(TOP_ORFS) $(TOP_RESULTS)/3_place.odb > $(TOP_BUILD)/place-$(TOP_VARIANT).log 2>&1
	$(MAKE) -f $(TOP_ROOT)/tools/top.mk top-report top-image TOP_VARIANT=$(TOP_VARIANT) TOP_TILE=$(TOP_TILE)

# Placed timing at the slow corner, the grid, the keep-out and the routing estimate, then a DEF
# for the picture
TOP_REPORT_STAGE ?= 3_place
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

# CLOCK TREE
# The tree with the SRAM clock pins on the register tree, the timing repair behind it, and the
# clock arrivals of the top's registers, tiles and SRAMs
top-cts: top-place
	$(call top_stamp,cts)
	$(TOP_ORFS) $(TOP_RESULTS)/4_cts.odb > $(TOP_BUILD)/cts-$(TOP_VARIANT).log 2>&1
	grep '^clock ' $(TOP_LOGS)/4_1_cts.log > $(TOP_BUILD)/cts-$(TOP_VARIANT)-clock.rpt

# ROUTING
# Global routing with the tile pins' antenna diodes and its repairs, then detailed routing and fill
top-grt: top-cts
	$(call top_stamp,grt)
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb > $(TOP_BUILD)/grt-$(TOP_VARIANT).log 2>&1
	grep -h 'GRT-9010\|GRT-9011\|GRT-0018\|GRT-0012\|ANT-000[12]' $(TOP_LOGS)/5_1_grt.log > $(TOP_BUILD)/grt-$(TOP_VARIANT).rpt
	grep -h '^worst slack\|^tns' $(TOP_REPORTS)/5_global_route.rpt >> $(TOP_BUILD)/grt-$(TOP_VARIANT).rpt
	cat $(TOP_BUILD)/grt-$(TOP_VARIANT).rpt

top-route: top-grt
	$(TOP_ORFS) $(TOP_RESULTS)/5_route.odb > $(TOP_BUILD)/route-$(TOP_VARIANT).log 2>&1

# Final report, the DEF and the GDS merged with the SRAMs' and the tile's layouts
top-final: top-route
	$(call top_stamp,final)
	$(TOP_ORFS) $(TOP_RESULTS)/6_final.gds > $(TOP_BUILD)/final-$(TOP_VARIANT).log 2>&1
	$(MAKE) -f $(TOP_ROOT)/tools/top.mk top-final-image TOP_VARIANT=$(TOP_VARIANT) TOP_TILE=$(TOP_TILE)

# TIMING ECO
# Sign-off extracts the routed layout, and the ECO script repairs setup, limits, hold where it fails
# and lost port buffers on those parasitics, routes the touched nets again and fills. The result is
# the eco variant, whose final report and GDS the flow then writes, and which sign-off judges. It
# is redone when the routed layout, the constraints or the script change.
TOP_ECO_VARIANT      = eco
TOP_ECO_RESULTS      = $(TOP_BUILD)/results/ihp-sg13g2/xe_top/$(TOP_ECO_VARIANT)
TOP_ECO_REPORTS      = $(TOP_BUILD)/reports/ihp-sg13g2/xe_top/$(TOP_ECO_VARIANT)
TOP_ECO_SIGNOFF      = $(TOP_ROOT)/build/signoff/$(TOP_LEVEL).$(TOP_VARIANT)
# The spare base keeps more setup in hand, for the detours of later metal-only fixes.
top_eco_setup_margin_xe_top_spare := 0.4
top_eco_setup_margin_xe_top_fix := 0.4
TOP_ECO_SETUP_MARGIN ?= $(or $(top_eco_setup_margin_$(TOP_LEVEL)),0.1)
# Release 1.6's 160 MHz top: the ECO restored the port buffer of ant_tlast[2] after its repairs had
# left that port's path to g_fifo[2]'s s_tready at +0.108 ns, and the buffer's 0.18 ns took the
# routed top to -0.043 ns at the slow corner. That level repairs again after the port buffers.
top_eco_after_buffers_xe_top_fix_160 := 1
TOP_ECO_AFTER_BUFFERS ?= $(top_eco_after_buffers_$(TOP_LEVEL))
TOP_ECO_HOLD_MARGIN  ?= 0.05
TOP_ECO_STAMP        = $(TOP_STAMPS)/eco.sha
STDCELL_LIB_DIR      = $(PLATFORM_DIR_IHP)/lib

.PHONY: top-eco top-eco-report
top-eco: top-final
	@mkdir -p $(TOP_STAMPS)
	@{ $(SHA) $(TOP_RESULTS)/6_final.odb $(TOP_SDC_FILES) \
	    $(TOP_ROOT)/flow/xe_top/eco_timing.tcl $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB) $(TOP_TILE_GDS); \
	    printf '%s\n' $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_TOOL_ENV) $(TOP_ECO_AFTER_BUFFERS); } > $(TOP_ECO_STAMP).new
	@if cmp -s $(TOP_ECO_STAMP).new $(TOP_ECO_STAMP) && [ -f $(TOP_ECO_RESULTS)/6_final.gds ]; then \
	    rm $(TOP_ECO_STAMP).new; echo "top eco: up to date"; else \
	    rm -f $(TOP_ECO_STAMP) && $(MAKE) --no-print-directory -f $(TOP_ROOT)/tools/top.mk top-eco-run \
	        TOP_VARIANT=$(TOP_VARIANT) TOP_TILE=$(TOP_TILE) TOP_THREADS=$(TOP_THREADS) \
	    && mv $(TOP_ECO_STAMP).new $(TOP_ECO_STAMP); fi

top-eco-run:
	cd $(TOP_ROOT) && signoff run $(TOP_CONFIG_FILE) -D variant=$(TOP_VARIANT) --only parasitics \
	    --out $(TOP_ECO_SIGNOFF) -j $(TOP_THREADS) > $(TOP_BUILD)/eco-parasitics.log 2>&1 \
	    || { tail -5 $(TOP_BUILD)/eco-parasitics.log; exit 1; }
	rm -rf $(TOP_ECO_RESULTS) $(TOP_ECO_REPORTS) $(TOP_BUILD)/logs/ihp-sg13g2/xe_top/$(TOP_ECO_VARIANT)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_REPORTS)
	cd $(TOP_ROOT) && PLATFORM_DIR=$(PLATFORM_DIR_IHP) ECO_DB_IN=$(TOP_RESULTS)/6_final.odb \
	    ECO_DB_OUT=$(TOP_ECO_RESULTS)/6_1_fill.odb ECO_SDC=$(TOP_SDC) ECO_REPORT_DIR=$(TOP_ECO_REPORTS) \
	    ECO_SLOW_LIBS="$(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	        $(foreach name,$(SRAM_MASTERS),$(SRAM_REF)/lib/$(name)_slow_1p08V_125C.lib) $(TOP_TILE_SLOW_LIB)" \
	    ECO_FAST_LIBS="$(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	        $(foreach name,$(SRAM_MASTERS),$(SRAM_REF)/lib/$(name)_fast_1p32V_m55C.lib) $(TOP_TILE_FAST_LIB)" \
	    ECO_SLOW_SPEF=$(TOP_ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    ECO_FAST_SPEF=$(TOP_ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	    ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	    $(if $(TOP_ECO_AFTER_BUFFERS),ECO_REPAIR_AFTER_PORT_BUFFERS=1) \
	    FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" $(TOP_TOOL_ENV) \
	    laypnr -exit -no_init -threads $(TOP_THREADS) $(TOP_ROOT)/flow/xe_top/eco_timing.tcl \
	    > $(TOP_BUILD)/eco-$(TOP_VARIANT).log 2>&1 || { tail -20 $(TOP_BUILD)/eco-$(TOP_VARIANT).log; exit 1; }
	grep -h 'FLW-095\|^worst slack\|^tns\|DRT-0199\|ANT-000' $(TOP_BUILD)/eco-$(TOP_VARIANT).log | tail -14
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/tools/top.mk top-eco-report TOP_VARIANT=$(TOP_ECO_VARIANT) \
	    TOP_TILE=$(TOP_TILE) TOP_THREADS=$(TOP_THREADS)

top-eco-report:
	$(TOP_ORFS) do-6_final.sdc do-6_report do-gds > $(TOP_BUILD)/final-$(TOP_VARIANT).log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/final-$(TOP_VARIANT).log; exit 1; }
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/tools/top.mk top-final-image TOP_VARIANT=$(TOP_VARIANT) TOP_TILE=$(TOP_TILE)

# The routed top's picture is drawn into the build only; make image-top copies a reduced version
# into the documents, so that a build leaves the checkout unchanged.
top-final-image:
	cd $(TOP_BUILD) && QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_RESULTS)/6_final.def TOP_PNG=$(TOP_BUILD)/final.png \
	    TOP_LEFS="$(PLATFORM_DIR_IHP)/lef/sg13g2_tech.lef $(PLATFORM_DIR_IHP)/lef/sg13g2_stdcell.lef \
	    $(foreach name,$(SRAM_MASTERS),$(SRAM_REF)/lef/$(name).lef) $(TOP_TILE_LEF)" \
	    openroad -no_init -exit $(TOP_ROOT)/flow/xe_top/image.tcl > $(TOP_BUILD)/final-image.log 2>&1

# SIGN-OFF
# The whole run on the ECO layout; one such run at a time on a machine. It compares the main
# figures with runs/signoff.csv; RECORD=1 renews them instead, a deliberate step after a change
# that moves them, whose file is then committed.
.PHONY: signoff-top
signoff-top: top-eco
	cd $(TOP_ROOT) && signoff run $(TOP_CONFIG_FILE) --out build/signoff/$(TOP_LEVEL) -j $(TOP_THREADS) $(SIGNOFF_RECORD)

# POWER OF THE PLACED LAYOUT
# An estimate after the clock tree, before routing, for judging a change: the power check of the
# sign-off command is run on a DEF of 4_cts.odb only for the activity that it simulates on that
# netlist, and stops at extraction, which finds no routed wire. scripts/power_placed.tcl then
# prices the placed wires with the platform's layer RC, and the tiles count at the power of the
# tile's own whole run.
TOP_POWER_VARIANT = cts
TOP_POWER_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/xe_top/$(TOP_POWER_VARIANT)
TOP_POWER_SIGNOFF = $(TOP_ROOT)/build/signoff/$(TOP_LEVEL).$(TOP_POWER_VARIANT)
TOP_POWER_TILE    ?= $(TOP_ROOT)/build/signoff/$(TOP_TILE_LEVEL)

.PHONY: top-power-placed
top-power-placed: top-cts
	mkdir -p $(TOP_POWER_RESULTS)
	cd $(TOP_BUILD) && DB=$(TOP_RESULTS)/4_cts.odb DEF=$(TOP_POWER_RESULTS)/6_final.def \
	    laypnr -exit -no_init $(TOP_ROOT)/flow/xe_top/write_def.tcl > $(TOP_BUILD)/power-placed-def.log 2>&1
	-cd $(TOP_ROOT) && signoff run $(TOP_CONFIG_FILE) --only power -D variant=$(TOP_POWER_VARIANT) \
	    --out $(TOP_POWER_SIGNOFF) -j $(TOP_THREADS) > $(TOP_BUILD)/power-placed-activity.log 2>&1
	grep -q '^BENCH PASS' $(TOP_POWER_SIGNOFF)/activity/run.log
	test -s $(TOP_POWER_SIGNOFF)/activity/activity.tcl
	cd $(TOP_ROOT) && LEFS="$(PLATFORM_DIR_IHP)/lef/sg13g2_tech.lef $(PLATFORM_DIR_IHP)/lef/sg13g2_stdcell.lef \
	    $(foreach name,$(SRAM_MASTERS),$(SRAM_REF)/lef/$(name).lef) $(TOP_TILE_LEF)" \
	    DEF=$(TOP_POWER_RESULTS)/6_final.def SDC=$(TOP_SDC) RC=$(PLATFORM_DIR_IHP)/setRC.tcl \
	    LIBS="$(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    $(foreach name,$(SRAM_MASTERS),$(SRAM_REF)/lib/$(name)_typ_1p20V_25C.lib) $(TILE_VIEWS_DIR)/xe_tile_typ.lib" \
	    ACTIVITY=$(TOP_POWER_SIGNOFF)/activity/activity.tcl OUT=$(TOP_BUILD)/power-placed.tsv \
	    openroad -exit -no_init -threads $(TOP_THREADS) scripts/power_placed.tcl > $(TOP_BUILD)/power-placed.log 2>&1 \
	    || { tail -5 $(TOP_BUILD)/power-placed.log; exit 1; }
	cd $(TOP_ROOT) && python3 scripts/power_table.py --placed $(TOP_BUILD)/power-placed.log $(TOP_POWER_TILE) \
	    --label "Placed" | tee $(TOP_BUILD)/power-placed.rst

# RELEASE 1.2 ECO
# Status bit 5 added to release 1.1's routed top after its timing ECO, by a script that edits that
# database, on the parasitics that sign-off extracts from it. The flow then writes the final report,
# netlist, parasitics and GDS of the stall variant. Redone when the routed top, the constraints, the
# script or the tile's views change.
TOP_STALL_VARIANT     = stall
TOP_STALL_RESULTS     = $(TOP_BUILD)/results/ihp-sg13g2/xe_top/$(TOP_STALL_VARIANT)
TOP_STALL_REPORTS     = $(TOP_BUILD)/reports/ihp-sg13g2/xe_top/$(TOP_STALL_VARIANT)
TOP_STALL_SIGNOFF     = $(TOP_ROOT)/build/signoff/xe_top.eco
TOP_STALL_HOLD_MARGIN ?= 0.05
TOP_STALL_STAMP       = $(TOP_STAMPS)/stall.sha

.PHONY: top-stall top-stall-run
top-stall: top-eco
	@mkdir -p $(TOP_STAMPS)
	@{ $(SHA) $(TOP_ECO_RESULTS)/6_final.odb $(wildcard $(TOP_ROOT)/constraints/xe_top/*.sdc) \
	    $(TOP_ROOT)/flow/xe_top/eco_stall.tcl $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB) $(TOP_TILE_GDS); \
	    printf '%s\n' $(TOP_STALL_HOLD_MARGIN) "$(TOP_LAYOUT_VERSION)"; } > $(TOP_STALL_STAMP).new
	@if cmp -s $(TOP_STALL_STAMP).new $(TOP_STALL_STAMP) && [ -f $(TOP_STALL_RESULTS)/6_final.gds ]; then \
	    rm $(TOP_STALL_STAMP).new; echo "top stall: up to date"; else \
	    rm -f $(TOP_STALL_STAMP) && $(MAKE) --no-print-directory -f $(TOP_ROOT)/tools/top.mk top-stall-run \
	        TOP_TILE=$(TOP_TILE) TOP_THREADS=$(TOP_THREADS) \
	    && mv $(TOP_STALL_STAMP).new $(TOP_STALL_STAMP); fi

top-stall-run:
	cd $(TOP_ROOT) && signoff run signoff/xe_top.toml --only parasitics --out $(TOP_STALL_SIGNOFF) -j $(TOP_THREADS) \
	    > $(TOP_BUILD)/stall-parasitics.log 2>&1 || { tail -5 $(TOP_BUILD)/stall-parasitics.log; exit 1; }
	rm -rf $(TOP_STALL_RESULTS) $(TOP_STALL_REPORTS) $(TOP_BUILD)/logs/ihp-sg13g2/xe_top/$(TOP_STALL_VARIANT)
	mkdir -p $(TOP_STALL_RESULTS) $(TOP_STALL_REPORTS)
	cd $(TOP_ROOT) && PLATFORM_DIR=$(PLATFORM_DIR_IHP) ECO_DB_IN=$(TOP_ECO_RESULTS)/6_final.odb \
	    ECO_DB_OUT=$(TOP_STALL_RESULTS)/6_1_fill.odb ECO_SDC=$(TOP_SDC) \
	    ECO_SHIFT_SDC=$(TOP_ROOT)/constraints/xe_top/shift.sdc ECO_REPORT_DIR=$(TOP_STALL_REPORTS) \
	    ECO_SLOW_LIBS="$(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	        $(foreach name,$(SRAM_MASTERS),$(SRAM_REF)/lib/$(name)_slow_1p08V_125C.lib) $(TOP_TILE_SLOW_LIB)" \
	    ECO_FAST_LIBS="$(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	        $(foreach name,$(SRAM_MASTERS),$(SRAM_REF)/lib/$(name)_fast_1p32V_m55C.lib) $(TOP_TILE_FAST_LIB)" \
	    ECO_SLOW_SPEF=$(TOP_STALL_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    ECO_FAST_SPEF=$(TOP_STALL_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	    ECO_HOLD_MARGIN=$(TOP_STALL_HOLD_MARGIN) \
	    laypnr -exit -no_init -threads $(TOP_THREADS) $(TOP_ROOT)/flow/xe_top/eco_stall.tcl \
	    > $(TOP_BUILD)/stall.log 2>&1 || { tail -20 $(TOP_BUILD)/stall.log; exit 1; }
	grep -h 'FLW-096\|DRT-0199\|ANT-000' $(TOP_BUILD)/stall.log
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/5_route.sdc $(TOP_STALL_RESULTS)/
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/tools/top.mk top-eco-report TOP_VARIANT=$(TOP_STALL_VARIANT) \
	    TOP_TILE=$(TOP_TILE) TOP_THREADS=$(TOP_THREADS)
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/tools/top.mk top-stall-image TOP_TILE=$(TOP_TILE)

# The ECO's cells marked in the part of the routed top that holds them, drawn into the build only
TOP_STALL_CELLS = eco_stall_* u_front.u_reader.flag_stall* g_flag_sync*3*
TOP_STALL_AREA  = 1150 540 1950 700

.PHONY: top-stall-image
top-stall-image:
	cd $(TOP_BUILD) && QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_STALL_RESULTS)/6_final.def \
	    ECO_PNG=$(TOP_BUILD)/stall_cells.png ECO_MARKS=$(TOP_BUILD)/stall_cells.marks \
	    ECO_CELLS="$(TOP_STALL_CELLS)" ECO_AREA="$(TOP_STALL_AREA)" \
	    TOP_LEFS="$(PLATFORM_DIR_IHP)/lef/sg13g2_tech.lef $(PLATFORM_DIR_IHP)/lef/sg13g2_stdcell.lef \
	    $(foreach name,$(SRAM_MASTERS),$(SRAM_REF)/lef/$(name).lef) $(TOP_TILE_LEF)" \
	    openroad -no_init -exit $(TOP_ROOT)/flow/xe_top/image_eco.tcl > $(TOP_BUILD)/stall-image.log 2>&1 \
	    || { tail -5 $(TOP_BUILD)/stall-image.log; exit 1; }
	convert $(TOP_BUILD)/stall_cells.png -fill none -stroke yellow -strokewidth 4 \
	    -draw "$$(cat $(TOP_BUILD)/stall_cells.marks)" $(TOP_BUILD)/stall_cells_marked.png

# The whole run of release 1.2's top, on the patched RTL and bench and the ECO's layout
.PHONY: signoff-top-stall
signoff-top-stall: top-stall
	$(MAKE) --no-print-directory -C $(TOP_ROOT) eco-sources synth-top-stall
	cd $(TOP_ROOT) && signoff run signoff/xe_top_stall.toml --out build/signoff/xe_top_stall -j $(TOP_THREADS) $(SIGNOFF_RECORD)

# ANTENNA INPUTS TO READY
# The worst path from each antenna's inputs to its FIFO's ready register at the slow corner, on
# sign-off's export and extraction of the level's whole run
TOP_READY_SIGNOFF ?= $(TOP_ROOT)/build/signoff/$(TOP_LEVEL)
TOP_READY_OUT ?= $(TOP_ROOT)/build/records/$(TOP_LEVEL).ready.tsv

.PHONY: ready-paths
ready-paths:
	@mkdir -p $(dir $(TOP_READY_OUT))
	cd $(TOP_ROOT) && LIBERTY="$(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(foreach name,$(SRAM_MASTERS),$(SRAM_REF)/lib/$(name)_slow_1p08V_125C.lib) $(TOP_TILE_SLOW_LIB)" \
	    NETLIST=$(TOP_READY_SIGNOFF)/layout/final.v SPEF=$(TOP_READY_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    SDC=$(TOP_SDC) OUT=$(TOP_READY_OUT) \
	    laypnr -no_init -exit -threads $(TOP_THREADS) scripts/ready_paths.tcl > $(TOP_READY_OUT:.tsv=.log) 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(TOP_READY_OUT:.tsv=.log); exit 1; }
	grep '^antenna [0-7]:' $(TOP_READY_OUT:.tsv=.log)

# The routed spare top with its spare cells marked, drawn into the build only
TOP_SPARE_CELLS = spare_*
TOP_SPARE_AREA  = 0 0 2450.40 1711.50

.PHONY: top-spare-image
top-spare-image:
	cd $(TOP_BUILD) && QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_ECO_RESULTS)/6_final.def \
	    ECO_PNG=$(TOP_BUILD)/spare_cells.png ECO_MARKS=$(TOP_BUILD)/spare_cells.marks \
	    ECO_CELLS="$(TOP_SPARE_CELLS)" ECO_AREA="$(TOP_SPARE_AREA)" \
	    TOP_LEFS="$(PLATFORM_DIR_IHP)/lef/sg13g2_tech.lef $(PLATFORM_DIR_IHP)/lef/sg13g2_stdcell.lef \
	    $(foreach name,$(SRAM_MASTERS),$(SRAM_REF)/lef/$(name).lef) $(TOP_TILE_LEF)" \
	    openroad -no_init -exit $(TOP_ROOT)/flow/xe_top/image_eco.tcl > $(TOP_BUILD)/spare-image.log 2>&1 \
	    || { tail -5 $(TOP_BUILD)/spare-image.log; exit 1; }
	convert $(TOP_BUILD)/spare_cells.png -fill none -stroke yellow -strokewidth 6 \
	    -draw "$$(cat $(TOP_BUILD)/spare_cells.marks)" $(TOP_BUILD)/spare_cells_marked.png

# Release 1.5's fixed top with the spares that its fix wired marked apart from the unused ones,
# drawn into the build only. The picture script marks one set of cells, so it runs once for every
# spare and once for the used ones, whose picture is not kept; the unused spares are the marks of
# the first run that the second lacks.
TOP_CLEAR_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/xe_top/clear
TOP_CLEAR_PICK    = $(TOP_BUILD)/objects/ihp-sg13g2/xe_top/clear/eco_metal/pick.sh
top_clear_image   = cd $(TOP_BUILD) && QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_CLEAR_RESULTS)/6_final.def \
    ECO_PNG=$(TOP_BUILD)/$(1).png ECO_MARKS=$(TOP_BUILD)/$(1).marks ECO_CELLS="$(2)" ECO_AREA="$(TOP_SPARE_AREA)" \
    TOP_LEFS="$(PLATFORM_DIR_IHP)/lef/sg13g2_tech.lef $(PLATFORM_DIR_IHP)/lef/sg13g2_stdcell.lef \
    $(foreach name,$(SRAM_MASTERS),$(SRAM_REF)/lef/$(name).lef) $(TOP_TILE_LEF)" \
    openroad -no_init -exit $(TOP_ROOT)/flow/xe_top/image_eco.tcl > $(TOP_BUILD)/$(1).log 2>&1 \
    || { tail -5 $(TOP_BUILD)/$(1).log; exit 1; }

.PHONY: top-clear-image
top-clear-image:
	@for file in $(TOP_CLEAR_RESULTS)/6_final.def $(TOP_CLEAR_PICK); do \
	    [ -f $$file ] || { echo "FAIL  missing input $$file"; exit 1; }; done
	$(call top_clear_image,clear_spares,$(TOP_SPARE_CELLS))
	. $(TOP_CLEAR_PICK) && $(call top_clear_image,clear_used,$$ECO_SPARES)
	rm $(TOP_BUILD)/clear_used.png
	grep -vxF -f $(TOP_BUILD)/clear_used.marks $(TOP_BUILD)/clear_spares.marks > $(TOP_BUILD)/clear_unused.marks
	@echo "spares marked: $$(wc -l < $(TOP_BUILD)/clear_used.marks) used, $$(wc -l < $(TOP_BUILD)/clear_unused.marks) unused"
	convert $(TOP_BUILD)/clear_spares.png -fill none -stroke yellow -strokewidth 6 \
	    -draw "$$(cat $(TOP_BUILD)/clear_unused.marks)" -stroke red -strokewidth 10 \
	    -draw "$$(cat $(TOP_BUILD)/clear_used.marks)" $(TOP_BUILD)/clear_spares_marked.png
