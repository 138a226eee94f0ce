# Tool rules: synthesis by gatesyn, layout by laypnr inside OpenROAD-flow-scripts.

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SYNTH_THREADS ?= 8
NUM_CORES ?= 8
SHA := sha256sum

# CONTENT STAMPS
# A stamp holds the sums of a stage's inputs and its settings, and is rewritten only when they
# change, so a stage reruns on new content and never on a new date alone. Each make writes its sums
# to a file of its own, so that two makes that check one stamp at once never read each other's half
# written file.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { $(SHA) $(1); printf '%s\n' $(2); } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: FORCE
FORCE:

.NOTINTERMEDIATE:

# LEVELS
# A level's top module and sources come from designs/LEVEL.json where it exists. A speed grade is a
# level of its own, with its own constraints, synthesis and build folder, which shares the flow
# scripts and the layout's design name of the level that it grades.
level_flow = $(or $($(1)_FLOW),flow/$(1))
level_design = $(or $($(1)_DESIGN),$(1))
level_sdc_files = $(or $($(1)_SDC_FILES),$(wildcard constraints/$(1)/*.sdc))
# A level may give the flow a configuration of its own that includes its flow's, with more scripts.
level_config = $(or $($(1)_CONFIG),$(call level_flow,$(1))/config.mk)
json_list = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d.get(sys.argv[2], [])) if isinstance(d.get(sys.argv[2]), list) else d.get(sys.argv[2], ""))' $(1) $(2) 2>/dev/null)

xe_tile_FILES ?= $(if $(wildcard designs/xe_tile.json),$(call json_list,designs/xe_tile.json,files),\
	rtl/xe_sync.sv rtl/xe_reset_sync.sv rtl/xe_clock_gate.sv rtl/xe_tile_ring.sv rtl/xe_baseline_unit.sv rtl/xe_tile.sv)
xe_tile_TOP ?= xe_tile
# The balanced goal leaves the tile's stage-6 accumulate path 0.5 ns short before layout repair,
# and the speed goal meets it for 4% more area.
xe_tile_GOAL ?= speed
xe_tile_BLACKBOXES ?=
xe_tile_MACROS ?=

xe_top_FILES ?= $(call json_list,designs/xe_top.json,files)
xe_top_TOP ?= $(call json_list,designs/xe_top.json,top)
xe_top_BLACKBOXES ?= xe_tile
# At the top the speed goal chases a 3 ns period for 13% more cells, while the balanced goal
# misses by 0.01 ns before layout repair (dump_tready to the output stage's word index).
xe_top_GOAL ?= balanced
xe_top_MACROS ?= RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Release 1.2's top: release 1.1's RTL with the ECO's patch, from the copies in build/eco, under
# the top's constraints and settings
xe_top_stall_FILES ?= $(addprefix build/eco/,$(xe_top_FILES))
xe_top_stall_TOP ?= $(xe_top_TOP)
xe_top_stall_BLACKBOXES ?= $(xe_top_BLACKBOXES)
xe_top_stall_GOAL ?= $(xe_top_GOAL)
xe_top_stall_MACROS ?= $(xe_top_MACROS)
xe_top_stall_SDC ?= constraints/xe_top/func.sdc
xe_top_stall_SDC_FILES ?= $(wildcard constraints/xe_top/*.sdc)

# Release 1.3: the 160 MHz grade of release 1.2. Its tile is built from the patched copies, which
# hold the tile's RTL unchanged, under the grade's clock and the tile's shared constraints.
xe_tile_160_FILES ?= $(addprefix build/eco/,$(xe_tile_FILES))
xe_tile_160_TOP ?= $(xe_tile_TOP)
xe_tile_160_GOAL ?= $(xe_tile_GOAL)
xe_tile_160_BLACKBOXES ?=
xe_tile_160_MACROS ?=
xe_tile_160_FLOW ?= flow/xe_tile
xe_tile_160_DESIGN ?= xe_tile
xe_tile_160_SDC_FILES ?= $(wildcard constraints/xe_tile_160/*.sdc) constraints/xe_tile/common.sdc

# The grade's top: release 1.2's patched RTL, as for xe_top_stall, under the grade's clock
xe_top_160_FILES ?= $(xe_top_stall_FILES)
xe_top_160_TOP ?= $(xe_top_TOP)
xe_top_160_BLACKBOXES ?= $(xe_top_BLACKBOXES)
xe_top_160_GOAL ?= $(xe_top_GOAL)
xe_top_160_MACROS ?= $(xe_top_MACROS)
xe_top_160_FLOW ?= flow/xe_top
xe_top_160_DESIGN ?= xe_top
xe_top_160_SDC_FILES ?= $(wildcard constraints/xe_top_160/*.sdc) constraints/xe_top/common.sdc

# Release 1.4: release 1.2's function at its clock, both levels laid out anew with spare cells. The
# tile runs the tile's flow through a configuration that adds the spare stage after global placement.
SPARE_FLOW_SCRIPTS := $(wildcard flow/spare/spares.tcl)
xe_tile_spare_FILES ?= $(xe_tile_160_FILES)
xe_tile_spare_TOP ?= $(xe_tile_TOP)
xe_tile_spare_GOAL ?= $(xe_tile_GOAL)
xe_tile_spare_BLACKBOXES ?=
xe_tile_spare_MACROS ?=
xe_tile_spare_FLOW ?= flow/xe_tile
xe_tile_spare_DESIGN ?= xe_tile
xe_tile_spare_CONFIG ?= flow/spare/xe_tile.mk
xe_tile_spare_FLOW_INPUTS ?= flow/spare/xe_tile.mk flow/spare/xe_tile_place.tcl $(SPARE_FLOW_SCRIPTS)
xe_tile_spare_SDC_FILES ?= $(wildcard constraints/xe_tile_spare/*.sdc) $(wildcard constraints/xe_tile/*.sdc)
# gatesyn lets an SDC read files in its own folder only, so under the level's own func.sdc it skips
# the tile's common.sdc (SDC-002) and builds without port delays or margins. Synthesis reads the
# tile's func.sdc, which gives the same clocks, and the layout keeps the level's own.
xe_tile_spare_SDC ?= constraints/xe_tile/func.sdc

# The spare top: release 1.2's patched RTL under release 1.2's clock, around the spare tile
xe_top_spare_FILES ?= $(xe_top_stall_FILES)
xe_top_spare_TOP ?= $(xe_top_TOP)
xe_top_spare_BLACKBOXES ?= $(xe_top_BLACKBOXES)
xe_top_spare_GOAL ?= $(xe_top_GOAL)
xe_top_spare_MACROS ?= $(xe_top_MACROS)
xe_top_spare_FLOW ?= flow/xe_top
xe_top_spare_DESIGN ?= xe_top
xe_top_spare_SDC_FILES ?= $(wildcard constraints/xe_top_spare/*.sdc) $(wildcard constraints/xe_top/*.sdc)
# As for the spare tile, synthesis reads the top's func.sdc, so that it follows the top's common.sdc.
xe_top_spare_SDC ?= constraints/xe_top/func.sdc

# Release 1.5: release 1.2's patched RTL with the flags' clear, from the copies in build/clear. Its
# netlist is the reference of the metal-only fix's equivalence and is never laid out. Synthesis reads
# the top's func.sdc, as for the spare top.
xe_top_clear_FILES ?= $(addprefix build/clear/,$(xe_top_FILES))
xe_top_clear_TOP ?= $(xe_top_TOP)
xe_top_clear_BLACKBOXES ?= $(xe_top_BLACKBOXES)
xe_top_clear_GOAL ?= $(xe_top_GOAL)
xe_top_clear_MACROS ?= $(xe_top_MACROS)
xe_top_clear_SDC ?= constraints/xe_top/func.sdc
xe_top_clear_SDC_FILES ?= $(xe_top_spare_SDC_FILES)

# Release 1.6: release 1.5's function with the ring reset taken at ring_clk edges and the SRAM reads
# timed in one cycle, from the copies in build/fix, around release 1.4's spare tile; and its 160 MHz
# grade, release 1.3's function with the same change, from the copies in build/fix-160, around release
# 1.3's tile. Synthesis reads each level's own func.sdc, as the 160 MHz grade's does.
xe_top_fix_FILES ?= $(addprefix build/fix/,$(xe_top_FILES))
xe_top_fix_TOP ?= $(xe_top_TOP)
xe_top_fix_BLACKBOXES ?= $(xe_top_BLACKBOXES)
xe_top_fix_GOAL ?= $(xe_top_GOAL)
xe_top_fix_MACROS ?= $(xe_top_MACROS)
xe_top_fix_FLOW ?= flow/xe_top
xe_top_fix_DESIGN ?= xe_top
xe_top_fix_SDC_FILES ?= $(wildcard constraints/xe_top_fix/*.sdc) $(wildcard constraints/xe_top/*.sdc)
xe_top_fix_160_FILES ?= $(addprefix build/fix-160/,$(xe_top_FILES))
xe_top_fix_160_TOP ?= $(xe_top_TOP)
xe_top_fix_160_BLACKBOXES ?= $(xe_top_BLACKBOXES)
xe_top_fix_160_GOAL ?= $(xe_top_GOAL)
xe_top_fix_160_MACROS ?= $(xe_top_MACROS)
xe_top_fix_160_FLOW ?= flow/xe_top
xe_top_fix_160_DESIGN ?= xe_top
xe_top_fix_160_SDC_FILES ?= $(wildcard constraints/xe_top_fix_160/*.sdc) $(wildcard constraints/xe_top/*.sdc)

# LIBRARIES
STDCELL_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
macro_slow = $(foreach m,$(1),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
macro_fast = $(foreach m,$(1),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
macro_lef = $(foreach m,$(1),$(SRAM_DIR)/lef/$(m).lef)
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# Scan twins are put in after the floorplan, and the kit bars its own list.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
	sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1

# SYNTHESIS
# Release 1.4 is laid out from release 1.2's netlists: the tile's, which release 1.2 keeps from 1.1,
# and the resynthesized patched top of release 1.2's ECO, so the spare levels copy them.
SYNTH_COPIED := xe_tile_spare=xe_tile xe_top_spare=xe_top_stall
define synth_copy
build/synth/$(1)/netlist.v: build/synth/$(2)/netlist.v
	@mkdir -p build/synth/$(1)
	cp build/synth/$(2)/netlist.v build/synth/$(2)/cells.txt build/synth/$(2)/counts.txt build/synth/$(1)/
	@echo "$(1): the netlist of $(2)"; cat build/synth/$(1)/counts.txt

endef
$(foreach pair,$(SYNTH_COPIED),$(eval $(call synth_copy,$(word 1,$(subst =, ,$(pair))),$(word 2,$(subst =, ,$(pair))))))

synth_env = SYNTH_LEVEL=$(1) SYNTH_TOP=$($(1)_TOP) SYNTH_OUT=build/synth/$(1) \
	SYNTH_FILES="$($(1)_FILES)" SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	SYNTH_SDC=$(or $($(1)_SDC),constraints/$(1)/func.sdc) SYNTH_GOAL=$($(1)_GOAL) \
	SYNTH_LIBERTY="$(STDCELL_SLOW) $(call macro_slow,$($(1)_MACROS))" \
	SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $(call macro_lef,$($(1)_MACROS))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS)

build/synth/%/inputs.sha: FORCE
	$(call stamp,$($*_FILES) $(call level_sdc_files,$*) tools/synth.tcl,$(call synth_env,$*) $(shell gatesyn --version 2>&1 | tail -1))

build/synth/%/netlist.v: build/synth/%/inputs.sha
	@rm -rf build/synth/$*/stages
	$(call synth_env,$*) gatesyn tools/synth.tcl > build/synth/$*/synth.log 2>&1 \
		|| { tail -30 build/synth/$*/synth.log; exit 1; }
	@awk '/ sg13g2_/ { all += $$1; if ($$3 ~ /^sg13g2_(buf|tie)/) spare += $$1; if ($$3 ~ /^sg13g2_inv/) inverters += $$1 } \
		END { printf "cells %d, without buffers and ties %d, of which inverters %d\n", all, all - spare, inverters }' \
		build/synth/$*/cells.txt | tee build/synth/$*/counts.txt

# LAYOUT
# OpenROAD-flow-scripts runs the stages with laypnr in place of openroad. The netlist and the SDC
# are laid into the flow's results by hand and named with -o, so the flow's own synthesis never runs.
LAYOUT_TOOL := /usr/local/bin/laypnr
# The tree builder's own bound on skew, which the level's CTS_MAX_SKEW sets
LAYOUT_FLOW_ARGS := CTS_SKEW_OPTION=-max_skew
PICTURE_TOOL := openroad
orfs_results = build/$(1)/results/ihp-sg13g2/$(call level_design,$(1))/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile XE_LEVEL=$(1) \
	DESIGN_CONFIG=$(CURDIR)/$(call level_config,$(1)) WORK_HOME=$(CURDIR)/build/$(1) FLOW_VARIANT=base \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(NUM_CORES) $(LAYOUT_FLOW_ARGS) \
	-o $(CURDIR)/$(call orfs_results,$(1))/1_2_yosys.v -o $(CURDIR)/$(call orfs_results,$(1))/1_2_yosys.sdc
layout_run = $(LAYOUT_TOOL) -exit -no_init -threads $(NUM_CORES)

# The views' script is no input of the layout, and a change to it redoes only the views.
build/%/floorplan.sha: FORCE build/synth/%/netlist.v
	$(call stamp,build/synth/$*/netlist.v $(call level_sdc_files,$*) \
		$(filter-out $(call level_flow,$*)/views.tcl,$(wildcard $(call level_flow,$*)/*)) $($*_FLOW_INPUTS),\
		$* $(LAYOUT_TOOL) $(NUM_CORES) $(LAYOUT_FLOW_ARGS) $(shell $(LAYOUT_TOOL) -version 2>&1 | head -1))

build/%/floorplan.done: build/%/floorplan.sha build/synth/%/netlist.v
	@mkdir -p $(call orfs_results,$*)
	cp build/synth/$*/netlist.v $(call orfs_results,$*)/1_2_yosys.v
	cp constraints/$*/func.sdc $(call orfs_results,$*)/1_2_yosys.sdc
	$(call orfs,$*) clean_floorplan clean_place > /dev/null
	$(call orfs,$*) floorplan > build/$*/floorplan.log 2>&1 || { tail -40 build/$*/floorplan.log; exit 1; }
	touch $@

build/%/place.done: build/%/floorplan.done
	$(call orfs,$*) clean_place > /dev/null
	$(call orfs,$*) place > build/$*/place.log 2>&1 || { tail -40 build/$*/place.log; exit 1; }
	PLACED_DB=$(call orfs_results,$*)/3_place.odb REPORT_DIR=build/$* \
		LIBERTY="$(STDCELL_SLOW) $(call macro_slow,$($*_MACROS))" SDC=constraints/$*/func.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) \
		$(layout_run) $(call level_flow,$*)/report_place.tcl > build/$*/report_place.log 2>&1 \
		|| { tail -40 build/$*/report_place.log; exit 1; }
	DEF=build/$*/place.def IMAGE=build/$*/place.png \
		LEF="$(TECH_LEF) $(CELL_LEF) $(call macro_lef,$($*_MACROS))" QT_QPA_PLATFORM=offscreen \
		$(PICTURE_TOOL) -exit -no_init $(call level_flow,$*)/picture.tcl > build/$*/picture.log 2>&1 \
		|| { tail -20 build/$*/picture.log; exit 1; }
	@cat build/$*/place_summary.txt
	touch $@

# Timing and clock reports of a stage's database: level, script, database, report, more settings
orfs_logs = build/$(1)/logs/ihp-sg13g2/$(1)/base
define stage_report
	DB=$(call orfs_results,$(1))/$(3).odb SDC=constraints/$(1)/func.sdc REPORT=build/$(1)/$(4).rpt \
		LIB_SLOW=$(STDCELL_SLOW) LIB_FAST=$(STDCELL_FAST) PLATFORM_DIR=$(PLATFORM_DIR) $(5) \
		$(layout_run) $(call level_flow,$(1))/$(2).tcl > build/$(1)/$(4).log 2>&1 || { tail -20 build/$(1)/$(4).log; exit 1; }
endef

# The stages after placement run in the flow one after the other. Each is cleaned first, so that
# the flow never takes an older result for a newer one.
build/%/cts.done: build/%/place.done
	$(call orfs,$*) clean_cts > /dev/null
	$(call orfs,$*) cts > build/$*/cts.log 2>&1 || { tail -40 build/$*/cts.log; exit 1; }
	$(call stage_report,$*,report_stage,4_1_cts,cts_timing)
	$(call stage_report,$*,report_clock,4_1_cts,cts_clock)
	@cat build/$*/cts_timing.rpt build/$*/cts_clock.rpt
	touch $@

build/%/grt.done: build/%/cts.done
	$(call orfs,$*) clean_route > /dev/null
	$(call orfs,$*) grt > build/$*/grt.log 2>&1 || { tail -40 build/$*/grt.log; exit 1; }
	$(call stage_report,$*,report_stage,5_1_grt,grt_timing,ROUTED=1)
	@grep -h 'GRT-9038\|GRT-0018' $(call orfs_logs,$*)/5_1_grt.log | tail -3
	@cat build/$*/grt_timing.rpt
	touch $@

build/%/route.done: build/%/grt.done
	$(call orfs,$*) route > build/$*/route.log 2>&1 || { tail -40 build/$*/route.log; exit 1; }
	touch $@

build/%/final.done: build/%/route.done
	$(call orfs,$*) clean_finish > /dev/null
	$(call orfs,$*) finish > build/$*/final.log 2>&1 || { tail -40 build/$*/final.log; exit 1; }
	DEF=$(call orfs_results,$*)/6_final.def IMAGE=build/$*/final.png \
		LEF="$(TECH_LEF) $(CELL_LEF) $(call macro_lef,$($*_MACROS))" QT_QPA_PLATFORM=offscreen \
		$(PICTURE_TOOL) -exit -no_init $(call level_flow,$*)/picture.tcl > build/$*/final_picture.log 2>&1 \
		|| { tail -20 build/$*/final_picture.log; exit 1; }
	$(call stage_report,$*,report_stage,6_final,final_timing,SPEF=$(call orfs_results,$*)/6_final.spef)
	$(call stage_report,$*,report_clock,6_final,final_clock,SPEF=$(call orfs_results,$*)/6_final.spef)
	LEF="$(TECH_LEF) $(CELL_LEF) $(call macro_lef,$($*_MACROS))" DEF=$(call orfs_results,$*)/6_final.def \
		REPORT=build/$*/final_scan.rpt $(layout_run) $(call level_flow,$*)/report_scan.tcl > build/$*/final_scan.log 2>&1 \
		|| { cat build/$*/final_scan.rpt; exit 1; }
	@cat build/$*/final_timing.rpt build/$*/final_clock.rpt build/$*/final_scan.rpt
	touch $@

# HAND-OFF VIEWS
# Abstract, GDS, and Liberty and SPEF for each corner, named after the level's design (xe_tile for
# every grade of the tile). The parasitics are sign-off's own extraction
# of the routed tile, run on its own with --only, so that the views and flat timing see the same
# wires. Each corner's Liberty is written in a session of its own from the routed tile's
# constraints without their input driving cells. The views are built in a folder beside the old
# ones and exchanged with them in one rename, so that a reader never meets half a set.
STDCELL_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
view_liberty_slow := $(STDCELL_SLOW)
view_liberty_typ := $(STDCELL_TYP)
view_liberty_fast := $(STDCELL_FAST)
view_parasitics_slow := slow_1p08V_125C
view_parasitics_typ := typ_1p20V_25C
view_parasitics_fast := fast_1p32V_m40C
view_signoff = build/signoff/$(1)-views
define view_corner
	cp $(call view_signoff,$(1))/parasitics/$(view_parasitics_$(2)).spef build/$(1)/views.new/$(call level_design,$(1))_$(2).spef
	LEF="$(TECH_LEF) $(CELL_LEF) $(call macro_lef,$($(1)_MACROS))" DEF=$(call orfs_results,$(1))/6_final.def \
		VIEW_SDC=build/$(1)/views.new/$(call level_design,$(1)).sdc VIEW_DIR=build/$(1)/views.new \
		CORNER=$(2) LIBERTY="$(view_liberty_$(2))" SPEF=build/$(1)/views.new/$(call level_design,$(1))_$(2).spef \
		$(if $(filter slow,$(2)),WRITE_LEF=1) \
		$(layout_run) $(call level_flow,$(1))/views.tcl > build/$(1)/views.new/$(2).log 2>&1 \
		|| { tail -20 build/$(1)/views.new/$(2).log; exit 1; }

endef

.SECONDEXPANSION:
build/%/views.done: build/%/final.done $$(call level_flow,$$*)/views.tcl
	@rm -rf build/$*/views.new && mkdir -p build/$*/views.new
	signoff run signoff/$*.toml --only parasitics --out $(call view_signoff,$*) -j $(NUM_CORES) \
		> build/$*/views.new/parasitics.log 2>&1 || { tail -20 build/$*/views.new/parasitics.log; exit 1; }
	grep -v '^set_driving_cell' $(call orfs_results,$*)/6_final.sdc > build/$*/views.new/$(call level_design,$*).sdc
	cp $(call orfs_results,$*)/6_final.gds build/$*/views.new/$(call level_design,$*).gds
	$(foreach corner,slow typ fast,$(call view_corner,$*,$(corner)))
	if [ -d build/$*/views ]; then mv -T --exchange build/$*/views.new build/$*/views && rm -rf build/$*/views.new; \
		else mv build/$*/views.new build/$*/views; fi
	touch $@

# RELEASE 1.6'S TILE VIEWS
# Release 1.6's tops drive the tiles' ring_rst_n from a ring_clk register, so the tile's views for
# that release are written again from the same routed tile, wires and constraints with
# constraints/fix/tile_ring_reset.sdc read after them; only rst_n keeps the reset bound and
# its latency correction. Abstract, GDS and parasitics are the tile's views' own, copied.
VIEW_16_EXTRA_SDC := constraints/fix/tile_ring_reset.sdc
define view_corner_16
	LEF="$(TECH_LEF) $(CELL_LEF) $(call macro_lef,$($(1)_MACROS))" DEF=$(call orfs_results,$(1))/6_final.def \
		VIEW_SDC=build/$(1)/views/xe_tile.sdc VIEW_EXTRA_SDC=$(VIEW_16_EXTRA_SDC) VIEW_RESET_PORTS=rst_n \
		$(if $(filter slow,$(2)),VIEW_SDC_OUT=build/$(1)/views-1.6.new/xe_tile.sdc) VIEW_DIR=build/$(1)/views-1.6.new \
		CORNER=$(2) LIBERTY="$(view_liberty_$(2))" SPEF=build/$(1)/views-1.6.new/xe_tile_$(2).spef \
		$(layout_run) $(call level_flow,$(1))/views.tcl > build/$(1)/views-1.6.new/$(2).log 2>&1 \
		|| { tail -20 build/$(1)/views-1.6.new/$(2).log; exit 1; }

endef

build/%/views-1.6.done: build/%/views.done $$(call level_flow,$$*)/views.tcl $(VIEW_16_EXTRA_SDC)
	@rm -rf build/$*/views-1.6.new && mkdir -p build/$*/views-1.6.new
	cp build/$*/views/xe_tile.lef build/$*/views/xe_tile.gds $(foreach c,slow typ fast,build/$*/views/xe_tile_$(c).spef) \
		build/$*/views-1.6.new/
	$(foreach corner,slow typ fast,$(call view_corner_16,$*,$(corner)))
	grep -q 'set_input_delay .* \[get_ports {ring_rst_n}\]' build/$*/views-1.6.new/xe_tile.sdc || \
		{ echo "FAIL  release 1.6's tile constraints give ring_rst_n no input delay"; exit 1; }
	if [ -d build/$*/views-1.6 ]; then mv -T --exchange build/$*/views-1.6.new build/$*/views-1.6 && rm -rf build/$*/views-1.6.new; \
		else mv build/$*/views-1.6.new build/$*/views-1.6; fi
	touch $@
