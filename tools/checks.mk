# Own checks beyond sign-off: four-state and scan shift simulation by poppy, flat timing and clock
# insertion in laypnr sessions. Each prints one line per item and fails on a missing input.
CHECKS_DIR := build/checks
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 1800
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach m,$(xe_top_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(m).v)

.PHONY: checks checks-bad check-four-state check-four-state-rtl check-four-state-netlist check-four-state-bad \
	check-scan check-scan-tile check-scan-top check-scan-bad check-scan-top-bad

checks: check-four-state check-scan check-model-tile check-flat-timing check-clock-insertion-tile check-clock-insertion check-reach \
	check-periods

checks-bad: check-four-state-bad check-scan-bad check-scan-top-bad check-flat-timing-bad check-model-tile-bad \
	check-clock-insertion-bad check-clock-insertion-top-bad \
	check-rtl-breaks check-model-top-bad check-reach-bad check-periods-bad

# Each input must exist, else the check fails before it runs.
require = @for file in $(1); do [ -f $$file ] || { echo "FAIL  missing input $$file"; exit 1; }; done

# Final netlists and parasitics as sign-off exported and extracted them from each level's layout
CHECK_TILE_SIGNOFF ?= build/signoff/xe_tile
CHECK_TOP_SIGNOFF ?= build/signoff/xe_top
CHECK_TILE_NETLIST ?= $(CHECK_TILE_SIGNOFF)/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_SIGNOFF)/layout/final.v

# A run passes only on exit 0 and its closing PASS line, so a crash or a time-out never passes.
# $(1) log, $(2) closing line, $(3) command
define run_check
	@mkdir -p $(dir $(1))
	@{ timeout $(CHECKS_TIMEOUT) $(3) 2>&1; status=$$?; echo; echo "check-exit $$status"; } | head -c 20M > $(1); \
		grep -E '^(PASS|FAIL|ERROR)' $(1) | head -40; \
		grep -E '^(PASS|FAIL)  ' $(1) | awk '{ count[$$1]++ } END { printf "items: %d PASS, %d FAIL\n", count["PASS"], count["FAIL"] }'; \
		status=$$(sed -n 's/^check-exit //p' $(1)); \
		if [ "$$status" != 0 ]; then echo "FAIL  exit status $${status:-unknown}, log $(1)"; exit 1; fi; \
		grep -q '^$(2)' $(1) || { echo "FAIL  no line '$(2)' in $(1)"; exit 1; }
endef

# FOUR-STATE SIMULATION
# Registers start unknown (poppy's four-state default). The netlist run takes the top's synthesized
# netlist with the tile's, the kit's cell models without timing, and the SRAMs' functional models.
FOUR_STATE_TB := scripts/four_state_tb.sv
FOUR_STATE_RTL := $(xe_top_FILES)
FOUR_STATE_NETLISTS := build/synth/xe_tile/netlist.v build/synth/xe_top/netlist.v
CHECK_PERIOD_NS ?= $(call level_period,xe_top)
four_state = poppy sim --top four_state_tb --seed 1 --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	-nospecify +define+FUNCTIONAL +define+CLK_PERIOD_NS=$(CHECK_PERIOD_NS) $(FOUR_STATE_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) \
	$(1) $(FOUR_STATE_TB)

check-four-state: check-four-state-rtl check-four-state-netlist

check-four-state-rtl:
	$(call require,$(FOUR_STATE_RTL) $(FOUR_STATE_TB) $(CELL_MODELS) $(SRAM_MODELS))
	$(call run_check,$(CHECKS_DIR)/four_state/rtl.log,four-state: PASS,$(call four_state,$(FOUR_STATE_RTL)))

check-four-state-netlist:
	$(call require,$(FOUR_STATE_NETLISTS) $(FOUR_STATE_TB) $(CELL_MODELS) $(SRAM_MODELS))
	$(call run_check,$(CHECKS_DIR)/four_state/netlist.log,four-state: PASS,$(call four_state,$(FOUR_STATE_NETLISTS)))

# The tile's ring segment loses its reset in a copy of the RTL.
FOUR_STATE_BAD_PATCH := tests/cases/checks/four_state_ring_reset.patch
FOUR_STATE_BAD_DIR := $(CHECKS_DIR)/four_state/bad

check-four-state-bad:
	$(call require,$(FOUR_STATE_BAD_PATCH))
	@rm -rf $(FOUR_STATE_BAD_DIR) && mkdir -p $(FOUR_STATE_BAD_DIR)
	@cp -r rtl $(FOUR_STATE_BAD_DIR)/rtl
	patch -d $(FOUR_STATE_BAD_DIR) -p1 --no-backup-if-mismatch < $(FOUR_STATE_BAD_PATCH)
	@if $(MAKE) --no-print-directory check-four-state-rtl CHECKS_DIR=$(FOUR_STATE_BAD_DIR) \
		FOUR_STATE_RTL="$(addprefix $(FOUR_STATE_BAD_DIR)/,$(FOUR_STATE_RTL))" > $(FOUR_STATE_BAD_DIR)/make.log 2>&1; then \
		cat $(FOUR_STATE_BAD_DIR)/make.log; echo "FAIL  four-state check passed on $(FOUR_STATE_BAD_PATCH)"; exit 1; \
	fi
	@grep -E '^FAIL' $(FOUR_STATE_BAD_DIR)/make.log | head -8
	@echo "PASS  four-state check fails on $(FOUR_STATE_BAD_PATCH)"

# BENCH ON A COPY OF THE RTL
# The top's bench in four states on the RTL files $(1), with the kit's cell and SRAM models. The
# run's plusargs follow the call.
BENCH_TB := tb/xe_model.sv tb/xe_tb.sv
bench_sim = poppy sim --top xe_tb --seed 1 --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	-nospecify +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(1) $(BENCH_TB)

# SCAN SHIFT SIMULATION
# The final netlists of both levels, the top's with the tile's. The bench reads the number of scan
# flops, so that the chain lengths must add up to every flop of the netlist.
SCAN_TB := tb/scan/scan_shift_tb.sv
scan_flops = $$(( $$(grep -c '^ *sg13g2_sdf' $(1)) $(if $(2),+ $$(grep -c '^ *xe_tile ' $(1)) * $$(grep -c '^ *sg13g2_sdf' $(2)))))
scan_shift = poppy sim --top scan_shift_tb --seed 1 --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	-nospecify $(CELL_MODELS) $(1) $(SCAN_TB) +flops=$(2)

check-scan: check-scan-tile check-scan-top

check-scan-tile:
	$(call require,$(CHECK_TILE_NETLIST) $(SCAN_TB) $(CELL_MODELS))
	@echo "netlist: $(CHECK_TILE_NETLIST)"
	$(call run_check,$(CHECKS_DIR)/scan/tile.log,scan shift: PASS,$(call scan_shift,$(CHECK_TILE_NETLIST),$(call scan_flops,$(CHECK_TILE_NETLIST))))

check-scan-top:
	$(call require,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(SCAN_TB) $(CELL_MODELS) $(SRAM_MODELS))
	@echo "netlist: $(CHECK_TOP_NETLIST) with $(CHECK_TILE_NETLIST)"
	$(call run_check,$(CHECKS_DIR)/scan/top.log,scan shift: PASS,$(call scan_shift,+define+SCAN_TOP +define+FUNCTIONAL \
		$(SRAM_MODELS) $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST),$(call scan_flops,$(CHECK_TOP_NETLIST),$(CHECK_TILE_NETLIST))))

# The tile's netlist with the scan input of one flop tied low
SCAN_BAD_EDIT := tests/cases/checks/scan_broken_link.awk
SCAN_BAD_DIR := $(CHECKS_DIR)/scan/bad

check-scan-bad:
	$(call require,$(SCAN_BAD_EDIT) $(CHECK_TILE_NETLIST))
	@rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)
	awk -f $(SCAN_BAD_EDIT) $(CHECK_TILE_NETLIST) > $(SCAN_BAD_DIR)/netlist.v
	@if $(MAKE) --no-print-directory check-scan-tile CHECKS_DIR=$(SCAN_BAD_DIR) \
		CHECK_TILE_NETLIST=$(SCAN_BAD_DIR)/netlist.v > $(SCAN_BAD_DIR)/make.log 2>&1; then \
		cat $(SCAN_BAD_DIR)/make.log; echo "FAIL  scan check passed on $(SCAN_BAD_EDIT)"; exit 1; \
	fi
	@grep -E '^FAIL' $(SCAN_BAD_DIR)/make.log | head -8
	@echo "PASS  scan check fails on $(SCAN_BAD_EDIT)"

# The same edit on the top's netlist cuts one of the top's chains, under the check's SCAN_TOP bench.
SCAN_TOP_BAD_DIR := $(CHECKS_DIR)/scan/bad_top

check-scan-top-bad:
	$(call require,$(SCAN_BAD_EDIT) $(CHECK_TOP_NETLIST))
	@rm -rf $(SCAN_TOP_BAD_DIR) && mkdir -p $(SCAN_TOP_BAD_DIR)
	awk -f $(SCAN_BAD_EDIT) $(CHECK_TOP_NETLIST) > $(SCAN_TOP_BAD_DIR)/netlist.v
	@if $(MAKE) --no-print-directory check-scan-top CHECKS_DIR=$(SCAN_TOP_BAD_DIR) \
		CHECK_TOP_NETLIST=$(SCAN_TOP_BAD_DIR)/netlist.v > $(SCAN_TOP_BAD_DIR)/make.log 2>&1; then \
		cat $(SCAN_TOP_BAD_DIR)/make.log; echo "FAIL  top scan check passed on $(SCAN_BAD_EDIT)"; exit 1; \
	fi
	@grep -E '^FAIL' $(SCAN_TOP_BAD_DIR)/make.log | head -8
	@echo "PASS  top scan check fails on $(SCAN_BAD_EDIT)"

# FLAT TIMING
# Each corner in a laypnr session of its own, from the netlists and parasitics that sign-off
# extracted at each level. The flat session reads the tile's SPEF under every instance; the
# model session times the top on the tile's Liberty view as sign-off does.
TIMING_CORNERS := slow typ fast
corner_cells_slow := slow_1p08V_125C
corner_cells_typ := typ_1p20V_25C
corner_cells_fast := fast_1p32V_m40C
corner_sram_slow := slow_1p08V_125C
corner_sram_typ := typ_1p20V_25C
corner_sram_fast := fast_1p32V_m55C
corner_liberty = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner_cells_$(1)).lib \
	$(foreach m,$(xe_top_MACROS),$(SRAM_DIR)/lib/$(m)_$(corner_sram_$(1)).lib)
flat_top_spef = $(CHECK_TOP_SIGNOFF)/parasitics/$(corner_cells_$(1)).spef
flat_tile_spef = $(CHECK_TILE_SIGNOFF)/parasitics/$(corner_cells_$(1)).spef
CHECK_TILE_VIEWS ?= build/xe_tile/views
tile_view = $(CHECK_TILE_VIEWS)/xe_tile_$(1).lib
FLAT_SDC ?= constraints/xe_top/func.sdc
# The specification's limit on the difference of port slack between the views and flat timing
MODEL_LIMIT := 0.100
timing_session = $(1) timeout $(CHECKS_TIMEOUT) laypnr -no_init -exit -threads $(CHECKS_THREADS) $(2) > $(3) 2>&1 \
	|| { grep -E '^(FAIL|Error)' $(3) | head -5; echo "FAIL  timing session ended with an error, log $(3)"; exit 1; }

.PHONY: check-flat-timing check-model-tile check-flat-timing-bad check-model-tile-bad check-clock-insertion \
	check-clock-insertion-tile check-clock-insertion-bad check-clock-insertion-top-bad

# The model session runs first and writes the register that each clock's port budgets count from.
# The flat session takes the same registers, since its own choice could fall on a tile flop.
FLAT_DIR = $(CHECKS_DIR)/flat
flat_reference = $(FLAT_DIR)/$(1).reference.tsv

check-flat-timing:
	$(call require,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(foreach c,$(TIMING_CORNERS),\
		$(call flat_top_spef,$(c)) $(call flat_tile_spef,$(c)) $(call tile_view,$(c))))
	@mkdir -p $(FLAT_DIR)
	@$(foreach c,$(TIMING_CORNERS),\
	rm -rf $(call flat_reference,$(c)) $(FLAT_DIR)/$(c).model $(FLAT_DIR)/$(c).flat; \
	$(call timing_session,CORNER=$(c) LIBERTY="$(call corner_liberty,$(c)) $(call tile_view,$(c))" \
		NETLISTS="$(CHECK_TOP_NETLIST)" TOP=xe_top SDC=$(FLAT_SDC) WORK_DIR=$(FLAT_DIR)/$(c).model \
		REFERENCE_OUT=$(call flat_reference,$(c)) TOP_SPEF=$(call flat_top_spef,$(c)) OUT=$(FLAT_DIR)/$(c).model.tsv,\
		scripts/port_slack.tcl,$(FLAT_DIR)/$(c).model.log); \
	$(call timing_session,CORNER=$(c) LIBERTY="$(call corner_liberty,$(c))" \
		NETLISTS="$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)" TOP=xe_top SDC=$(FLAT_SDC) WORK_DIR=$(FLAT_DIR)/$(c).flat \
		REFERENCE_IN=$(call flat_reference,$(c)) TOP_SPEF=$(call flat_top_spef,$(c)) BLOCK_SPEF=$(call flat_tile_spef,$(c)) \
		OUT=$(FLAT_DIR)/$(c).flat.tsv,scripts/port_slack.tcl,$(FLAT_DIR)/$(c).flat.log); \
	for session in model flat; do grep '^reference:' $(FLAT_DIR)/$(c).$$session.log | sed "s/^/$(c) $$session /"; done;)
	tclsh scripts/compare_port_slack.tcl -design $(MODEL_LIMIT) \
		$(foreach c,$(TIMING_CORNERS),$(c) $(FLAT_DIR)/$(c).flat.tsv $(FLAT_DIR)/$(c).model.tsv)

# A fast view of the tile that asks 0.15 ns more hold of bus_in[17]. The check must fail on that
# pin of a tile, not merely fail.
FLAT_BAD_EDIT := tests/cases/checks/view_input_hold.awk
FLAT_BAD_PORT := bus_in[17] hold
FLAT_BAD_DIR := $(CHECKS_DIR)/flat_bad

check-flat-timing-bad:
	$(call require,$(FLAT_BAD_EDIT) $(call tile_view,fast))
	@rm -rf $(FLAT_BAD_DIR) && mkdir -p $(FLAT_BAD_DIR)/views
	awk -f $(FLAT_BAD_EDIT) $(call tile_view,fast) > $(FLAT_BAD_DIR)/views/xe_tile_fast.lib
	@if $(MAKE) --no-print-directory check-flat-timing TIMING_CORNERS=fast CHECK_TILE_VIEWS=$(FLAT_BAD_DIR)/views \
		FLAT_DIR=$(FLAT_BAD_DIR) > $(FLAT_BAD_DIR)/make.log 2>&1; then \
		cat $(FLAT_BAD_DIR)/make.log; echo "FAIL  flat timing check passed on $(FLAT_BAD_EDIT)"; exit 1; \
	fi
	@grep -E '^ *(FAIL|over the limit|one side)' $(FLAT_BAD_DIR)/make.log | head -8
	@grep -E '^ *over the limit: u_tile' $(FLAT_BAD_DIR)/make.log | grep -qF '/$(FLAT_BAD_PORT),' || \
		{ echo "FAIL  flat timing check failed on $(FLAT_BAD_EDIT), but not at $(FLAT_BAD_PORT)"; exit 1; }
	@echo "PASS  flat timing check fails at $(FLAT_BAD_PORT) on $(FLAT_BAD_EDIT)"

# The tile alone against its own Liberty views, under the views' constraints with the port delays
# taken from the clock edge, since the wrapper has no flop to refer them to.
MODEL_DIR = $(CHECKS_DIR)/model_tile

check-model-tile:
	$(call require,$(CHECK_TILE_NETLIST) $(CHECK_TILE_VIEWS)/xe_tile.sdc $(foreach c,$(TIMING_CORNERS),$(call flat_tile_spef,$(c)) $(call tile_view,$(c))))
	@mkdir -p $(MODEL_DIR)
	sed 's/-reference_pin \[get_pins {[^}]*}\] //' $(CHECK_TILE_VIEWS)/xe_tile.sdc > $(MODEL_DIR)/ports.sdc
	@$(foreach c,$(TIMING_CORNERS),\
	$(call timing_session,CORNER=$(c) LIBERTY="$(call corner_liberty,$(c))" NETLISTS="$(CHECK_TILE_NETLIST)" TOP=xe_tile \
		SDC=$(MODEL_DIR)/ports.sdc BLOCK_SPEF=$(call flat_tile_spef,$(c)) OUT=$(MODEL_DIR)/$(c).flat.tsv,\
		scripts/port_slack.tcl,$(MODEL_DIR)/$(c).flat.log); \
	$(call timing_session,CORNER=$(c) LIBERTY="$(call corner_liberty,$(c)) $(call tile_view,$(c))" NETLISTS= \
		WRAP=$(CHECK_TILE_NETLIST) WORK_DIR=$(MODEL_DIR) SDC=$(MODEL_DIR)/ports.sdc OUT=$(MODEL_DIR)/$(c).model.tsv,\
		scripts/port_slack.tcl,$(MODEL_DIR)/$(c).model.log);)
	tclsh scripts/compare_port_slack.tcl $(MODEL_LIMIT) $(foreach c,$(TIMING_CORNERS),$(c) $(MODEL_DIR)/$(c).flat.tsv $(MODEL_DIR)/$(c).model.tsv)

# A slow view of the tile that reads one output 0.3 ns early
MODEL_BAD_EDIT := tests/cases/checks/model_fast_output.awk
MODEL_BAD_DIR := $(CHECKS_DIR)/model_tile_bad

check-model-tile-bad:
	$(call require,$(MODEL_BAD_EDIT) $(CHECK_TILE_VIEWS)/xe_tile.sdc $(call tile_view,slow))
	@rm -rf $(MODEL_BAD_DIR) && mkdir -p $(MODEL_BAD_DIR)/views
	cp $(CHECK_TILE_VIEWS)/xe_tile.sdc $(MODEL_BAD_DIR)/views/
	awk -f $(MODEL_BAD_EDIT) $(call tile_view,slow) > $(MODEL_BAD_DIR)/views/xe_tile_slow.lib
	@if $(MAKE) --no-print-directory check-model-tile TIMING_CORNERS=slow CHECK_TILE_VIEWS=$(MODEL_BAD_DIR)/views \
		MODEL_DIR=$(MODEL_BAD_DIR) > $(MODEL_BAD_DIR)/make.log 2>&1; then \
		cat $(MODEL_BAD_DIR)/make.log; echo "FAIL  model check passed on $(MODEL_BAD_EDIT)"; exit 1; \
	fi
	@grep -E '^ *(FAIL|over the limit|one side)' $(MODEL_BAD_DIR)/make.log | head -8
	@echo "PASS  model check fails on $(MODEL_BAD_EDIT)"

# CLOCK INSERTION AND SKEW
# The flat session of each corner, and the tile alone under its own constraints. The limits are
# the specification's.
CLOCK_LIMITS := LIMIT_INSERTION=4.6 LIMIT_BLOCK_INSERTION=2.7 LIMIT_SKEW=0.6
check-clock-insertion:
	$(call require,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(foreach c,$(TIMING_CORNERS),$(call flat_top_spef,$(c)) $(call flat_tile_spef,$(c))))
	@mkdir -p $(CHECKS_DIR)/clock
	@failed=0; $(foreach c,$(TIMING_CORNERS),\
	CORNER=$(c) $(CLOCK_LIMITS) LIBERTY="$(call corner_liberty,$(c))" NETLISTS="$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)" TOP=xe_top \
		SDC=$(FLAT_SDC) TOP_SPEF=$(call flat_top_spef,$(c)) BLOCK_SPEF=$(call flat_tile_spef,$(c)) \
		timeout $(CHECKS_TIMEOUT) laypnr -no_init -exit -threads $(CHECKS_THREADS) scripts/clock_insertion.tcl \
		> $(CHECKS_DIR)/clock/$(c).log 2>&1 || failed=1; grep -E '^(PASS|FAIL|Error)' $(CHECKS_DIR)/clock/$(c).log;) \
	exit $$failed

CLOCK_TILE_DIR = $(CHECKS_DIR)/clock_tile
CLOCK_TILE_SDC ?= constraints/xe_tile/func.sdc

check-clock-insertion-tile:
	$(call require,$(CHECK_TILE_NETLIST) $(foreach c,$(TIMING_CORNERS),$(call flat_tile_spef,$(c))))
	@mkdir -p $(CLOCK_TILE_DIR)
	@failed=0; $(foreach c,$(TIMING_CORNERS),\
	CORNER=$(c) $(CLOCK_LIMITS) LIBERTY="$(call corner_liberty,$(c))" NETLISTS="$(CHECK_TILE_NETLIST)" TOP=xe_tile \
		SDC=$(CLOCK_TILE_SDC) BLOCK_SPEF=$(call flat_tile_spef,$(c)) \
		timeout $(CHECKS_TIMEOUT) laypnr -no_init -exit -threads $(CHECKS_THREADS) scripts/clock_insertion.tcl \
		> $(CLOCK_TILE_DIR)/$(c).log 2>&1 || failed=1; grep -E '^(PASS|FAIL|Error)' $(CLOCK_TILE_DIR)/$(c).log;) \
	exit $$failed

# Four delay cells ahead of the tile's clock tree
CLOCK_BAD_EDIT := tests/cases/checks/clock_delay_chain.awk
CLOCK_BAD_DIR := $(CHECKS_DIR)/clock_tile_bad

check-clock-insertion-bad:
	$(call require,$(CLOCK_BAD_EDIT) $(CHECK_TILE_NETLIST))
	@rm -rf $(CLOCK_BAD_DIR) && mkdir -p $(CLOCK_BAD_DIR)
	awk -f $(CLOCK_BAD_EDIT) $(CHECK_TILE_NETLIST) > $(CLOCK_BAD_DIR)/netlist.v
	@if $(MAKE) --no-print-directory check-clock-insertion-tile CHECK_TILE_NETLIST=$(CLOCK_BAD_DIR)/netlist.v \
		CLOCK_TILE_DIR=$(CLOCK_BAD_DIR) > $(CLOCK_BAD_DIR)/make.log 2>&1; then \
		cat $(CLOCK_BAD_DIR)/make.log; echo "FAIL  clock check passed on $(CLOCK_BAD_EDIT)"; exit 1; \
	fi
	@grep -E '^FAIL' $(CLOCK_BAD_DIR)/make.log | head -8
	@echo "PASS  clock check fails on $(CLOCK_BAD_EDIT)"

# The top's netlist with four delay cells ahead of one tile's clk pin. The check must fail on the
# skew between the top's flops at the tile ports and the tiles' flops, the item that only the top has.
CLOCK_TOP_BAD_EDIT := tests/cases/checks/clock_tile_pin_delay.awk
CLOCK_TOP_BAD_DIR := $(CHECKS_DIR)/clock_top_bad

check-clock-insertion-top-bad:
	$(call require,$(CLOCK_TOP_BAD_EDIT) $(CHECK_TOP_NETLIST))
	@rm -rf $(CLOCK_TOP_BAD_DIR) && mkdir -p $(CLOCK_TOP_BAD_DIR)
	awk -f $(CLOCK_TOP_BAD_EDIT) $(CHECK_TOP_NETLIST) > $(CLOCK_TOP_BAD_DIR)/netlist.v
	@if $(MAKE) --no-print-directory check-clock-insertion CHECK_TOP_NETLIST=$(CLOCK_TOP_BAD_DIR)/netlist.v \
		CHECKS_DIR=$(CLOCK_TOP_BAD_DIR) TIMING_CORNERS=slow > $(CLOCK_TOP_BAD_DIR)/make.log 2>&1; then \
		cat $(CLOCK_TOP_BAD_DIR)/make.log; echo "FAIL  top clock check passed on $(CLOCK_TOP_BAD_EDIT)"; exit 1; \
	fi
	@grep -E '^FAIL' $(CLOCK_TOP_BAD_DIR)/make.log | head -8
	@grep -qE '^FAIL  slow skew between the top' $(CLOCK_TOP_BAD_DIR)/make.log || \
		{ echo "FAIL  top clock check failed on $(CLOCK_TOP_BAD_EDIT), but not on the skew at the tile ports"; exit 1; }
	@echo "PASS  top clock check fails on the skew at the tile ports on $(CLOCK_TOP_BAD_EDIT)"

# RELEASE 1.2 TOP
# The top's checks again on release 1.2 with release 1.1's tile: the RTL and bench copies that the
# ECO patched, the stall variant's synthesized netlist, and sign-off's exports of its layout. Each
# runs the recipe of release 1.1 in a sub-make with its inputs pointed there and its logs kept apart.
CHECK_STALL_SIGNOFF ?= build/signoff/xe_top_stall
CHECK_STALL_NETLIST ?= $(CHECK_STALL_SIGNOFF)/layout/final.v
STALL_CHECKS_DIR = $(CHECKS_DIR)/stall
STALL_SETTINGS = CHECKS_DIR=$(STALL_CHECKS_DIR) CHECK_TOP_SIGNOFF=$(CHECK_STALL_SIGNOFF) \
	CHECK_TOP_NETLIST=$(CHECK_STALL_NETLIST)
STALL_RTL = $(xe_top_stall_FILES)
STALL_NETLISTS := build/synth/xe_tile/netlist.v build/synth/xe_top_stall/netlist.v
STALL_BENCH = $(addprefix $(ECO_DIR)/tb/,$(notdir $(BENCH_TB)))
STALL_PROBE = $(ECO_DIR)/tb/$(notdir $(BENCH_PROBE))

.PHONY: checks-stall check-four-state-stall check-four-state-rtl-stall check-four-state-netlist-stall \
	check-scan-top-stall check-flat-timing-stall check-clock-insertion-stall check-reach-stall

checks-stall: check-four-state-stall check-scan-top-stall check-flat-timing-stall check-clock-insertion-stall \
	check-reach-stall

check-four-state-stall: check-four-state-rtl-stall check-four-state-netlist-stall

check-four-state-rtl-stall:
	@$(MAKE) --no-print-directory check-four-state-rtl $(STALL_SETTINGS) FOUR_STATE_RTL="$(STALL_RTL)"

check-four-state-netlist-stall:
	@$(MAKE) --no-print-directory check-four-state-netlist $(STALL_SETTINGS) FOUR_STATE_NETLISTS="$(STALL_NETLISTS)"

check-scan-top-stall:
	@$(MAKE) --no-print-directory check-scan-top $(STALL_SETTINGS)

check-flat-timing-stall:
	@$(MAKE) --no-print-directory check-flat-timing $(STALL_SETTINGS)

check-clock-insertion-stall:
	@$(MAKE) --no-print-directory check-clock-insertion $(STALL_SETTINGS)

# The reach recipe has no variable of its own for the RTL, so the sub-make is given the patched
# copies as the top's file list and bench.
check-reach-stall:
	$(call require,$(STALL_RTL) $(STALL_BENCH) $(STALL_PROBE))
	@$(MAKE) --no-print-directory check-reach $(STALL_SETTINGS) REACH_DIR=$(STALL_CHECKS_DIR)/reach \
		xe_top_FILES="$(STALL_RTL)" BENCH_TB="$(STALL_BENCH)" BENCH_PROBE=$(STALL_PROBE)

# RELEASE 1.3: THE 160 MHZ GRADE
# Every check of the two levels again on the grade: the patched RTL copies, the grade's synthesized
# netlists, sign-off's exports and extractions of its layouts, the grade tile's views and the
# grade's constraints, with the bench and four-state clocks at 6.25 ns. Logs go to build/checks/160.
CHECK_GRADE_TILE_SIGNOFF ?= build/signoff/xe_tile_160
CHECK_GRADE_TOP_SIGNOFF ?= build/signoff/xe_top_160
GRADE_CHECKS_DIR = $(CHECKS_DIR)/160
GRADE_SETTINGS = CHECKS_DIR=$(GRADE_CHECKS_DIR) CHECK_PERIOD_NS=$(call level_period,xe_top_160) \
	BENCH_PERIOD_NS=$(call level_period,xe_top_160) \
	CHECK_TILE_SIGNOFF=$(CHECK_GRADE_TILE_SIGNOFF) CHECK_TOP_SIGNOFF=$(CHECK_GRADE_TOP_SIGNOFF) \
	CHECK_TILE_NETLIST=$(CHECK_GRADE_TILE_SIGNOFF)/layout/final.v CHECK_TOP_NETLIST=$(CHECK_GRADE_TOP_SIGNOFF)/layout/final.v \
	CHECK_TILE_VIEWS=build/xe_tile_160/views FLAT_SDC=constraints/xe_top_160/func.sdc \
	CLOCK_TILE_SDC=constraints/xe_tile_160/func.sdc
GRADE_NETLISTS := build/synth/xe_tile_160/netlist.v build/synth/xe_top_160/netlist.v
GRADE_CHECKS := four-state-rtl four-state-netlist scan-tile scan-top model-tile flat-timing clock-insertion-tile \
	clock-insertion reach rtl-breaks

.PHONY: checks-160 $(addprefix check-,$(addsuffix -160,$(GRADE_CHECKS)))
checks-160: $(addprefix check-,$(addsuffix -160,$(GRADE_CHECKS)))

check-four-state-rtl-160:
	@$(MAKE) --no-print-directory check-four-state-rtl $(GRADE_SETTINGS) FOUR_STATE_RTL="$(STALL_RTL)"

check-four-state-netlist-160:
	@$(MAKE) --no-print-directory check-four-state-netlist $(GRADE_SETTINGS) FOUR_STATE_NETLISTS="$(GRADE_NETLISTS)"

check-scan-tile-160 check-scan-top-160 check-model-tile-160 check-flat-timing-160 check-clock-insertion-tile-160 \
	check-clock-insertion-160: %-160:
	@$(MAKE) --no-print-directory $* $(GRADE_SETTINGS)

# The RTL break cases on copies of the patched RTL, with release 1.2's bench at the grade's period
check-rtl-breaks-160:
	$(call require,$(STALL_RTL) $(STALL_BENCH))
	@$(MAKE) --no-print-directory check-rtl-breaks $(GRADE_SETTINGS) RTL_BREAK_DIR=$(GRADE_CHECKS_DIR)/rtl_break \
		RTL_BREAK_SOURCE=$(ECO_DIR)/rtl RTL_BREAK_PATCH_OPTIONS=--fuzz=3 BENCH_TB="$(STALL_BENCH)"

check-reach-160:
	$(call require,$(STALL_RTL) $(STALL_BENCH) $(STALL_PROBE))
	@$(MAKE) --no-print-directory check-reach $(GRADE_SETTINGS) REACH_DIR=$(GRADE_CHECKS_DIR)/reach \
		xe_top_FILES="$(STALL_RTL)" BENCH_TB="$(STALL_BENCH)" BENCH_PROBE=$(STALL_PROBE)

# RELEASE 1.4: SPARE CELLS
# Every check of the two levels again on the spare base: the patched RTL copies, release 1.2's
# netlists as the spare levels copy them, sign-off's exports and extractions of the spare layouts,
# the spare tile's views and the spare levels' constraints, with the bench and four-state clocks at
# release 1.2's 7.27 ns. The spare registers are scan flops on the chains, so the scan checks count
# them with the others (40 more in each tile and 46 more in the top). Logs go to build/checks/1.4.
CHECK_SPARE_TILE_SIGNOFF ?= build/signoff/xe_tile_spare
CHECK_SPARE_TOP_SIGNOFF ?= build/signoff/xe_top_spare
CHECK_SPARE_TILE_VIEWS ?= build/xe_tile_spare/views
SPARE_CHECKS_DIR = $(CHECKS_DIR)/1.4
SPARE_SETTINGS = CHECKS_DIR=$(SPARE_CHECKS_DIR) CHECK_PERIOD_NS=$(call level_period,xe_top_spare) \
	BENCH_PERIOD_NS=$(call level_period,xe_top_spare) \
	CHECK_TILE_SIGNOFF=$(CHECK_SPARE_TILE_SIGNOFF) CHECK_TOP_SIGNOFF=$(CHECK_SPARE_TOP_SIGNOFF) \
	CHECK_TILE_NETLIST=$(CHECK_SPARE_TILE_SIGNOFF)/layout/final.v CHECK_TOP_NETLIST=$(CHECK_SPARE_TOP_SIGNOFF)/layout/final.v \
	CHECK_TILE_VIEWS=$(CHECK_SPARE_TILE_VIEWS) FLAT_SDC=constraints/xe_top_spare/func.sdc \
	CLOCK_TILE_SDC=constraints/xe_tile_spare/func.sdc
SPARE_NETLISTS ?= build/synth/xe_tile_spare/netlist.v build/synth/xe_top_spare/netlist.v
SPARE_CHECKS := four-state-rtl four-state-netlist scan-tile scan-top model-tile flat-timing clock-insertion-tile \
	clock-insertion reach rtl-breaks outline

.PHONY: checks-spare $(addprefix check-,$(addsuffix -spare,$(SPARE_CHECKS)))
checks-spare: $(addprefix check-,$(addsuffix -spare,$(SPARE_CHECKS)))

check-four-state-rtl-spare:
	@$(MAKE) --no-print-directory check-four-state-rtl $(SPARE_SETTINGS) FOUR_STATE_RTL="$(STALL_RTL)"

check-four-state-netlist-spare:
	@$(MAKE) --no-print-directory check-four-state-netlist $(SPARE_SETTINGS) FOUR_STATE_NETLISTS="$(SPARE_NETLISTS)"

check-scan-tile-spare check-scan-top-spare check-model-tile-spare check-flat-timing-spare \
	check-clock-insertion-tile-spare check-clock-insertion-spare: %-spare:
	@$(MAKE) --no-print-directory $* $(SPARE_SETTINGS)

check-rtl-breaks-spare:
	$(call require,$(STALL_RTL) $(STALL_BENCH))
	@$(MAKE) --no-print-directory check-rtl-breaks $(SPARE_SETTINGS) RTL_BREAK_DIR=$(SPARE_CHECKS_DIR)/rtl_break \
		RTL_BREAK_SOURCE=$(ECO_DIR)/rtl RTL_BREAK_PATCH_OPTIONS=--fuzz=3 BENCH_TB="$(STALL_BENCH)"

check-reach-spare:
	$(call require,$(STALL_RTL) $(STALL_BENCH) $(STALL_PROBE))
	@$(MAKE) --no-print-directory check-reach $(SPARE_SETTINGS) REACH_DIR=$(SPARE_CHECKS_DIR)/reach \
		xe_top_FILES="$(STALL_RTL)" BENCH_TB="$(STALL_BENCH)" BENCH_PROBE=$(STALL_PROBE)

# OUTLINES
# Release 1.4 keeps release 1.2's outlines, so that its tile and top take the same place in the
# chip. A DEF's die is its DIEAREA, and its core the box around its rows, each row as tall as its
# site in the cell library. Both must equal DIE_AREA and CORE_AREA of release 1.2's flow
# configuration, which the spare levels' configurations include, to the hundredth of a micron.
# $(1) label, $(2) DEF, $(3) configuration
outline_check = awk -v label=$(1) ' \
	FILENAME == ARGV[1] { if ($$1 == "SITE" && NF == 2) site = $$2; \
		if ($$1 == "SIZE" && site != "") { width[site] = $$2; height[site] = $$4; site = "" } next } \
	FILENAME == ARGV[2] { if ($$1 == "export" && ($$2 == "DIE_AREA" || $$2 == "CORE_AREA")) \
		want[$$2] = sprintf("%.2f %.2f %.2f %.2f", $$4, $$5, $$6, $$7); next } \
	$$1 == "UNITS" && $$2 == "DISTANCE" { dbu = $$4 } \
	$$1 == "DIEAREA" { die = NF == 10 ? sprintf("%.2f %.2f %.2f %.2f", $$3 / dbu, $$4 / dbu, $$7 / dbu, $$8 / dbu) : "not a rectangle" } \
	$$1 == "ROW" { if (!($$3 in height)) { unknown = $$3; next } \
		x1 = $$4 / dbu; y1 = $$5 / dbu; x2 = x1 + ($$8 - 1) * $$12 / dbu + width[$$3]; y2 = y1 + ($$10 - 1) * $$13 / dbu + height[$$3]; \
		if (!rows || x1 < low_x) low_x = x1; if (!rows || y1 < low_y) low_y = y1; \
		if (!rows || x2 > high_x) high_x = x2; if (!rows || y2 > high_y) high_y = y2; rows++ } \
	END { if (!("DIE_AREA" in want) || !("CORE_AREA" in want)) { print "FAIL  " label ": no DIE_AREA or CORE_AREA in " ARGV[2]; exit 1 } \
		core = rows ? sprintf("%.2f %.2f %.2f %.2f", low_x, low_y, high_x, high_y) : "no rows"; \
		if (unknown != "") core = "a row of site " unknown ", which the cell library lacks"; \
		failed = die != want["DIE_AREA"] || core != want["CORE_AREA"]; \
		printf "%s  %s die %s, %s\n", die == want["DIE_AREA"] ? "PASS" : "FAIL", label, die == "" ? "missing" : die, want["DIE_AREA"]; \
		printf "%s  %s core %s, %s (%d rows)\n", core == want["CORE_AREA"] ? "PASS" : "FAIL", label, core, want["CORE_AREA"], rows; \
		exit failed }' $(CELL_LEF) $(3) $(2)

# The routed layouts that sign-off judges
OUTLINE_TILE_DEF ?= $(call orfs_results,xe_tile_spare)/6_final.def
OUTLINE_TOP_DEF ?= build/xe_top_spare/results/ihp-sg13g2/xe_top/eco/6_final.def

check-outline-spare:
	$(call require,$(OUTLINE_TILE_DEF) $(OUTLINE_TOP_DEF) $(CELL_LEF) flow/xe_tile/config.mk flow/xe_top/config.mk)
	@echo "die and core in um, then release 1.2's"
	@failed=0; \
	$(call outline_check,xe_tile_spare,$(OUTLINE_TILE_DEF),flow/xe_tile/config.mk) || failed=1; \
	$(call outline_check,xe_top_spare,$(OUTLINE_TOP_DEF),flow/xe_top/config.mk) || failed=1; \
	exit $$failed

# Copies of the routed tile, one with its die a row taller and one without its highest row
outline_taller_die = awk '$$1 == "DIEAREA" { $$8 += 3780 } { print }' $(1) > $(2)
outline_lost_row = awk 'NR == FNR { if ($$1 == "ROW" && $$5 > highest) highest = $$5; next } \
	!($$1 == "ROW" && $$5 == highest)' $(1) $(1) > $(2)
OUTLINE_BAD_DIR := $(CHECKS_DIR)/outline_bad

.PHONY: check-outline-bad
check-outline-bad:
	$(call require,$(OUTLINE_TILE_DEF))
	@rm -rf $(OUTLINE_BAD_DIR) && mkdir -p $(OUTLINE_BAD_DIR)
	$(call outline_taller_die,$(OUTLINE_TILE_DEF),$(OUTLINE_BAD_DIR)/taller_die.def)
	$(call outline_lost_row,$(OUTLINE_TILE_DEF),$(OUTLINE_BAD_DIR)/lost_row.def)
	@for edit in taller_die:die lost_row:core; do \
		copy=$${edit%%:*}; item=$${edit#*:}; \
		cmp -s $(OUTLINE_TILE_DEF) $(OUTLINE_BAD_DIR)/$$copy.def && { echo "FAIL  the $$copy edit left the DEF as it was"; exit 1; }; \
		if $(call outline_check,xe_tile_spare,$(OUTLINE_BAD_DIR)/$$copy.def,flow/xe_tile/config.mk) \
			> $(OUTLINE_BAD_DIR)/$$copy.log 2>&1; then \
			cat $(OUTLINE_BAD_DIR)/$$copy.log; echo "FAIL  outline check passed on $$copy"; exit 1; fi; \
		grep "^FAIL  xe_tile_spare $$item " $(OUTLINE_BAD_DIR)/$$copy.log || { \
			cat $(OUTLINE_BAD_DIR)/$$copy.log; echo "FAIL  outline check failed on $$copy, but not on the $$item"; exit 1; }; \
	done
	@echo "PASS  outline check fails on a die a row taller and on a core a row shorter"

# RELEASE 1.5: FLAGS THAT CLEAR AT AN APPLY
# The top's checks again on the metal-only fix of release 1.4's routed top: the clear copies of the
# RTL and bench, the spare tile's netlist with release 1.5's reference netlist, and sign-off's export
# and extraction of the fixed layout with the spare tile's. Logs go to build/checks/1.5. The tile is
# release 1.4's, unchanged, so its own checks (scan-tile, model-tile, clock-insertion-tile) stand
# from release 1.4 and are not run again.
CHECK_CLEAR_TOP_SIGNOFF ?= build/signoff/xe_top_clear
CHECK_CLEAR_DEF ?= build/xe_top_spare/results/ihp-sg13g2/xe_top/clear/6_final.def
CHECK_CLEAR_DIR = $(CHECKS_DIR)/1.5
CHECK_CLEAR_SETTINGS = CHECKS_DIR=$(CHECK_CLEAR_DIR) CHECK_PERIOD_NS=$(call level_period,xe_top_clear) \
	BENCH_PERIOD_NS=$(call level_period,xe_top_clear) \
	CHECK_TILE_SIGNOFF=$(CHECK_SPARE_TILE_SIGNOFF) CHECK_TOP_SIGNOFF=$(CHECK_CLEAR_TOP_SIGNOFF) \
	CHECK_TILE_NETLIST=$(CHECK_SPARE_TILE_SIGNOFF)/layout/final.v CHECK_TOP_NETLIST=$(CHECK_CLEAR_TOP_SIGNOFF)/layout/final.v \
	CHECK_TILE_VIEWS=$(CHECK_SPARE_TILE_VIEWS) FLAT_SDC=constraints/xe_top_spare/func.sdc \
	CLOCK_TILE_SDC=constraints/xe_tile_spare/func.sdc
CHECK_CLEAR_RTL = $(xe_top_clear_FILES)
CHECK_CLEAR_NETLISTS ?= build/synth/xe_tile_spare/netlist.v build/synth/xe_top_clear/netlist.v
CHECK_CLEAR_BENCH = $(addprefix build/clear/tb/,$(notdir $(BENCH_TB)))
CHECK_CLEAR_PROBE = build/clear/tb/$(notdir $(BENCH_PROBE))
CHECK_CLEAR_ITEMS := four-state-rtl-clear four-state-netlist-clear scan-top-clear flat-timing-clear \
	clock-insertion-clear reach-clear rtl-breaks-clear outline-clear

.PHONY: checks-clear check-layout-clear $(addprefix check-,$(CHECK_CLEAR_ITEMS))
checks-clear: $(addprefix check-,$(CHECK_CLEAR_ITEMS))

# The checks of the layout read sign-off's export, which must be of the fixed layout and not of
# release 1.4's, whose sign-off folder holds the same files. The export lacks only the layout
# tool's first line.
check-layout-clear:
	$(call require,$(CHECK_CLEAR_DEF) $(CHECK_CLEAR_TOP_SIGNOFF)/layout/final.def)
	@[ "$$(grep -v '^# generated-by: ' $(CHECK_CLEAR_DEF) | sha256sum)" = \
		"$$(grep -v '^# generated-by: ' $(CHECK_CLEAR_TOP_SIGNOFF)/layout/final.def | sha256sum)" ] || { \
		echo "FAIL  $(CHECK_CLEAR_TOP_SIGNOFF)/layout/final.def is not exported from $(CHECK_CLEAR_DEF)"; exit 1; }
	@echo "PASS  $(CHECK_CLEAR_TOP_SIGNOFF)/layout is the export of $(CHECK_CLEAR_DEF)"

check-four-state-rtl-clear:
	@$(MAKE) --no-print-directory check-four-state-rtl $(CHECK_CLEAR_SETTINGS) FOUR_STATE_RTL="$(CHECK_CLEAR_RTL)"

check-four-state-netlist-clear:
	@$(MAKE) --no-print-directory check-four-state-netlist $(CHECK_CLEAR_SETTINGS) FOUR_STATE_NETLISTS="$(CHECK_CLEAR_NETLISTS)"

check-scan-top-clear check-flat-timing-clear check-clock-insertion-clear: %-clear: check-layout-clear
	@$(MAKE) --no-print-directory $* $(CHECK_CLEAR_SETTINGS)

# Release 1.5's patch moves the lines around the break cases, so the copies take them with fuzz as
# release 1.4's did.
check-rtl-breaks-clear:
	$(call require,$(CHECK_CLEAR_RTL) $(CHECK_CLEAR_BENCH))
	@$(MAKE) --no-print-directory check-rtl-breaks $(CHECK_CLEAR_SETTINGS) RTL_BREAK_DIR=$(CHECK_CLEAR_DIR)/rtl_break \
		RTL_BREAK_SOURCE=build/clear/rtl RTL_BREAK_PATCH_OPTIONS=--fuzz=3 BENCH_TB="$(CHECK_CLEAR_BENCH)"

check-reach-clear:
	$(call require,$(CHECK_CLEAR_RTL) $(CHECK_CLEAR_BENCH) $(CHECK_CLEAR_PROBE))
	@$(MAKE) --no-print-directory check-reach $(CHECK_CLEAR_SETTINGS) REACH_DIR=$(CHECK_CLEAR_DIR)/reach \
		xe_top_FILES="$(CHECK_CLEAR_RTL)" BENCH_TB="$(CHECK_CLEAR_BENCH)" BENCH_PROBE=$(CHECK_CLEAR_PROBE)

# The fix changes only wires, so the fixed top keeps release 1.2's outline.
check-outline-clear:
	$(call require,$(CHECK_CLEAR_DEF) $(CELL_LEF) flow/xe_top/config.mk)
	@echo "die and core in um, then release 1.2's"
	@$(call outline_check,xe_top_clear,$(CHECK_CLEAR_DEF),flow/xe_top/config.mk)

# RELEASE 1.6: THE RING RESET AT RING_CLK EDGES, AND SRAM READS TIMED IN ONE CYCLE
# The top's checks again on both release 1.6 tops: the fix copies of the RTL and bench, the tiles'
# netlists with release 1.6's top netlists, and sign-off's export and extraction of the new layouts
# with the tiles'. The tiles are release 1.4's and release 1.3's, unchanged, so their own checks
# stand from those releases. Logs go to build/checks/1.6 and build/checks/1.6-160.
define fix_settings
CHECKS_DIR=$(CHECKS_DIR)/$(3) CHECK_PERIOD_NS=$(call level_period,$(1)) BENCH_PERIOD_NS=$(call level_period,$(1)) \
	CHECK_TILE_SIGNOFF=build/signoff/$(2) CHECK_TOP_SIGNOFF=build/signoff/$(1) \
	CHECK_TILE_NETLIST=build/signoff/$(2)/layout/final.v CHECK_TOP_NETLIST=build/signoff/$(1)/layout/final.v \
	CHECK_TILE_VIEWS=build/$(2)/views-1.6 FLAT_SDC=constraints/$(1)/func.sdc CLOCK_TILE_SDC=constraints/$(2)/func.sdc \
	FOUR_STATE_DEFINES=+define+RING_RESET_AT_EDGE
endef
CHECK_FIX_SETTINGS = $(call fix_settings,xe_top_fix,xe_tile_spare,1.6)
CHECK_FIX160_SETTINGS = $(call fix_settings,xe_top_fix_160,xe_tile_160,1.6-160)
CHECK_FIX_ITEMS := four-state-rtl four-state-netlist scan-top flat-timing clock-insertion reach rtl-breaks outline
fix_bench = $(addprefix $(1)/tb/,$(notdir $(BENCH_TB)))

.PHONY: checks-fix checks-fix-160 $(addprefix check-,$(addsuffix -fix,$(CHECK_FIX_ITEMS))) \
	$(addprefix check-,$(addsuffix -fix-160,$(CHECK_FIX_ITEMS)))
checks-fix: $(addprefix check-,$(addsuffix -fix,$(CHECK_FIX_ITEMS))) check-ring-delay check-ring-delay-bad \
	check-four-state-bad-fix check-flat-timing-bad-fix
checks-fix-160: $(addprefix check-,$(addsuffix -fix-160,$(CHECK_FIX_ITEMS)))

# The 137.5 MHz top at the slow corner with release 1.4's tile views, which still take ring_rst_n as
# a raw reset under the half-period bound and add the tile's latency back to its check arc: the
# comparison must fail at the tiles' ring_rst_n pins.
FLAT_BAD_FIX_DIR := $(CHECKS_DIR)/1.6/flat_bad
.PHONY: check-flat-timing-bad-fix
check-flat-timing-bad-fix:
	$(call require,build/xe_tile_spare/views/xe_tile_slow.lib)
	@rm -rf $(FLAT_BAD_FIX_DIR) && mkdir -p $(FLAT_BAD_FIX_DIR)
	@if $(MAKE) --no-print-directory check-flat-timing $(CHECK_FIX_SETTINGS) TIMING_CORNERS=slow \
		CHECK_TILE_VIEWS=build/xe_tile_spare/views FLAT_DIR=$(FLAT_BAD_FIX_DIR) > $(FLAT_BAD_FIX_DIR)/make.log 2>&1; then \
		cat $(FLAT_BAD_FIX_DIR)/make.log; echo "FAIL  flat timing check passed with release 1.4's tile views"; exit 1; \
	fi
	@grep -E '^ *(FAIL|over the limit|one side)' $(FLAT_BAD_FIX_DIR)/make.log | head -8
	@grep -E '^ *(over the limit|one side only): u_tile[0-3]/ring_rst_n ' $(FLAT_BAD_FIX_DIR)/make.log > /dev/null || \
		{ echo "FAIL  flat timing check failed with release 1.4's tile views, but not at the tiles' ring_rst_n"; exit 1; }
	@echo "PASS  flat timing check fails at the tiles' ring_rst_n with release 1.4's tile views"

check-four-state-rtl-fix:
	@$(MAKE) --no-print-directory check-four-state-rtl $(CHECK_FIX_SETTINGS) FOUR_STATE_RTL="$(xe_top_fix_FILES)"

check-four-state-rtl-fix-160:
	@$(MAKE) --no-print-directory check-four-state-rtl $(CHECK_FIX160_SETTINGS) FOUR_STATE_RTL="$(xe_top_fix_160_FILES)"

check-four-state-netlist-fix:
	@$(MAKE) --no-print-directory check-four-state-netlist $(CHECK_FIX_SETTINGS) \
		FOUR_STATE_NETLISTS="build/synth/xe_tile_spare/netlist.v build/synth/xe_top_fix/netlist.v"

check-four-state-netlist-fix-160:
	@$(MAKE) --no-print-directory check-four-state-netlist $(CHECK_FIX160_SETTINGS) \
		FOUR_STATE_NETLISTS="build/synth/xe_tile_160/netlist.v build/synth/xe_top_fix_160/netlist.v"

check-scan-top-fix check-flat-timing-fix check-clock-insertion-fix: %-fix:
	@$(MAKE) --no-print-directory $* $(CHECK_FIX_SETTINGS)

check-scan-top-fix-160 check-flat-timing-fix-160 check-clock-insertion-fix-160: %-fix-160:
	@$(MAKE) --no-print-directory $* $(CHECK_FIX160_SETTINGS)

# The break cases take the lines with fuzz, as on the earlier patched copies.
check-rtl-breaks-fix check-rtl-breaks-fix-160: check-rtl-breaks-%:
	$(call require,$(xe_top_$(subst -,_,$*)_FILES) $(call fix_bench,build/$*))
	@$(MAKE) --no-print-directory check-rtl-breaks $(if $(filter fix,$*),$(CHECK_FIX_SETTINGS),$(CHECK_FIX160_SETTINGS)) \
		RTL_BREAK_DIR=$(CHECKS_DIR)/$(if $(filter fix,$*),1.6,1.6-160)/rtl_break RTL_BREAK_SOURCE=build/$*/rtl \
		RTL_BREAK_PATCH_OPTIONS=--fuzz=3 BENCH_TB="$(call fix_bench,build/$*)"

check-reach-fix check-reach-fix-160: check-reach-%:
	$(call require,$(xe_top_$(subst -,_,$*)_FILES) $(call fix_bench,build/$*) build/$*/tb/$(notdir $(BENCH_PROBE)))
	@$(MAKE) --no-print-directory check-reach $(if $(filter fix,$*),$(CHECK_FIX_SETTINGS),$(CHECK_FIX160_SETTINGS)) \
		REACH_DIR=$(CHECKS_DIR)/$(if $(filter fix,$*),1.6,1.6-160)/reach xe_top_FILES="$(xe_top_$(subst -,_,$*)_FILES)" \
		BENCH_TB="$(call fix_bench,build/$*)" BENCH_PROBE=build/$*/tb/$(notdir $(BENCH_PROBE))

# Both tops keep release 1.2's outline.
check-outline-fix check-outline-fix-160: check-outline-%:
	$(call require,build/xe_top_$(subst -,_,$*)/results/ihp-sg13g2/xe_top/eco/6_final.def $(CELL_LEF) flow/xe_top/config.mk)
	@echo "die and core in um, then release 1.2's"
	@$(call outline_check,xe_top_$(subst -,_,$*),build/xe_top_$(subst -,_,$*)/results/ihp-sg13g2/xe_top/eco/6_final.def,flow/xe_top/config.mk)

# RING RESET ACROSS DELAYED PASS-THROUGHS
# The bench's ring_reset_update run on a model of the tile whose ring_update pass-through takes 2 ns,
# the share of the ring period that the tile's constraints allow (fix/xe_tile_delay.sv around the
# tile's RTL, renamed xe_tile_core), which a zero-delay run cannot show. It must pass on release 1.6's
# copies at both periods. On release 1.5's and release 1.3's RTL with release 1.6's bench it must
# fail, and on a block: there the ring reset splits an accepted update between the segments.
RING_DELAY_DIR = $(CHECKS_DIR)/ring_delay
RING_DELAY_MODEL := fix/xe_tile_delay.sv
ring_delay_core = sed 's/^module xe_tile /module xe_tile_core /' $(1)/xe_tile.sv > $(2)/xe_tile_core.sv && \
	grep -q '^module xe_tile_core ' $(2)/xe_tile_core.sv
# $(1) label, $(2) RTL folder, $(3) bench folder, $(4) clk period
ring_delay_sim = poppy sim --top xe_tb --seed 1 --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	-nospecify +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) \
	$(filter-out %/xe_tile.sv,$(addprefix $(2)/,$(notdir $(xe_top_FILES)))) $(RING_DELAY_DIR)/$(1)/xe_tile_core.sv \
	$(RING_DELAY_MODEL) $(call fix_bench,$(3)) +test=ring_reset_update +seed=12 +period_ns=$(4)

.PHONY: check-ring-delay check-ring-delay-bad
check-ring-delay: build/fix/sources.done build/fix-160/sources.done
	@failed=0; for run in fix:build/fix:build/fix:$(call level_period,xe_top_fix) \
		fix-160:build/fix-160:build/fix-160:$(call level_period,xe_top_fix_160); do \
		set -- $$(echo $$run | tr : " "); label=$$1; rtl=$$2; bench=$$3; period=$$4; \
		$(MAKE) --no-print-directory ring-delay-run RING_DELAY_LABEL=$$label RING_DELAY_RTL=$$rtl/rtl \
			RING_DELAY_BENCH=$$bench RING_DELAY_PERIOD=$$period > /dev/null 2>&1; \
		log=$(RING_DELAY_DIR)/$$label/run.log; \
		if grep -q '^check-exit 0$$' $$log && grep -q '^BENCH PASS' $$log; then \
			echo "PASS  ring_reset_update with 2 ns tile pass-throughs on $$label"; \
		else grep -E 'ERROR' $$log | head -4; echo "FAIL  ring_reset_update with 2 ns tile pass-throughs on $$label, log $$log"; failed=1; fi; \
	done; exit $$failed

check-ring-delay-bad: build/fix/sources.done build/fix-160/sources.done build/clear/sources.done
	@for run in clear:build/clear:build/fix:$(call level_period,xe_top_fix) \
		eco-160:build/eco:build/fix-160:$(call level_period,xe_top_fix_160); do \
		set -- $$(echo $$run | tr : " "); label=$$1; rtl=$$2; bench=$$3; period=$$4; \
		$(MAKE) --no-print-directory ring-delay-run RING_DELAY_LABEL=$$label RING_DELAY_RTL=$$rtl/rtl \
			RING_DELAY_BENCH=$$bench RING_DELAY_PERIOD=$$period > /dev/null 2>&1; \
		log=$(RING_DELAY_DIR)/$$label/run.log; \
		grep -q '^check-exit ' $$log || { echo "FAIL  the run on $$rtl did not finish, log $$log"; exit 1; }; \
		if grep -q '^BENCH PASS' $$log; then echo "FAIL  ring_reset_update passed on $$rtl"; exit 1; fi; \
		grep -q 'ERROR model: block .* word ' $$log || { \
			echo "FAIL  ring_reset_update failed on $$rtl, but on no block's word, log $$log"; exit 1; }; \
		echo "PASS  ring_reset_update fails on $$rtl, $$(grep -c 'ERROR model: block' $$log) wrong words, the first: $$(grep -m1 -o 'block [0-9]* (configuration in force) word [0-9]*' $$log)"; \
	done

.PHONY: ring-delay-run
ring-delay-run:
	@rm -rf $(RING_DELAY_DIR)/$(RING_DELAY_LABEL) && mkdir -p $(RING_DELAY_DIR)/$(RING_DELAY_LABEL)
	@$(call ring_delay_core,$(RING_DELAY_RTL),$(RING_DELAY_DIR)/$(RING_DELAY_LABEL))
	@{ timeout $(CHECKS_TIMEOUT) $(call ring_delay_sim,$(RING_DELAY_LABEL),$(RING_DELAY_RTL),$(RING_DELAY_BENCH),$(RING_DELAY_PERIOD)) 2>&1; \
		echo "check-exit $$?"; } > $(RING_DELAY_DIR)/$(RING_DELAY_LABEL)/run.log

# The four-state check under release 1.6's ring reset, on a copy of release 1.6's RTL whose tile
# ring segment has lost its reset: the tiles' ring outputs, exempt only up to the first ring_clk
# edge, must then fail.
FOUR_STATE_FIX_BAD_DIR := $(CHECKS_DIR)/four_state/bad_fix

.PHONY: check-four-state-bad-fix
check-four-state-bad-fix: build/fix/sources.done
	$(call require,$(FOUR_STATE_BAD_PATCH))
	@rm -rf $(FOUR_STATE_FIX_BAD_DIR) && mkdir -p $(FOUR_STATE_FIX_BAD_DIR)
	@cp -r build/fix/rtl $(FOUR_STATE_FIX_BAD_DIR)/rtl
	patch -d $(FOUR_STATE_FIX_BAD_DIR) -p1 --no-backup-if-mismatch < $(FOUR_STATE_BAD_PATCH)
	@if $(MAKE) --no-print-directory check-four-state-rtl $(CHECK_FIX_SETTINGS) CHECKS_DIR=$(FOUR_STATE_FIX_BAD_DIR) \
		FOUR_STATE_RTL="$(addprefix $(FOUR_STATE_FIX_BAD_DIR)/rtl/,$(notdir $(xe_top_FILES)))" \
		> $(FOUR_STATE_FIX_BAD_DIR)/make.log 2>&1; then \
		cat $(FOUR_STATE_FIX_BAD_DIR)/make.log; echo "FAIL  four-state check passed on $(FOUR_STATE_BAD_PATCH) under release 1.6's ring reset"; exit 1; \
	fi
	@grep -E '^FAIL' $(FOUR_STATE_FIX_BAD_DIR)/make.log | head -8
	@grep -q '^FAIL  u_tile[0-3].ring_out unknown' $(FOUR_STATE_FIX_BAD_DIR)/make.log || { \
		echo "FAIL  four-state check failed on $(FOUR_STATE_BAD_PATCH), but not on a tile's ring output"; exit 1; }
	@echo "PASS  four-state check fails on $(FOUR_STATE_BAD_PATCH) under release 1.6's ring reset"
