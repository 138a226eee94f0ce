# CONTINUOUS INTEGRATION
# make ci runs the checks of every landing in order and stops at the first failure, with one line
# for each step and a count at the end. Logs go to build/ci/logs. It rebuilds the tile and places
# the top with its own thread count, so it belongs in a clone of its own, as .ci/run makes it.
CI_DIR := build/ci
CI_THREADS ?= 4
# Coverage and mutants join the bench from RTL freeze on.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_REQUIRE_CHAINS ?= 1
CI_KEEP_GOING ?= 0
CI_EQUIVALENCE_BUDGET ?= 900
CI_STEPS := tools function place-tile place-top placed-checks equivalence \
	early-tile early-top targets bad-inputs

# The tile is not routed in CI, so the top is placed around the stand-in of the tile's outline.
CI_SETTINGS := NUM_CORES=$(CI_THREADS) SYNTH_THREADS=$(CI_THREADS) TOP_THREADS=$(CI_THREADS) TOP_TILE=standin

.PHONY: ci $(addprefix ci-,$(CI_STEPS)) ci-function-tile ci-function-top ci-function-top-stall ci-function-top-160 \
	ci-function-spare ci-function-clear ci-function-fix \
	check-targets check-targets-160 check-targets-spare check-targets-clear check-targets-fix check-targets-fix-160 \
	check-bad-inputs

ci:
	@mkdir -p $(CI_DIR)/logs
	@passed=0; failed=0; left=""; total=$$(date +%s); \
	for step in $(CI_STEPS); do \
		if [ $$failed -gt 0 ] && [ "$(CI_KEEP_GOING)" != 1 ]; then left="$$left $$step"; continue; fi; \
		log=$(CI_DIR)/logs/$$step.log; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory ci-$$step $(CI_SETTINGS) > $$log 2>&1; then status=PASS; passed=$$((passed + 1)); \
		else status=FAIL; failed=$$((failed + 1)); fi; \
		summary=$$(grep -v -e '^make' -e '^\s*$$' $$log | tail -1 | cut -c1-160); \
		printf '%-5s %-14s %5ss  %s\n' $$status $$step $$(( $$(date +%s) - start )) "$$summary"; \
		if [ $$status = FAIL ]; then grep -E '^(FAIL|ERROR)|NOT CAUGHT' $$log | head -12 | sed 's/^/      /'; echo "      log: $$log"; fi; \
	done; \
	if [ -n "$$left" ]; then echo "not run:$$left"; fi; \
	echo "ci: $$(( $$(date +%s) - total )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# LIBRARIES AND VIEWS
CI_LEF_TILE := $(TECH_LEF) $(CELL_LEF)
CI_LIB_TILE := $(STDCELL_SLOW)
CI_TOP_DEF := build/xe_top/place.def
CI_TOP_TILE_LEF := $(or $(TOP_TILE_LEF),build/xe_top/placeholder/xe_tile.lef)
CI_TOP_TILE_LIB := $(or $(TOP_TILE_SLOW_LIB),build/xe_top/placeholder/xe_tile_slow.lib)
CI_LEF_TOP := $(TECH_LEF) $(CELL_LEF) $(call macro_lef,$(xe_top_MACROS)) $(CI_TOP_TILE_LEF)
CI_LIB_TOP := $(STDCELL_SLOW) $(call macro_slow,$(xe_top_MACROS)) $(CI_TOP_TILE_LIB)
CI_TILE_DB := $(call orfs_results,xe_tile)/3_place.odb
CI_TILE_DEF := build/xe_tile/place.def

# The placed checks and the target checks run in OpenROAD on the DEF, since it can't read the
# router's database.
placed_checks = DEF=$(1) SDC=$(2) LAYOUT=$(3) LEF="$(4)" LIBERTY="$(5)" \
	openroad -no_init -exit -threads $(CI_THREADS) scripts/check_placed.tcl
target_checks = LEVEL=$(1) DEF=$(2) CONFIG=$(3) LEF="$(4)" LIBERTY="$(5)" CI_REQUIRE_CHAINS=$(CI_REQUIRE_CHAINS) \
	openroad -no_init -exit -threads $(CI_THREADS) scripts/check_targets.tcl
edit_def = DEF=$(1) EDIT=$(2) OUT=$(3) LEF="$(4)" openroad -no_init -exit scripts/edit_def.tcl
tile_placed_checks = $(call placed_checks,$(1),$(2),$(3),$(CI_LEF_TILE),$(CI_LIB_TILE))
top_placed_checks = $(call placed_checks,$(1),$(2),$(3),$(CI_LEF_TOP),$(CI_LIB_TOP))
tile_target_checks = $(call target_checks,xe_tile,$(1),$(or $(2),flow/xe_tile/config.mk),$(CI_LEF_TILE),$(CI_LIB_TILE))
top_target_checks = $(call target_checks,xe_top,$(1),flow/xe_top/config.mk,$(CI_LEF_TOP),$(CI_LIB_TOP))

# A step that reads a layout fails when the layout is missing, rather than building it with other
# settings.
define need
	@for file in $(1); do test -e $$file || { echo "FAIL  $$file is missing: run $(2) first"; exit 1; }; done
endef

# TOOLS
CI_TOOLS := signoff gatesyn laypnr eqcheck openroad
ci-tools:
	@missing=""; for tool in $(CI_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "FAIL  missing:$$missing"; exit 1; fi
	@test -d "$(FLOW_HOME)/platforms/ihp-sg13g2" && test -d "$(PDK_ROOT)/ihp-sg13g2" \
		|| { echo "FAIL  FLOW_HOME or PDK_ROOT does not hold ihp-sg13g2"; exit 1; }
	@echo "$(CI_TOOLS) found, kit in $(PDK_ROOT)"

# FUNCTION
# Both levels and release 1.2's top run side by side, each on its own threads, since the mutant runs
# of the two levels are the longest steps. Release 1.2's top runs its bench on the patched copies,
# without coverage or mutants. The patched copies and fault patches are made first, since the runs
# that read them would otherwise make them at the same time.
CI_STALL_CHECKS := lock,design,bench

# The patched copies are prerequisites within one make, never made again by a make of each run: three
# makes that rewrote the copies at once while other runs read them failed CI once.
ci-function:
	$(MAKE) --no-print-directory eco-sources grade-faults clear-sources fix-sources fix-faults
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-function-tile ci-function-top ci-function-top-stall \
		ci-function-top-160 ci-function-spare ci-function-clear ci-function-fix

ci-function-tile:
	signoff run signoff/xe_tile.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/tile -j $(CI_THREADS)

ci-function-top:
	signoff run signoff/xe_top.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/top -j $(CI_THREADS)

ci-function-top-stall: eco-sources
	signoff run signoff/xe_top_stall.toml --only $(CI_STALL_CHECKS) --out $(CI_DIR)/top_stall -j $(CI_THREADS)

# Release 1.3's top runs the same bench with clk at 6.25 ns, the first clock of its design.
ci-function-top-160: eco-sources grade-faults
	signoff run signoff/xe_top_160.toml --only $(CI_STALL_CHECKS) --out $(CI_DIR)/top_160 -j $(CI_THREADS)

# Release 1.4 runs release 1.2's bench on the same patched copies, which ci-function-top-stall
# already runs, so its levels get only the lock and their design files.
ci-function-spare: eco-sources
	signoff run signoff/xe_tile_spare.toml --only lock,design --out $(CI_DIR)/tile_spare -j $(CI_THREADS)
	signoff run signoff/xe_top_spare.toml --only lock,design --out $(CI_DIR)/top_spare -j $(CI_THREADS)

# Release 1.5 runs its own bench, release 1.2's with the clear's model and cases, on its patched
# copies.
ci-function-clear: clear-sources
	signoff run signoff/xe_top_clear.toml --only $(CI_STALL_CHECKS) --out $(CI_DIR)/top_clear -j $(CI_THREADS)

# Release 1.6 runs its own benches, release 1.5's and release 1.3's with the fix's cases, on its
# patched copies at both grades, and the ring reset run with delayed tile pass-throughs and its bad
# inputs.
ci-function-fix: fix-sources
	signoff run signoff/xe_top_fix.toml --only $(CI_STALL_CHECKS) --out $(CI_DIR)/top_fix -j $(CI_THREADS)
	signoff run signoff/xe_top_fix_160.toml --only $(CI_STALL_CHECKS) --out $(CI_DIR)/top_fix_160 -j $(CI_THREADS)
	$(MAKE) --no-print-directory check-ring-delay check-ring-delay-bad CHECKS_THREADS=$(CI_THREADS)

# PLACEMENT
# The tile runs through global placement, scan stitching and legal placement. The top is placed
# around the tile's stand-in for its own floorplan targets.
ci-place-tile:
	$(MAKE) --no-print-directory place-tile $(CI_SETTINGS)
	@grep utilization build/xe_tile/place_summary.txt

ci-place-top:
	$(MAKE) --no-print-directory top-place $(CI_SETTINGS) \
		|| { tail -30 build/xe_top/floorplan-base.log build/xe_top/place-base.log; exit 1; }
	@test -s $(CI_TOP_DEF) && echo "top placed around the tile's stand-in: $(CI_TOP_DEF)"

ci-placed-checks:
	$(call need,$(CI_TILE_DEF) $(CI_TOP_DEF),make ci-place-tile ci-place-top)
	$(call tile_placed_checks,$(CI_TILE_DEF),constraints/xe_tile/func.sdc,1)
	$(call tile_placed_checks,$(CI_TILE_DEF),constraints/xe_tile/shift.sdc,0)
	$(call top_placed_checks,$(CI_TOP_DEF),constraints/xe_top/func.sdc,1)
	$(call top_placed_checks,$(CI_TOP_DEF),constraints/xe_top/shift.sdc,0)
	@echo "constraints of both modes, placement, macros and supplies of the placed tile and top pass"

# EQUIVALENCE
# The placed netlist, after the scan swap and stitching, against the RTL. scan_en is held at 0 and
# the scan outputs are taken off both sides, since the RTL ties them to zero. With two clocks the
# control rule is off, so glitches and crossings are left to sign-off.
# The checker refuses linked paths and inputs in its own folder, so it runs in the real folder
# with its inputs one level below.
define equivalence
	$(call need,$(CI_TILE_DB) build/synth/xe_tile/stages,make ci-place-tile)
	rm -rf $(1) && mkdir -p $(1)/in
	PLACED_DB=$(CI_TILE_DB) EDIT=$(2) NETLIST=$(1)/in/netlist.v COMPARED=$(1)/in/compared.v \
		laypnr -exit -no_init -threads $(CI_THREADS) tools/eqcheck/write_netlist.tcl > $(1)/netlist.log 2>&1 \
		|| { tail -20 $(1)/netlist.log; exit 1; }
	cp $(STDCELL_SLOW) $(1)/in/cells.lib
	cp -r build/synth/xe_tile/stages $(1)/in/stages
	gatesyn ref --top xe_tile --lib $(1)/in/cells.lib --remove-port scan_out --findings $(1)/in/reference.findings \
		-o $(1)/in/reference.v $(xe_tile_FILES) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	sed -e 's/^threads: .*/threads: $(CI_THREADS)/' -e 's/^budget_wall_s: .*/budget_wall_s: $(CI_EQUIVALENCE_BUDGET)/' \
		tools/eqcheck/xe_tile.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && timeout $$(( $(CI_EQUIVALENCE_BUDGET) + 120 )) eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -h 'Verdict' eqcheck.out | tail -1 | sed 's/^.*Verdict/Verdict/'; \
		[ $$status -eq 0 ] || tail -5 eqcheck.out; exit $$status
endef

ci-equivalence:
	$(call equivalence,$(CI_DIR)/equivalence,)

# EARLY SIGN-OFF
# The tile on its placed DEF, the top on its synthesized netlist, since the top's placement in CI
# holds a stand-in tile
ci-early-tile:
	$(call need,$(CI_TILE_DEF),make ci-place-tile)
	signoff run signoff/xe_tile.toml --early $(CI_TILE_DEF) --out $(CI_DIR)/tile.early -j $(CI_THREADS)

ci-early-top:
	$(MAKE) --no-print-directory synth-top $(CI_SETTINGS)
	signoff run signoff/xe_top.toml --early build/synth/xe_top/netlist.v --out $(CI_DIR)/top.early -j $(CI_THREADS)

# FLOORPLAN AND SCAN TARGETS
# With the outlines of the placed tile and top against their configurations
ci-targets:
	$(call need,$(CI_TILE_DEF) $(CI_TOP_DEF),make ci-place-tile ci-place-top)
	$(call tile_target_checks,$(CI_TILE_DEF))
	$(call top_target_checks,$(CI_TOP_DEF))
	@$(call outline_check,xe_tile,$(CI_TILE_DEF),flow/xe_tile/config.mk)
	@$(call outline_check,xe_top,$(CI_TOP_DEF),flow/xe_top/config.mk)
	$(MAKE) --no-print-directory check-periods check-periods-bad

check-targets: build/xe_tile/place.done
	$(call need,$(CI_TOP_DEF),make top-place)
	$(call tile_target_checks,$(CI_TILE_DEF))
	$(call top_target_checks,$(CI_TOP_DEF))

# The grade's placed layouts, its top with the grade tile's views
GRADE_TILE_DEF := build/xe_tile_160/place.def
GRADE_TOP_DEF := build/xe_top_160/place.def
GRADE_LEF_TOP := $(TECH_LEF) $(CELL_LEF) $(call macro_lef,$(xe_top_MACROS)) build/xe_tile_160/views/xe_tile.lef
GRADE_LIB_TOP := $(STDCELL_SLOW) $(call macro_slow,$(xe_top_MACROS)) build/xe_tile_160/views/xe_tile_slow.lib

check-targets-160: build/xe_tile_160/place.done
	$(call need,$(GRADE_TOP_DEF),make place-top-160)
	$(call target_checks,xe_tile,$(GRADE_TILE_DEF),flow/xe_tile/config.mk,$(CI_LEF_TILE),$(CI_LIB_TILE))
	$(call target_checks,xe_top,$(GRADE_TOP_DEF),flow/xe_top/config.mk,$(GRADE_LEF_TOP),$(GRADE_LIB_TOP))

# Release 1.4's placed layouts, its top with the spare tile's views. The spare cells count in the
# tile's utilization, and their registers must be on the chains like every other flop. The spare
# levels' configurations include release 1.2's and add only the spare stage, so the routing
# layers are read from release 1.2's.
SPARE_TILE_DEF := build/xe_tile_spare/place.def
SPARE_TOP_DEF := build/xe_top_spare/place.def
SPARE_LEF_TOP := $(TECH_LEF) $(CELL_LEF) $(call macro_lef,$(xe_top_MACROS)) build/xe_tile_spare/views/xe_tile.lef
SPARE_LIB_TOP := $(STDCELL_SLOW) $(call macro_slow,$(xe_top_MACROS)) build/xe_tile_spare/views/xe_tile_slow.lib

check-targets-spare: build/xe_tile_spare/place.done
	$(call need,$(SPARE_TOP_DEF),make place-top-spare)
	$(call target_checks,xe_tile,$(SPARE_TILE_DEF),flow/xe_tile/config.mk,$(CI_LEF_TILE),$(CI_LIB_TILE))
	$(call target_checks,xe_top,$(SPARE_TOP_DEF),flow/xe_top/config.mk,$(SPARE_LEF_TOP),$(SPARE_LIB_TOP))

# Release 1.5's fixed top, routed, with the spare tile's views. Its tile is release 1.4's, whose
# targets check-targets-spare holds. The routed DEF adds the clock tree, the repair buffers and the
# fill, which the checks pass over, and the wires, which the layer and keep-out checks then see
# where a placed DEF has none.
TARGETS_CLEAR_DEF := build/xe_top_spare/results/ihp-sg13g2/xe_top/clear/6_final.def

check-targets-clear:
	$(call need,$(TARGETS_CLEAR_DEF),make top-clear)
	$(call target_checks,xe_top,$(TARGETS_CLEAR_DEF),flow/xe_top/config.mk,$(SPARE_LEF_TOP),$(SPARE_LIB_TOP))

# Release 1.6's routed tops with their tiles' views. Their tiles are release 1.4's and release 1.3's,
# whose targets check-targets-spare and check-targets-160 hold.
TARGETS_FIX_DEF := build/xe_top_fix/results/ihp-sg13g2/xe_top/eco/6_final.def
TARGETS_FIX160_DEF := build/xe_top_fix_160/results/ihp-sg13g2/xe_top/eco/6_final.def

check-targets-fix:
	$(call need,$(TARGETS_FIX_DEF),make eco-top-fix)
	$(call target_checks,xe_top,$(TARGETS_FIX_DEF),flow/xe_top/config.mk,$(SPARE_LEF_TOP),$(SPARE_LIB_TOP))

check-targets-fix-160:
	$(call need,$(TARGETS_FIX160_DEF),make eco-top-fix-160)
	$(call target_checks,xe_top,$(TARGETS_FIX160_DEF),flow/xe_top/config.mk,$(GRADE_LEF_TOP),$(GRADE_LIB_TOP))

# BAD INPUTS
# Each damaged input must make its check fail with the expected line.
CI_BAD := $(CI_DIR)/bad
expect_failure = printf '%-20s ' $(1); \
	if ( $(2) ) > $(CI_BAD)/$(1).log 2>&1; then echo "NOT CAUGHT: the check passed"; exit 1; \
	elif grep -q -E $(3) $(CI_BAD)/$(1).log; then grep -E $(3) $(CI_BAD)/$(1).log | head -1 | cut -c1-140; \
	else echo "NOT CAUGHT: no line matches $(3)"; tail -5 $(CI_BAD)/$(1).log; exit 1; fi

# A damaged copy of a placed DEF, named after its case in tests/cases
tile_damaged = $(call edit_def,$(CI_TILE_DEF),tests/cases/xe_tile_$(1).tcl,$(CI_BAD)/$(1).def,$(CI_LEF_TILE))
top_damaged = $(call edit_def,$(CI_TOP_DEF),tests/cases/xe_top_$(1).tcl,$(CI_BAD)/$(1).def,$(CI_LEF_TOP))

ci-bad-inputs:
	$(call need,$(CI_TILE_DEF) $(CI_TOP_DEF),make ci-place-tile ci-place-top)
	@rm -rf $(CI_BAD) && mkdir -p $(CI_BAD)

	@$(call expect_failure,unknown_port,$(call tile_placed_checks,$(CI_TILE_DEF),tests/cases/xe_tile_unknown_port.sdc,0),'^FAIL .*names matched')
	@$(call expect_failure,unconstrained_dump,$(call tile_placed_checks,$(CI_TILE_DEF),tests/cases/xe_tile_unconstrained_dump.sdc,0),'^FAIL .*endpoints constrained')
	@$(call expect_failure,unbounded_input,$(call tile_placed_checks,$(CI_TILE_DEF),tests/cases/xe_tile_unbounded_input.sdc,0),'^FAIL .*inputs bounded.*dump_shift')
	@$(call expect_failure,no_ring_clock,$(call tile_placed_checks,$(CI_TILE_DEF),tests/cases/xe_tile_no_ring_clock.sdc,0),'^FAIL .*clocks and loops.*unclocked')
	@$(call expect_failure,overlap,$(call tile_damaged,overlap) \
		&& $(call tile_placed_checks,$(CI_BAD)/overlap.def,constraints/xe_tile/func.sdc,1),'^FAIL .*placement legal')
	@$(call expect_failure,cut_rail,$(call tile_damaged,cut_rail) \
		&& $(call tile_placed_checks,$(CI_BAD)/cut_rail.def,constraints/xe_tile/func.sdc,1),'^FAIL .*supply VDD')
	@$(call expect_failure,macro_overlap,$(call top_damaged,macro_overlap) \
		&& $(call top_placed_checks,$(CI_BAD)/macro_overlap.def,constraints/xe_top/func.sdc,1),'^FAIL .*macros legal.*overlaps')

	@$(call expect_failure,routing_layer,$(call tile_target_checks,$(CI_TILE_DEF),tests/cases/xe_tile_config_metal5.mk),'^FAIL .*routing layers')
	@$(call expect_failure,plain_flop,$(call tile_damaged,plain_flop) && $(call tile_target_checks,$(CI_BAD)/plain_flop.def),'^FAIL .*every flop a scan flop')
	@$(call expect_failure,mixed_chains,$(call tile_damaged,mixed_chains) && $(call tile_target_checks,$(CI_BAD)/mixed_chains.def),'^FAIL .*scan chains.*mixes')
	@$(call expect_failure,sparse,$(call tile_damaged,sparse) && $(call tile_target_checks,$(CI_BAD)/sparse.def),'^FAIL .*utilization')
	@$(call expect_failure,wide,$(call tile_damaged,wide) && $(call tile_target_checks,$(CI_BAD)/wide.def),'^FAIL .*aspect')
	@$(call expect_failure,pin_side,$(call tile_damaged,pin_side) && $(call tile_target_checks,$(CI_BAD)/pin_side.def),'^FAIL .*pins south.*scan_en')
	@$(call expect_failure,moved_pin,$(call tile_damaged,moved_pin) && $(call tile_target_checks,$(CI_BAD)/moved_pin.def),'^FAIL .*east twins level')
	@$(call expect_failure,high_bus,$(call tile_damaged,high_bus) && $(call tile_target_checks,$(CI_BAD)/high_bus.def),'^FAIL .*bus in lower fifth')
	@$(call expect_failure,keepout_cell,$(call top_damaged,keepout_cell) && $(call top_target_checks,$(CI_BAD)/keepout_cell.def),'^FAIL .*keep-out')
	@$(call expect_failure,turned_sram,$(call top_damaged,turned_sram) && $(call top_target_checks,$(CI_BAD)/turned_sram.def),'^FAIL .*SRAM orientation')
	@$(call expect_failure,wide_channel,$(call top_damaged,wide_channel) && $(call top_target_checks,$(CI_BAD)/wide_channel.def),'^FAIL .*tile channels')

	@$(call expect_failure,taller_die,$(call outline_taller_die,$(CI_TILE_DEF),$(CI_BAD)/taller_die.def) \
		&& $(call outline_check,xe_tile,$(CI_BAD)/taller_die.def,flow/xe_tile/config.mk),'^FAIL  xe_tile die')
	@$(call expect_failure,lost_row,$(call outline_lost_row,$(CI_TILE_DEF),$(CI_BAD)/lost_row.def) \
		&& $(call outline_check,xe_tile,$(CI_BAD)/lost_row.def,flow/xe_tile/config.mk),'^FAIL  xe_tile core')

	@$(call expect_failure,swapped_gate,$(MAKE) --no-print-directory ci-equivalence-bad,'^Verdict: NOT-EQUIVALENT')
	@echo "every damaged input caught"

check-bad-inputs: build/xe_tile/place.done
	$(call need,$(CI_TOP_DEF),make top-place)
	@$(MAKE) --no-print-directory ci-bad-inputs

.PHONY: ci-equivalence-bad
ci-equivalence-bad:
	$(call equivalence,$(CI_BAD)/equivalence,$(CURDIR)/tests/cases/xe_tile_swapped_gate.tcl)
