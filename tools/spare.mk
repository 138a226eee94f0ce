# SPARE CELLS
# The spare clusters of release 1.4 measured on each level's layout, one laypnr session per level.
# The logs and the spare lists that the hand-off takes go to build/checks/spare.
SPARE_DIR ?= build/checks/spare
SPARE_THREADS ?= 2
SPARE_TIMEOUT ?= 1800
SPARE_MIN_FREE_TRACKS ?= 2
SPARE_SHARE_MIN ?= 1.5
SPARE_SHARE_MAX ?= 2.5
SPARE_LIST_TILE ?= $(SPARE_DIR)/xe_tile_spare.spares.tsv
SPARE_LIST_TOP ?= $(SPARE_DIR)/xe_top_spare.spares.tsv

.PHONY: spare-report spare-report-tile spare-report-top spare-report-bad spare-report-bad-old spare-report-bad-far

# Both levels run even when the first fails.
spare-report:
	@status=0; for level in tile top; do $(MAKE) --no-print-directory spare-report-$$level || status=1; done; exit $$status

# LEVELS
# The tile's layout and global route come from its base run. The top's final layout is its timing
# ECO's, and the global route that of the base run which the ECO started from.
SPARE_TILE_RESULTS ?= build/xe_tile_spare/results/ihp-sg13g2/xe_tile/base
SPARE_TILE_FINAL ?= $(SPARE_TILE_RESULTS)/6_final.odb
SPARE_TILE_GRT ?= $(SPARE_TILE_RESULTS)/5_1_grt.odb
SPARE_TOP_RESULTS ?= build/xe_top_spare/results/ihp-sg13g2/xe_top
SPARE_TOP_FINAL ?= $(SPARE_TOP_RESULTS)/eco/6_final.odb
SPARE_TOP_GRT ?= $(SPARE_TOP_RESULTS)/base/5_1_grt.odb

# The distance bound in um holds for every register of either level (plan, section Spare cells for
# metal-only changes). Then each level's signal routing layers and number of clusters.
SPARE_MAX_DISTANCE_TILE ?= 200
SPARE_MAX_DISTANCE_TOP ?= 200
SPARE_LAYERS_TILE := Metal1 Metal2 Metal3 Metal4
SPARE_LAYERS_TOP := Metal2 Metal3 Metal4 Metal5
SPARE_CLUSTERS_TILE := 20
SPARE_CLUSTERS_TOP := 24

# $(1) routed database, $(2) global route database, $(3) spare list, $(4) distance limit, $(5) layers,
# $(6) clusters
spare_session = SPARE_FINAL_DB=$(strip $(1)) SPARE_GRT_DB=$(strip $(2)) SPARE_LIST=$(strip $(3)) \
	SPARE_MAX_DISTANCE=$(strip $(4)) SPARE_ROUTING_LAYERS="$(strip $(5))" SPARE_CLUSTERS=$(strip $(6)) \
	SPARE_MIN_FREE_TRACKS=$(SPARE_MIN_FREE_TRACKS) \
	SPARE_SHARE_MIN=$(SPARE_SHARE_MIN) SPARE_SHARE_MAX=$(SPARE_SHARE_MAX) SPARE_CLOCK_PORT=clk \
	timeout $(SPARE_TIMEOUT) laypnr -no_init -exit -threads $(SPARE_THREADS) scripts/spare_report.tcl

spare_require = @for file in $(1); do [ -f $$file ] || { echo "FAIL  missing input $$file"; exit 1; }; done

# A run passes only on exit 0 and its closing PASS line, so a crash or a time-out never passes.
# $(1) log, $(2) session
define spare_run
	@mkdir -p $(dir $(1))
	@{ $(2) 2>&1; status=$$?; echo; echo "check-exit $$status"; } | head -c 20M > $(1); \
		grep -E '^(PASS|FAIL|NOTE|Error|\[ERROR)' $(1) | head -40; \
		grep -E '^(PASS|FAIL)  ' $(1) | awk '{ count[$$1]++ } END { printf "items: %d PASS, %d FAIL\n", count["PASS"], count["FAIL"] }'; \
		status=$$(sed -n 's/^check-exit //p' $(1)); \
		if [ "$$status" != 0 ]; then echo "FAIL  exit status $${status:-unknown}, log $(1)"; exit 1; fi; \
		grep -q '^spare report: PASS' $(1) || { echo "FAIL  no line 'spare report: PASS' in $(1)"; exit 1; }
endef

spare-report-tile:
	$(call spare_require,$(SPARE_TILE_FINAL) $(SPARE_TILE_GRT) scripts/spare_report.tcl)
	@echo "layout: $(SPARE_TILE_FINAL), global route: $(SPARE_TILE_GRT)"
	$(call spare_run,$(SPARE_DIR)/xe_tile_spare.log,$(call spare_session,$(SPARE_TILE_FINAL),$(SPARE_TILE_GRT),\
		$(SPARE_LIST_TILE),$(SPARE_MAX_DISTANCE_TILE),$(SPARE_LAYERS_TILE),$(SPARE_CLUSTERS_TILE)))

spare-report-top:
	$(call spare_require,$(SPARE_TOP_FINAL) $(SPARE_TOP_GRT) scripts/spare_report.tcl)
	@echo "layout: $(SPARE_TOP_FINAL), global route: $(SPARE_TOP_GRT)"
	$(call spare_run,$(SPARE_DIR)/xe_top_spare.log,$(call spare_session,$(SPARE_TOP_FINAL),$(SPARE_TOP_GRT),\
		$(SPARE_LIST_TOP),$(SPARE_MAX_DISTANCE_TOP),$(SPARE_LAYERS_TOP),$(SPARE_CLUSTERS_TOP)))

# BAD INPUTS
# Each runs the tile's report in a sub-make on a layout that must fail, and must fail on the item
# named, so that a failure for another cause does not count.
spare-report-bad:
	@status=0; for case in old far; do $(MAKE) --no-print-directory spare-report-bad-$$case || status=1; done; exit $$status

# Release 1.2's routed tile, which has no spares
SPARE_OLD_RESULTS ?= build/xe_tile/results/ihp-sg13g2/xe_tile/base
SPARE_OLD_DIR = $(SPARE_DIR)/bad_old

spare-report-bad-old:
	$(call spare_require,$(SPARE_OLD_RESULTS)/6_final.odb $(SPARE_OLD_RESULTS)/5_1_grt.odb)
	@rm -rf $(SPARE_OLD_DIR) && mkdir -p $(SPARE_OLD_DIR)
	@if $(MAKE) --no-print-directory spare-report-tile SPARE_DIR=$(SPARE_OLD_DIR) \
		SPARE_LIST_TILE=$(SPARE_OLD_DIR)/xe_tile_spare.spares.tsv SPARE_TILE_FINAL=$(SPARE_OLD_RESULTS)/6_final.odb \
		SPARE_TILE_GRT=$(SPARE_OLD_RESULTS)/5_1_grt.odb > $(SPARE_OLD_DIR)/make.log 2>&1; then \
		cat $(SPARE_OLD_DIR)/make.log; echo "FAIL  spare report passed on release 1.2's tile"; exit 1; \
	fi
	@grep -E '^FAIL' $(SPARE_OLD_DIR)/make.log | head -8
	@grep -qE '^FAIL  clusters: +no complete cluster' $(SPARE_OLD_DIR)/make.log || \
		{ echo "FAIL  spare report failed on release 1.2's tile, but not for want of a complete cluster"; exit 1; }
	@echo "PASS  spare report fails on release 1.2's tile: no complete cluster"

# The spare tile with the inverters of its northern clusters taken out, in a copy under the build
SPARE_FAR_EDIT := tests/cases/checks/spare_north_inverters.tcl
SPARE_FAR_DIR = $(SPARE_DIR)/bad_far

spare-report-bad-far:
	$(call spare_require,$(SPARE_FAR_EDIT) $(SPARE_TILE_FINAL) $(SPARE_TILE_GRT))
	@rm -rf $(SPARE_FAR_DIR) && mkdir -p $(SPARE_FAR_DIR)
	SPARE_EDIT_IN=$(SPARE_TILE_FINAL) SPARE_EDIT_OUT=$(SPARE_FAR_DIR)/6_final.odb \
		timeout $(SPARE_TIMEOUT) laypnr -no_init -exit -threads $(SPARE_THREADS) $(SPARE_FAR_EDIT) \
		> $(SPARE_FAR_DIR)/edit.log 2>&1 || { tail -5 $(SPARE_FAR_DIR)/edit.log; exit 1; }
	@grep '^edit:' $(SPARE_FAR_DIR)/edit.log
	@if $(MAKE) --no-print-directory spare-report-tile SPARE_DIR=$(SPARE_FAR_DIR) \
		SPARE_LIST_TILE=$(SPARE_FAR_DIR)/xe_tile_spare.spares.tsv SPARE_TILE_FINAL=$(SPARE_FAR_DIR)/6_final.odb \
		> $(SPARE_FAR_DIR)/make.log 2>&1; then \
		cat $(SPARE_FAR_DIR)/make.log; echo "FAIL  spare report passed on $(SPARE_FAR_EDIT)"; exit 1; \
	fi
	@grep -E '^FAIL' $(SPARE_FAR_DIR)/make.log | head -8
	@grep -qE '^PASS  clusters:' $(SPARE_FAR_DIR)/make.log && grep -qE '^FAIL  distance:' $(SPARE_FAR_DIR)/make.log || \
		{ echo "FAIL  spare report failed on $(SPARE_FAR_EDIT), but not on the distance to clusters it found"; exit 1; }
	@echo "PASS  spare report fails on the distance on $(SPARE_FAR_EDIT)"

# RELEASE 1.5
# The report on the fixed top, with the global route of the spare top's base run, which the fix
# left as it was. The spares that the fix wired show as used, and the clusters that gave them are
# then incomplete, so the distance item measures from the clusters that are still complete. That is
# a figure for the next fix, and the bound of the base is not applied to it.
SPARE_CLEAR_FINAL ?= $(SPARE_TOP_RESULTS)/clear/6_final.odb
SPARE_LIST_CLEAR ?= $(SPARE_DIR)/xe_top_clear.spares.tsv

.PHONY: spare-report-clear
spare-report-clear:
	$(call spare_require,$(SPARE_CLEAR_FINAL) $(SPARE_TOP_GRT) scripts/spare_report.tcl)
	@echo "layout: $(SPARE_CLEAR_FINAL), global route: $(SPARE_TOP_GRT)"
	$(call spare_run,$(SPARE_DIR)/xe_top_clear.log,SPARE_DISTANCE_JUDGED=0 $(call spare_session,$(SPARE_CLEAR_FINAL),$(SPARE_TOP_GRT),\
		$(SPARE_LIST_CLEAR),$(SPARE_MAX_DISTANCE_TOP),$(SPARE_LAYERS_TOP),$(SPARE_CLUSTERS_TOP)))

# Release 1.6's top at 137.5 MHz is a new layout of the spare base's flow, so its spare report
# holds it to the base's bound, from its own ECO's final layout and its base run's global route.
SPARE_FIX_RESULTS ?= build/xe_top_fix/results/ihp-sg13g2/xe_top
SPARE_FIX_FINAL ?= $(SPARE_FIX_RESULTS)/eco/6_final.odb
SPARE_FIX_GRT ?= $(SPARE_FIX_RESULTS)/base/5_1_grt.odb
SPARE_LIST_FIX ?= $(SPARE_DIR)/xe_top_fix.spares.tsv

.PHONY: spare-report-fix
spare-report-fix:
	$(call spare_require,$(SPARE_FIX_FINAL) $(SPARE_FIX_GRT) scripts/spare_report.tcl)
	@echo "layout: $(SPARE_FIX_FINAL), global route: $(SPARE_FIX_GRT)"
	$(call spare_run,$(SPARE_DIR)/xe_top_fix.log,$(call spare_session,$(SPARE_FIX_FINAL),$(SPARE_FIX_GRT),\
		$(SPARE_LIST_FIX),$(SPARE_MAX_DISTANCE_TOP),$(SPARE_LAYERS_TOP),$(SPARE_CLUSTERS_TOP)))

# POWER BY GROUP
# The top's power on the workload by group with its spare cells apart, for releases 1.4 and 1.5
# side by side, from each release's whole sign-off runs of the top and of its tile.
POWER_GROUPS_RELEASES ?= 1.4 1.5
power_groups_top_1.4 ?= build/signoff/xe_top_spare
power_groups_tile_1.4 ?= build/signoff/xe_tile_spare
power_groups_top_1.5 ?= build/signoff/xe_top_clear
power_groups_tile_1.5 ?= build/signoff/xe_tile_spare
power_groups_top_1.6 ?= build/signoff/xe_top_fix
power_groups_tile_1.6 ?= build/signoff/xe_tile_spare
POWER_GROUPS_OUT ?= build/records/power_groups.rst

# The same table while the blocks stream, from the stream runs of the same layouts (make
# power-stream-LEVEL, 18 to 34 us into the workload), each tile at its own tile's stream power.
POWER_GROUPS_STREAM_LEVELS := xe_tile_spare xe_top_spare xe_top_clear
POWER_GROUPS_STREAM_OUT ?= build/records/power_groups_stream.rst

.PHONY: power-groups-stream
power-groups-stream:
	@status=0; for level in $(POWER_GROUPS_STREAM_LEVELS); do \
		$(MAKE) --no-print-directory power-stream-$$level || status=1; done; exit $$status
	@$(MAKE) --no-print-directory power-groups POWER_GROUPS_OUT=$(POWER_GROUPS_STREAM_OUT) \
		$(foreach release,1.4 1.5,power_groups_top_$(release)=$(power_groups_top_$(release)).stream \
			power_groups_tile_$(release)=$(power_groups_tile_$(release)).stream)

# make signoff builds release 1.5 alone, without release 1.4's whole top run.
.PHONY: power-groups power-groups-1.5 power-groups-1.6
power-groups-1.5:
	@$(MAKE) --no-print-directory power-groups POWER_GROUPS_RELEASES=1.5 POWER_GROUPS_OUT=build/records/power_groups-1.5.rst

power-groups-1.6:
	@$(MAKE) --no-print-directory power-groups POWER_GROUPS_RELEASES=1.6 POWER_GROUPS_OUT=build/records/power_groups-1.6.rst

power-groups:
	$(call spare_require,$(foreach release,$(POWER_GROUPS_RELEASES),$(power_groups_top_$(release))/report.json \
		$(power_groups_top_$(release))/power/instances.tsv $(power_groups_tile_$(release))/report.json) scripts/power_table.py)
	@mkdir -p $(dir $(POWER_GROUPS_OUT))
	python3 scripts/power_table.py --spares $(foreach release,$(POWER_GROUPS_RELEASES),\
		--run "Release $(release)" $(power_groups_top_$(release)) $(power_groups_tile_$(release))) \
		> $(POWER_GROUPS_OUT).new || { rm -f $(POWER_GROUPS_OUT).new; exit 1; }
	@mv $(POWER_GROUPS_OUT).new $(POWER_GROUPS_OUT)
	@cat $(POWER_GROUPS_OUT)
