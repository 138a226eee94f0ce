# METAL-ONLY ECO
# flow/spare/eco_metal.tcl rewires a routed level through its spare cells in four laypnr sessions:
# query (which picks the net and spares of a dry run), edit, route and merge. The merged database is
# 6_1_fill.odb of a variant beside the level's routed one, whose final report, DEF, netlist and GDS
# the flow then writes. A dry run does all of this on a copy of the routed level and then runs the
# sign-off checks that judge a metal-only change on its own configuration. Step logs and the
# script's work files stay in the variant's objects folder.
ECO_METAL_SCRIPT := flow/spare/eco_metal.tcl
ECO_DRY_VARIANT ?= eco_dry
ECO_DRY_THREADS ?= 4
ECO_DRY_CHECKS := frozen,equiv,routing,slack
ifeq ($(filter-out base eco,$(ECO_DRY_VARIANT)),)
$(error ECO_DRY_VARIANT is '$(ECO_DRY_VARIANT)', which would clear a routed level's own results)
endif
# The picked net keeps at least this setup slack in ns at the slow corner, so that the detour of
# two inverters and their wires is harmless; its driver and load lie within the reach in um of the
# cluster.
ECO_DRY_MIN_SLACK ?= 1.0
ECO_DRY_REACH ?= 60
# What the dry run puts in: inverters, a pair into one net; or register, a spare register that
# copies a register of the units that ECO_DRY_UNIT matches and drives one of its loads, its clock pin
# moved to that register's clock net when ECO_DRY_CLOCK_MOVE is 1, and its reset joined to the
# register's, which is then taken first, when ECO_DRY_RESET_JOIN is 1.
ECO_DRY_KIND ?= inverters
ECO_DRY_UNIT ?=
ECO_DRY_CLOCK_MOVE ?= 0
ECO_DRY_RESET_JOIN ?= 0
eco_kind_settings = ECO_KIND=$(ECO_DRY_KIND) ECO_UNIT='$(ECO_DRY_UNIT)' ECO_CLOCK_MOVE=$(ECO_DRY_CLOCK_MOVE) \
	ECO_RESET_JOIN=$(ECO_DRY_RESET_JOIN)

eco_require = @for file in $(1); do [ -f $$file ] || { echo "FAIL  missing input $$file"; exit 1; }; done

# $(1) work folder, $(2) step, $(3) the step's settings, $(4) log name
eco_run = cd $(CURDIR) && ECO_STEP=$(2) ECO_WORK=$(1) ECO_NAME=$(ECO_DRY_VARIANT) $(3) \
	laypnr -exit -no_init -threads $(ECO_DRY_THREADS) $(ECO_METAL_SCRIPT) > $(1)/$(4).log 2>&1
eco_session = $(call eco_run,$(1),$(2),$(3),$(2)) \
	|| { tail -20 $(1)/$(2).log; echo "FAIL  eco $(2), log $(1)/$(2).log"; exit 1; }

# The route holds every other net first. Where that shuts in a pin, it is run again with the nets
# whose wire lies within ECO_PIN_REACH um of a connected pin free to give way.
ECO_PIN_REACH ?= 0

# $(1) routed results, $(2) variant results, $(3) work folder, $(4) LEFs, $(5) slow Liberty,
# $(6) lowest and highest routing layer, $(7) levels of a register's name that make its unit
define eco_dry_layout
	$(call eco_require,$(addprefix $(1)/,6_final.odb 6_final.def 6_final.sdc 6_final.spef 6_1_fill.sdc 5_route.sdc) $(4) $(5))
	rm -rf $(2) $(3)
	mkdir -p $(2) $(3)/start
	cp $(addprefix $(1)/,6_final.odb 6_final.sdc 6_final.spef) $(3)/start/
	$(call eco_session,$(3),query,ECO_DB_IN=$(3)/start/6_final.odb ECO_LIBS="$(5)" \
		ECO_SDC=$(3)/start/6_final.sdc ECO_SPEF=$(3)/start/6_final.spef ECO_PICK=$(3)/pick.sh \
		ECO_MIN_SLACK=$(ECO_DRY_MIN_SLACK) ECO_REACH=$(ECO_DRY_REACH) ECO_UNIT_DEPTH=$(7) $(eco_kind_settings))
	grep -h 'FLW-097[1-4]' $(3)/query.log
	. $(3)/pick.sh && $(call eco_session,$(3),edit,ECO_DB_IN=$(3)/start/6_final.odb $(eco_kind_settings))
	$(call eco_run,$(3),route,ECO_PIN_REACH=none $(call eco_route_settings,$(4),$(6)),route_held) || { \
		grep -h '^\[ERROR' $(3)/route_held.log; echo "eco route: again, nets at the connected pins may give way"; \
		$(call eco_session,$(3),route,ECO_PIN_REACH=$(ECO_PIN_REACH) $(call eco_route_settings,$(4),$(6))); }
	$(call eco_session,$(3),merge,ECO_DB_OUT=$(2)/6_1_fill.odb)
	grep -h 'FLW-097[5-9]\|DRT-0199' $(3)/edit.log $(3)/route*.log $(3)/merge.log
	cp $(addprefix $(1)/,6_1_fill.sdc 5_route.sdc) $(2)/
endef

# $(1) LEFs, $(2) lowest and highest routing layer
eco_route_settings = ECO_LEFS="$(1)" ECO_MIN_LAYER=$(word 1,$(2)) ECO_MAX_LAYER=$(word 2,$(2))

# $(1) configuration, $(2) output folder
define eco_dry_signoff
	signoff run $(1) -D variant=$(ECO_DRY_VARIANT) --only $(ECO_DRY_CHECKS) --out $(2) -j $(ECO_DRY_THREADS) \
		> $(2).log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|ERROR|SIGNOFF|figures)|^ +(error|note|fail)' $(2).log; exit $$status
endef

# The paths through the spares that the dry run used (and the register it copied), at the slow and
# the fast corner, on sign-off's export and extraction. $(1) sign-off folder, $(2) design,
# $(3) functional constraints, $(4) the ECO's work folder, $(5) slow Liberty, $(6) fast Liberty
define eco_dry_paths
	. $(4)/pick.sh && cells="$$ECO_SPARES $${ECO_REGISTER:-}" && \
	for corner in slow fast; do \
		if [ $$corner = slow ]; then libs="$(5)"; spef=slow_1p08V_125C; else libs="$(6)"; spef=fast_1p32V_m40C; fi; \
		LIBERTY="$$libs" NETLIST=$(1)/layout/final.v SPEF=$(1)/parasitics/$$spef.spef SDC=$(3) DESIGN=$(2) \
			CELLS="$$cells" CORNER=$$corner laypnr -no_init -exit -threads $(ECO_DRY_THREADS) scripts/spare_paths.tcl \
			> $(1)/spare_paths_$$corner.log 2>&1 || { grep -E '^(FAIL|Error)' $(1)/spare_paths_$$corner.log; exit 1; }; \
		grep -E '^(slow|fast) ' $(1)/spare_paths_$$corner.log; \
	done
endef

.PHONY: eco-dry-tile eco-dry-tile-layout eco-dry-top eco-dry-top-layout eco-dry-top-report \
	eco-dry-tile-register eco-dry-top-register eco-dry-tile-paths eco-dry-top-paths eco-dry-paths-bad

# The sign-off folder of a dry run: .dryrun for the inverters, .dryrun_reg for the register
ECO_DRY_OUT_SUFFIX := $(if $(filter register,$(ECO_DRY_KIND)),dryrun_reg,dryrun)

# The register fix of the plan's review: in the top, a copy of a register of the output stage; in
# the tile, a copy of a register with a reset of a baseline unit. Each takes a variant of its own
# beside the inverters' dry run.
ECO_DRY_REGISTER := ECO_DRY_KIND=register ECO_DRY_VARIANT=eco_dry_reg ECO_DRY_CLOCK_MOVE=1
eco-dry-tile-register:
	$(MAKE) --no-print-directory eco-dry-tile $(ECO_DRY_REGISTER) ECO_DRY_UNIT='g_unit*' ECO_DRY_RESET_JOIN=1
	$(MAKE) --no-print-directory eco-dry-tile-paths $(ECO_DRY_REGISTER)
eco-dry-top-register:
	$(MAKE) --no-print-directory eco-dry-top $(ECO_DRY_REGISTER) ECO_DRY_UNIT='u_output_stage.*'
	$(MAKE) --no-print-directory eco-dry-top-paths $(ECO_DRY_REGISTER)

# TILE
ECO_DRY_TILE_BUILD := build/xe_tile_spare
ECO_DRY_TILE_BASE := $(ECO_DRY_TILE_BUILD)/results/ihp-sg13g2/xe_tile/base
ECO_DRY_TILE_RESULTS := $(ECO_DRY_TILE_BUILD)/results/ihp-sg13g2/xe_tile/$(ECO_DRY_VARIANT)
ECO_DRY_TILE_WORK := $(ECO_DRY_TILE_BUILD)/objects/ihp-sg13g2/xe_tile/$(ECO_DRY_VARIANT)/eco_metal
eco_dry_tile_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile XE_LEVEL=xe_tile_spare \
	DESIGN_CONFIG=$(CURDIR)/$(call level_config,xe_tile_spare) WORK_HOME=$(CURDIR)/$(ECO_DRY_TILE_BUILD) \
	FLOW_VARIANT=$(ECO_DRY_VARIANT) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(ECO_DRY_THREADS) $(LAYOUT_FLOW_ARGS) \
	-o $(CURDIR)/$(ECO_DRY_TILE_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(ECO_DRY_TILE_RESULTS)/1_2_yosys.sdc

eco-dry-tile-layout:
	rm -rf $(foreach kind,logs reports objects,$(ECO_DRY_TILE_BUILD)/$(kind)/ihp-sg13g2/xe_tile/$(ECO_DRY_VARIANT))
	$(call eco_dry_layout,$(ECO_DRY_TILE_BASE),$(ECO_DRY_TILE_RESULTS),$(ECO_DRY_TILE_WORK),$(TECH_LEF) $(CELL_LEF),\
		$(STDCELL_SLOW),Metal1 Metal4,1)
	$(eco_dry_tile_orfs) do-6_final.sdc do-6_report do-gds > $(ECO_DRY_TILE_WORK)/final.log 2>&1 \
		|| { tail -20 $(ECO_DRY_TILE_WORK)/final.log; exit 1; }
	ls -l $(addprefix $(ECO_DRY_TILE_RESULTS)/6_final.,odb def v sdc gds)

eco-dry-tile: eco-dry-tile-layout
	$(call eco_dry_signoff,signoff/xe_tile_spare.dryrun.toml,build/signoff/xe_tile_spare.$(ECO_DRY_OUT_SUFFIX))

eco-dry-tile-paths:
	$(call eco_dry_paths,build/signoff/xe_tile_spare.$(ECO_DRY_OUT_SUFFIX),xe_tile,constraints/xe_tile_spare/func.sdc,\
		$(ECO_DRY_TILE_WORK),$(STDCELL_SLOW),$(STDCELL_FAST))

# TOP
# The top's routed layout after its timing ECO, with the spare tile's views. The flow's report and
# GDS run through tools/top.mk in a sub-make that names the spare top and the variant.
ECO_DRY_TOP_BUILD := build/xe_top_spare
ECO_DRY_TOP_BASE := $(ECO_DRY_TOP_BUILD)/results/ihp-sg13g2/xe_top/eco
ECO_DRY_TOP_RESULTS := $(ECO_DRY_TOP_BUILD)/results/ihp-sg13g2/xe_top/$(ECO_DRY_VARIANT)
ECO_DRY_TOP_WORK := $(ECO_DRY_TOP_BUILD)/objects/ihp-sg13g2/xe_top/$(ECO_DRY_VARIANT)/eco_metal
ECO_DRY_TOP_VIEWS := build/xe_tile_spare/views
ECO_DRY_TOP_LEFS := $(TECH_LEF) $(CELL_LEF) $(call macro_lef,$(xe_top_MACROS)) $(ECO_DRY_TOP_VIEWS)/xe_tile.lef
ECO_DRY_TOP_LIBS := $(STDCELL_SLOW) $(call macro_slow,$(xe_top_MACROS)) $(ECO_DRY_TOP_VIEWS)/xe_tile_slow.lib

eco-dry-top-layout:
	rm -rf $(foreach kind,logs reports objects,$(ECO_DRY_TOP_BUILD)/$(kind)/ihp-sg13g2/xe_top/$(ECO_DRY_VARIANT))
	$(call eco_dry_layout,$(ECO_DRY_TOP_BASE),$(ECO_DRY_TOP_RESULTS),$(ECO_DRY_TOP_WORK),$(ECO_DRY_TOP_LEFS),\
		$(ECO_DRY_TOP_LIBS),Metal2 Metal5,2)
	$(MAKE) --no-print-directory eco-dry-top-report TOP_LEVEL=xe_top_spare TOP_VARIANT=$(ECO_DRY_VARIANT) \
		TOP_THREADS=$(ECO_DRY_THREADS) > $(ECO_DRY_TOP_WORK)/final.log 2>&1 || { tail -20 $(ECO_DRY_TOP_WORK)/final.log; exit 1; }
	ls -l $(addprefix $(ECO_DRY_TOP_RESULTS)/6_final.,odb def v sdc gds)

eco-dry-top-report:
	$(TOP_ORFS) do-6_final.sdc do-6_report do-gds

eco-dry-top: eco-dry-top-layout
	$(call eco_dry_signoff,signoff/xe_top_spare.dryrun.toml,build/signoff/xe_top_spare.$(ECO_DRY_OUT_SUFFIX))

# Bad input: an unused spare of the same cluster has no timed path, and the report must fail on it.
eco-dry-paths-bad:
	@out=build/signoff/xe_tile_spare.$(ECO_DRY_OUT_SUFFIX); \
	LIBERTY="$(STDCELL_SLOW)" NETLIST=$$out/layout/final.v SPEF=$$out/parasitics/slow_1p08V_125C.spef \
		SDC=constraints/xe_tile_spare/func.sdc DESIGN=xe_tile CELLS=spare_13_nand0 CORNER=slow \
		laypnr -no_init -exit -threads $(ECO_DRY_THREADS) scripts/spare_paths.tcl > $$out/spare_paths_bad.log 2>&1 \
		&& { echo "FAIL  spare paths passed on an unused spare"; exit 1; }; \
	grep -E '^FAIL' $$out/spare_paths_bad.log | tail -1 | grep -q 'paths missing' \
		|| { echo "FAIL  spare paths failed for another reason: $$out/spare_paths_bad.log"; exit 1; }; \
	echo "PASS  spare paths fail on an unused spare: $$(grep -c '^FAIL' $$out/spare_paths_bad.log) lines"

eco-dry-top-paths:
	$(call eco_dry_paths,build/signoff/xe_top_spare.$(ECO_DRY_OUT_SUFFIX),xe_top,constraints/xe_top_spare/func.sdc,\
		$(ECO_DRY_TOP_WORK),$(ECO_DRY_TOP_LIBS),\
		$(STDCELL_FAST) $(call macro_fast,$(xe_top_MACROS)) $(ECO_DRY_TOP_VIEWS)/xe_tile_fast.lib)

# RELEASE 1.5
# The paths through the spares that the fix of release 1.5 wired, on sign-off's export and
# extraction of the fixed top. The fix's pick in its work folder (tools/clear.mk) names them.
CLEAR_PATHS_SIGNOFF ?= build/signoff/xe_top_clear
CLEAR_PATHS_WORK ?= $(ECO_DRY_TOP_BUILD)/objects/ihp-sg13g2/xe_top/clear/eco_metal

.PHONY: clear-paths
clear-paths:
	$(call eco_require,$(CLEAR_PATHS_WORK)/pick.sh $(CLEAR_PATHS_SIGNOFF)/layout/final.v)
	$(call eco_dry_paths,$(CLEAR_PATHS_SIGNOFF),xe_top,constraints/xe_top_spare/func.sdc,$(CLEAR_PATHS_WORK),\
		$(ECO_DRY_TOP_LIBS),$(STDCELL_FAST) $(call macro_fast,$(xe_top_MACROS)) $(ECO_DRY_TOP_VIEWS)/xe_tile_fast.lib)
