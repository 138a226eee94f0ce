# HAND-OFF
# Every view of both levels for chip integration, in build/handoff with a manifest, from the
# databases that sign-off judged. The top's abstract and Liberty and the shift constraints of both
# levels are written here in laypnr sessions, and nothing else is rebuilt. A missing input fails
# the target. The folder is built beside the old one and exchanged with it in one rename.
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 1800
HANDOFF_CORNERS := slow typ fast

# Release 1.2 is release 1.1's tile with the stall variant of the top, and only that top is
# delivered, since both releases name it xe_top. Release 1.3 is the 160 MHz grade, release 1.4
# the spare base and release 1.5 the metal-only fix of the spare top with release 1.4's tile, whose
# hand-offs lie beside release 1.2's. Release 1.6 is the new top around release 1.4's tile, and
# 1.6-160 its 160 MHz grade around release 1.3's tile. make handoff builds all six, in order, so that
# each release that keeps an earlier release's tile is compared with that release's hand-off;
# HANDOFF_RELEASE=1.1 (or 1.2 to 1.6, 1.6-160) builds one, release 1.1's from the top after its
# timing ECO, in a folder of its own.
HANDOFF_RELEASES ?= $(if $(filter command line,$(origin HANDOFF_RELEASE)),$(HANDOFF_RELEASE),1.2 1.3 1.4 1.5 1.6 1.6-160)
HANDOFF_RELEASE ?= 1.2
HANDOFF_TILE_LEVEL ?= xe_tile
# Release 1.6 delivers the tile's layout files of the release whose tile it keeps, with timing views
# and functional constraints of its own, since its tops drive the tiles' ring_rst_n from a ring_clk
# register (tools/flow.mk, views-1.6). Those files are left out of the tile comparison.
HANDOFF_TILE_16_OWN := xe_tile_slow.lib xe_tile_typ.lib xe_tile_fast.lib xe_tile_func.sdc
HANDOFF_TOP_LEVEL ?= xe_top
ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_DIR ?= build/handoff-1.1
HANDOFF_TOP_RESULTS ?= build/xe_top/results/ihp-sg13g2/xe_top/eco
HANDOFF_TOP_SIGNOFF ?= build/signoff/xe_top
HANDOFF_TOP_SYNTH ?= build/synth/xe_top/netlist.v
else ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_DIR ?= build/handoff
HANDOFF_TOP_LEVEL := xe_top_stall
HANDOFF_TOP_CONSTRAINTS := xe_top
HANDOFF_TOP_RESULTS ?= build/xe_top/results/ihp-sg13g2/xe_top/stall
HANDOFF_TOP_SIGNOFF ?= build/signoff/xe_top_stall
HANDOFF_TOP_SYNTH ?= build/synth/xe_top_stall/netlist.v
else ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF_DIR ?= build/handoff-1.3
HANDOFF_TILE_LEVEL := xe_tile_160
HANDOFF_TOP_LEVEL := xe_top_160
HANDOFF_TOP_RESULTS ?= build/xe_top_160/results/ihp-sg13g2/xe_top/eco
HANDOFF_TOP_SIGNOFF ?= build/signoff/xe_top_160
HANDOFF_TOP_SYNTH ?= build/synth/xe_top_160/netlist.v
else ifeq ($(HANDOFF_RELEASE),1.4)
HANDOFF_DIR ?= build/handoff-1.4
HANDOFF_TILE_LEVEL := xe_tile_spare
HANDOFF_TOP_LEVEL := xe_top_spare
HANDOFF_TOP_RESULTS ?= build/xe_top_spare/results/ihp-sg13g2/xe_top/eco
HANDOFF_TOP_SIGNOFF ?= build/signoff/xe_top_spare
HANDOFF_TOP_SYNTH ?= build/synth/xe_top_spare/netlist.v
HANDOFF_TOP_SPARES ?= $(or $(SPARE_LIST_TOP),build/checks/spare/xe_top_spare.spares.tsv)
else ifeq ($(HANDOFF_RELEASE),1.5)
HANDOFF_DIR ?= build/handoff-1.5
HANDOFF_TILE_LEVEL := xe_tile_spare
HANDOFF_TOP_LEVEL := xe_top_clear
HANDOFF_TOP_CONSTRAINTS := xe_top_spare
HANDOFF_TOP_RESULTS ?= build/xe_top_spare/results/ihp-sg13g2/xe_top/clear
HANDOFF_TOP_SIGNOFF ?= build/signoff/xe_top_clear
HANDOFF_TOP_SYNTH ?= build/synth/xe_top_clear/netlist.v
HANDOFF_TOP_SPARES ?= $(or $(SPARE_LIST_CLEAR),build/checks/spare/xe_top_clear.spares.tsv)
HANDOFF_MASKS ?= build/records/masks_1.5.txt
# Release 1.4's hand-off where the build holds it (make handoff builds it first); make signoff builds
# release 1.5 alone, and its manifest then says that the tile was not compared.
HANDOFF_TILE_REFERENCE ?= $(wildcard build/handoff-1.4)
HANDOFF_TILE_COMPARED := 1.4
else ifeq ($(HANDOFF_RELEASE),1.6)
HANDOFF_DIR ?= build/handoff-1.6
HANDOFF_TILE_LEVEL := xe_tile_spare
HANDOFF_TOP_LEVEL := xe_top_fix
HANDOFF_TOP_RESULTS ?= build/xe_top_fix/results/ihp-sg13g2/xe_top/eco
HANDOFF_TOP_SIGNOFF ?= build/signoff/xe_top_fix
HANDOFF_TOP_SYNTH ?= build/synth/xe_top_fix/netlist.v
HANDOFF_TOP_SPARES ?= $(or $(SPARE_LIST_FIX),build/checks/spare/xe_top_fix.spares.tsv)
HANDOFF_TILE_REFERENCE ?= $(wildcard build/handoff-1.4)
HANDOFF_TILE_COMPARED := 1.4
HANDOFF_TILE_VIEWS ?= build/$(HANDOFF_TILE_LEVEL)/views-1.6
HANDOFF_TILE_OWN := $(HANDOFF_TILE_16_OWN)
else ifeq ($(HANDOFF_RELEASE),1.6-160)
HANDOFF_DIR ?= build/handoff-1.6-160
HANDOFF_TILE_LEVEL := xe_tile_160
HANDOFF_TOP_LEVEL := xe_top_fix_160
HANDOFF_TOP_RESULTS ?= build/xe_top_fix_160/results/ihp-sg13g2/xe_top/eco
HANDOFF_TOP_SIGNOFF ?= build/signoff/xe_top_fix_160
HANDOFF_TOP_SYNTH ?= build/synth/xe_top_fix_160/netlist.v
HANDOFF_TILE_REFERENCE ?= $(wildcard build/handoff-1.3)
HANDOFF_TILE_COMPARED := 1.3
HANDOFF_TILE_VIEWS ?= build/$(HANDOFF_TILE_LEVEL)/views-1.6
HANDOFF_TILE_OWN := $(HANDOFF_TILE_16_OWN)
else
$(error HANDOFF_RELEASE is $(HANDOFF_RELEASE), and only 1.1 to 1.6 and 1.6-160 have a hand-off)
endif
# A level's name is not always a folder of constraints: the fix of release 1.5 has no build or
# constraints of its own and is laid out and constrained as the spare top.
HANDOFF_TOP_CONSTRAINTS ?= $(HANDOFF_TOP_LEVEL)
handoff_level_xe_tile = $(HANDOFF_TILE_LEVEL)
handoff_level_xe_top = $(HANDOFF_TOP_CONSTRAINTS)
HANDOFF_NEW = $(HANDOFF_DIR).new

# Inputs, which point elsewhere (a snapshot of a full build, say) when given on the command line
HANDOFF_TILE_VIEWS ?= build/$(HANDOFF_TILE_LEVEL)/views
HANDOFF_TILE_RESULTS ?= $(call orfs_results,$(HANDOFF_TILE_LEVEL))
HANDOFF_TILE_SIGNOFF ?= build/signoff/$(HANDOFF_TILE_LEVEL)

handoff_cells_slow := slow_1p08V_125C
handoff_cells_typ := typ_1p20V_25C
handoff_cells_fast := fast_1p32V_m40C
handoff_sram_slow := slow_1p08V_125C
handoff_sram_typ := typ_1p20V_25C
handoff_sram_fast := fast_1p32V_m55C
handoff_liberty = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(handoff_cells_$(1)).lib \
	$(foreach m,$(xe_top_MACROS),$(SRAM_DIR)/lib/$(m)_$(handoff_sram_$(1)).lib)
handoff_tile_spef = $(HANDOFF_TILE_SIGNOFF)/parasitics/$(handoff_cells_$(1)).spef
handoff_top_spef = $(HANDOFF_TOP_SIGNOFF)/parasitics/$(handoff_cells_$(1)).spef
HANDOFF_TOP_LEF = $(TECH_LEF) $(CELL_LEF) $(call macro_lef,$(xe_top_MACROS)) $(HANDOFF_TILE_VIEWS)/xe_tile.lef

# Files copied as they are: destination, then source
HANDOFF_COPIES = \
	xe_tile/xe_tile.lef=$(HANDOFF_TILE_VIEWS)/xe_tile.lef \
	xe_tile/xe_tile.gds=$(HANDOFF_TILE_VIEWS)/xe_tile.gds \
	$(foreach c,$(HANDOFF_CORNERS),xe_tile/xe_tile_$(c).lib=$(HANDOFF_TILE_VIEWS)/xe_tile_$(c).lib) \
	xe_tile/xe_tile.v=$(HANDOFF_TILE_SIGNOFF)/layout/final.v \
	$(foreach c,$(HANDOFF_CORNERS),xe_tile/xe_tile_$(c).spef=$(call handoff_tile_spef,$(c))) \
	xe_tile/xe_tile_func.sdc=$(HANDOFF_TILE_VIEWS)/xe_tile.sdc \
	xe_top/xe_top.gds=$(HANDOFF_TOP_RESULTS)/6_final.gds \
	xe_top/xe_top_synth.v=$(HANDOFF_TOP_SYNTH) \
	xe_top/xe_top.v=$(HANDOFF_TOP_SIGNOFF)/layout/final.v \
	xe_top/xe_top.pg.v=$(HANDOFF_TOP_SIGNOFF)/layout/final.pg.v \
	$(foreach c,$(HANDOFF_CORNERS),xe_top/xe_top_$(c).spef=$(call handoff_top_spef,$(c))) \
	$(HANDOFF_SPARE_LISTS) \
	$(if $(HANDOFF_MASKS),xe_top/xe_top_changed_masks.txt=$(HANDOFF_MASKS))

# Releases 1.4 and 1.5 also deliver each level's spare cells (instance, kind, location, whether a
# fix used it) as make spare-report and make spare-report-clear list them from the signed-off
# layouts. Release 1.5 also delivers the list of the masks that its fix changed.
HANDOFF_SPARE_LISTS = $(if $(HANDOFF_TOP_SPARES),\
	xe_tile/xe_tile_spares.tsv=$(or $(SPARE_LIST_TILE),build/checks/spare/xe_tile_spare.spares.tsv) \
	xe_top/xe_top_spares.tsv=$(HANDOFF_TOP_SPARES))

# Files written here: destination, then what writes it
HANDOFF_WRITTEN = \
	xe_tile/xe_tile_shift.sdc=scripts/mode_sdc.tcl \
	xe_tile/pin_order_xe_tile.rst=scripts/pin_order.tcl \
	xe_top/xe_top.lef=flow/xe_top/views.tcl \
	$(foreach c,$(HANDOFF_CORNERS),xe_top/xe_top_$(c).lib=flow/xe_top/views.tcl) \
	xe_top/xe_top_func.sdc=$(HANDOFF_TOP_RESULTS)/6_final.sdc \
	xe_top/xe_top_shift.sdc=scripts/mode_sdc.tcl \
	xe_top/pin_order_xe_top.rst=scripts/pin_order.tcl

HANDOFF_INPUTS = $(foreach pair,$(HANDOFF_COPIES),$(lastword $(subst =, ,$(pair)))) \
	$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/xe_tile_$(c).spef $(call handoff_liberty,$(c))) \
	$(HANDOFF_TILE_RESULTS)/6_final.gds $(HANDOFF_TILE_SIGNOFF)/layout/final.def \
	$(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.def $(HANDOFF_TOP_RESULTS)/6_final.sdc \
	$(HANDOFF_TOP_SIGNOFF)/layout/final.def \
	$(HANDOFF_TOP_LEF) $(STDCELL_SLOW) $(STDCELL_FAST) \
	constraints/$(HANDOFF_TILE_LEVEL)/shift.sdc constraints/$(HANDOFF_TOP_CONSTRAINTS)/shift.sdc \
	doc/pin_order_xe_tile.rst doc/pin_order_xe_top.rst

# The timer only warns where a constraint names an object that the layout lacks (STA-0349, -0351,
# -0361, -0363, -0366) and then does nothing (STA-0471, -0473), and where parasitics are of another
# design (STA-9785) or of nets that the layout lacks (STA-1650). Each fails a session here.
HANDOFF_FATAL := STA-0349 STA-0351 STA-0361 STA-0363 STA-0366 STA-0471 STA-0473 STA-1650 STA-9785

# $(1) part, $(2) log, $(3) environment and command. Prints the part's wall time.
define handoff_session
	@start=$$(date +%s%N); \
	timeout $(HANDOFF_TIMEOUT) env $(3) > $(2) 2>&1; status=$$?; \
	if [ $$status != 0 ]; then tail -20 $(2); echo "FAIL  handoff $(1): exit status $$status, log $(2)"; exit 1; fi; \
	if grep -F $(addprefix -e ,$(HANDOFF_FATAL)) $(2) | head -5 | grep .; then echo "FAIL  handoff $(1): log $(2)"; exit 1; fi; \
	echo "handoff $(1): $$(( ($$(date +%s%N) - start) / 1000000 )) ms"
endef

handoff_layout = $(LAYOUT_TOOL) -no_init -exit -threads $(HANDOFF_THREADS)

# The constraints of one mode as they apply to a routed level: $(1) part, $(2) level, $(3) mode,
# $(4) design inputs, $(5) slow and $(6) fast Liberty, $(7) SPEF of a corner by name
define handoff_mode_sdc
	$(call handoff_session,$(1),$(HANDOFF_NEW)/logs/$(2)_$(3).log,\
		$(4) SLOW_LIBERTY="$(5)" FAST_LIBERTY="$(6)" SLOW_SPEF=$(call $(7),slow) FAST_SPEF=$(call $(7),fast) \
		MODE_SDC=constraints/$(handoff_level_$(2))/$(3).sdc OUT=$(HANDOFF_NEW)/logs/$(2)_$(3).sdc $(handoff_layout) scripts/mode_sdc.tcl)
	grep -v '^set_driving_cell' $(HANDOFF_NEW)/logs/$(2)_$(3).sdc > $(HANDOFF_NEW)/$(2)/$(2)_$(3).sdc
endef

# The top's Liberty of one corner, and with the slow one its abstract
define handoff_top_view
	$(call handoff_session,xe_top $(1) view,$(HANDOFF_NEW)/logs/xe_top_$(1).log,\
		DB=$(HANDOFF_TOP_RESULTS)/6_final.odb LIBERTY="$(call handoff_liberty,$(1)) $(HANDOFF_TILE_VIEWS)/xe_tile_$(1).lib" \
		VIEW_SDC=$(HANDOFF_NEW)/xe_top/xe_top_func.sdc SPEF=$(call handoff_top_spef,$(1)) CORNER=$(1) \
		VIEW_DIR=$(HANDOFF_NEW)/xe_top $(if $(filter slow,$(1)),WRITE_LEF=1) $(handoff_layout) flow/xe_top/views.tcl)
	mv $(HANDOFF_NEW)/xe_top/xe_top_$(1).rpt $(HANDOFF_NEW)/logs/
	@grep '^reset pin' $(HANDOFF_NEW)/logs/xe_top_$(1).log

endef

# The pin order of a level, as make pin-order writes it from the same layout: $(1) level, $(2) LEF
define handoff_pin_order
	$(call handoff_session,$(1) pin order,$(HANDOFF_NEW)/logs/pin_order_$(1).log,\
		LEF="$(2)" DEF=$(HANDOFF_$(if $(filter xe_top,$(1)),TOP,TILE)_SIGNOFF)/layout/final.def LEVEL=$(1) \
		OUT=$(HANDOFF_NEW)/$(1)/pin_order_$(1).rst $(PICTURE_TOOL) -no_init -exit scripts/pin_order.tcl)
	@cmp -s $(HANDOFF_NEW)/$(1)/pin_order_$(1).rst doc/pin_order_$(1).rst || { \
		diff doc/pin_order_$(1).rst $(HANDOFF_NEW)/$(1)/pin_order_$(1).rst | head -10; \
		echo "FAIL  handoff: doc/pin_order_$(1).rst is not the pin order of the layout; run make pin-order"; exit 1; }

endef

.PHONY: handoff handoff-release
handoff:
	@status=0; for release in $(HANDOFF_RELEASES); do \
		$(MAKE) --no-print-directory handoff-release HANDOFF_RELEASE=$$release || status=1; done; \
	$(if $(filter 1.4,$(HANDOFF_RELEASES)),$(MAKE) --no-print-directory handoff-tile-bad || status=1;) exit $$status

# One release's hand-off, and further down its top's model check, for the steps of make signoff
HANDOFF_ALL := 1.1 1.2 1.3 1.4 1.5 1.6 1.6-160
.PHONY: $(addprefix handoff-,$(HANDOFF_ALL))
$(addprefix handoff-,$(HANDOFF_ALL)): handoff-%:
	@$(MAKE) --no-print-directory handoff-release HANDOFF_RELEASE=$*

handoff-release:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
		[ -f $$file ] || { echo "FAIL  handoff: missing input $$file"; missing=1; }; done; exit $$missing
	@rm -rf $(HANDOFF_NEW) && mkdir -p $(HANDOFF_NEW)/xe_tile $(HANDOFF_NEW)/xe_top $(HANDOFF_NEW)/logs

# The tile's views must come from the layout and the extraction that sign-off judged. Its
# parasitics are extracted twice, for the views and in the whole run, and differ only in date.
	@cmp -s $(HANDOFF_TILE_VIEWS)/xe_tile.gds $(HANDOFF_TILE_RESULTS)/6_final.gds || { \
		echo "FAIL  handoff: $(HANDOFF_TILE_VIEWS)/xe_tile.gds is not the judged $(HANDOFF_TILE_RESULTS)/6_final.gds"; exit 1; }
	@$(foreach c,$(HANDOFF_CORNERS),[ "$$(grep -v '^\*DATE' $(HANDOFF_TILE_VIEWS)/xe_tile_$(c).spef | sha256sum)" = \
		"$$(grep -v '^\*DATE' $(call handoff_tile_spef,$(c)) | sha256sum)" ] || { \
		echo "FAIL  handoff: $(HANDOFF_TILE_VIEWS)/xe_tile_$(c).spef is not sign-off's $(call handoff_tile_spef,$(c))"; exit 1; };)

# The top's views are written from its layout and copied from sign-off's exports of it, so both
# must be of the same layout. The exported DEF lacks only the layout tool's first line.
	@[ "$$(grep -v '^# generated-by: ' $(HANDOFF_TOP_RESULTS)/6_final.def | sha256sum)" = \
		"$$(grep -v '^# generated-by: ' $(HANDOFF_TOP_SIGNOFF)/layout/final.def | sha256sum)" ] || { \
		echo "FAIL  handoff: $(HANDOFF_TOP_SIGNOFF)/layout/final.def is not exported from $(HANDOFF_TOP_RESULTS)/6_final.def"; exit 1; }

	@start=$$(date +%s%N); \
	for pair in $(HANDOFF_COPIES); do cp $${pair#*=} $(HANDOFF_NEW)/$${pair%%=*} || exit 1; done; \
	echo "handoff copies: $$(( ($$(date +%s%N) - start) / 1000000 )) ms"

	$(call handoff_mode_sdc,xe_tile shift constraints,xe_tile,shift,\
		LEF="$(TECH_LEF) $(CELL_LEF)" DEF=$(HANDOFF_TILE_SIGNOFF)/layout/final.def,\
		$(STDCELL_SLOW),$(STDCELL_FAST),handoff_tile_spef)

	grep -v '^set_driving_cell' $(HANDOFF_TOP_RESULTS)/6_final.sdc > $(HANDOFF_NEW)/xe_top/xe_top_func.sdc
	$(foreach c,$(HANDOFF_CORNERS),$(call handoff_top_view,$(c)))
	$(call handoff_mode_sdc,xe_top shift constraints,xe_top,shift,DB=$(HANDOFF_TOP_RESULTS)/6_final.odb,\
		$(call handoff_liberty,slow) $(HANDOFF_TILE_VIEWS)/xe_tile_slow.lib,\
		$(call handoff_liberty,fast) $(HANDOFF_TILE_VIEWS)/xe_tile_fast.lib,handoff_top_spef)

	$(call handoff_pin_order,xe_tile,$(TECH_LEF) $(CELL_LEF))
	$(call handoff_pin_order,xe_top,$(HANDOFF_TOP_LEF))

# Every listed file is written and not empty, and nothing else is in the folder.
	@for pair in $(HANDOFF_COPIES) $(HANDOFF_WRITTEN); do [ -s $(HANDOFF_NEW)/$${pair%%=*} ] || { \
		echo "FAIL  handoff: $(HANDOFF_NEW)/$${pair%%=*} is missing or empty"; exit 1; }; done
	@count=$$(find $(HANDOFF_NEW)/xe_tile $(HANDOFF_NEW)/xe_top -type f | wc -l); \
	listed=$$(echo $(HANDOFF_COPIES) $(HANDOFF_WRITTEN) | wc -w); \
	[ $$count = $$listed ] || { echo "FAIL  handoff: $$count files in the folder, $$listed in the manifest"; exit 1; }

# A release that keeps an earlier release's tile must deliver that release's tile files, so they are
# compared with the earlier hand-off by SHA-256. The reference folder must first hold what its
# manifest lists. Each SPEF is compared without its *DATE line: the tile's sign-off run extracts
# again at every run, and a later run of the same layout gives the same parasitics at another time.
	@if [ -n "$(HANDOFF_TILE_REFERENCE)" ]; then \
		reference=$(HANDOFF_TILE_REFERENCE); \
		[ -f $$reference/manifest.txt ] || { echo "FAIL  handoff: no $$reference/manifest.txt to compare the tile with; run make handoff first"; exit 1; }; \
		awk '$$1 ~ /^xe_tile\// { print $$1, $$3 }' $$reference/manifest.txt | sort > $(HANDOFF_NEW)/logs/tile_reference_manifest.txt; \
		for file in $$reference/xe_tile/*; do \
			echo "xe_tile/$${file##*/} $$(sha256sum < $$file | cut -d' ' -f1)"; done | sort > $(HANDOFF_NEW)/logs/tile_reference_folder.txt; \
		diff $(HANDOFF_NEW)/logs/tile_reference_manifest.txt $(HANDOFF_NEW)/logs/tile_reference_folder.txt | head -10 | grep . && { \
			echo "FAIL  handoff: the tile's files in $$reference are not those of its manifest"; exit 1; }; \
		tile_sums() { for file in $$1/xe_tile/*; do case " $(HANDOFF_TILE_OWN) " in *" $${file##*/} "*) continue;; esac; case $$file in \
			*.spef) sum=$$(grep -v '^\*DATE' $$file | sha256sum | cut -d' ' -f1);; \
			*) sum=$$(sha256sum < $$file | cut -d' ' -f1);; esac; \
			echo "xe_tile/$${file##*/} $$sum"; done | sort; }; \
		tile_sums $$reference > $(HANDOFF_NEW)/logs/tile_reference.txt; \
		tile_sums $(HANDOFF_NEW) > $(HANDOFF_NEW)/logs/tile_files.txt; \
		diff $(HANDOFF_NEW)/logs/tile_reference.txt $(HANDOFF_NEW)/logs/tile_files.txt | head -10 | grep . && { \
			echo "FAIL  handoff: the tile's files differ from those in $$reference"; exit 1; }; \
		echo "The tile's $$(wc -l < $(HANDOFF_NEW)/logs/tile_files.txt) files are those of $$reference/manifest.txt, by their SHA-256 (each SPEF without its *DATE line)$(if $(HANDOFF_TILE_OWN),; this release's own: $(HANDOFF_TILE_OWN))." \
			> $(HANDOFF_NEW)/logs/tile_reference_note.txt; \
		cat $(HANDOFF_NEW)/logs/tile_reference_note.txt; \
	fi

# MANIFEST
	@{ echo "Hand-off of release $(HANDOFF_RELEASE): xe_top (level $(HANDOFF_TOP_LEVEL)) and xe_tile (level $(HANDOFF_TILE_LEVEL))"; \
		echo "commit $$(git rev-parse HEAD)"; \
		changes=$$(git status --porcelain); \
		if [ -z "$$changes" ]; then echo "working tree clean"; else \
			echo "working tree dirty:"; echo "$$changes" | sed 's/^/    /'; fi; \
		echo "written $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
		echo "The constraints have no set_driving_cell, as the Liberty views were written."; \
		$(if $(HANDOFF_TILE_REFERENCE),cat $(HANDOFF_NEW)/logs/tile_reference_note.txt;,$(if $(HANDOFF_TILE_COMPARED),\
			echo "The tile's files were not compared with release $(HANDOFF_TILE_COMPARED)'s hand-off: this build does not hold it.";)) \
		echo; \
		printf '%-30s %10s  %-64s  %s\n' File Bytes SHA-256 Source; \
		for pair in $(HANDOFF_COPIES) $(HANDOFF_WRITTEN); do \
			file=$${pair%%=*}; \
			printf '%-30s %10s  %-64s  %s\n' $$file $$(stat -c %s $(HANDOFF_NEW)/$$file) \
				$$(sha256sum < $(HANDOFF_NEW)/$$file | cut -d' ' -f1) $${pair#*=}; \
		done | sort; } > $(HANDOFF_NEW)/manifest.txt

	@if [ -d $(HANDOFF_DIR) ]; then mv -T --exchange $(HANDOFF_NEW) $(HANDOFF_DIR) && rm -rf $(HANDOFF_NEW); \
		else mv $(HANDOFF_NEW) $(HANDOFF_DIR); fi
	@sed -n '1,/^$$/p' $(HANDOFF_DIR)/manifest.txt
	@echo "handoff: $$(echo $(HANDOFF_COPIES) $(HANDOFF_WRITTEN) | wc -w) files in $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/manifest.txt"

# BAD INPUTS OF THE TILE COMPARISON
# Release 1.5's hand-off against three copies of release 1.4's: one with another *DATE line in a
# tile SPEF, which must pass, one with a changed resistance there, which must fail, and one with
# that change left out of its manifest, which must fail too. The hand-offs go to build/checks.
HANDOFF_BAD_DIR := build/checks/handoff_bad
.PHONY: handoff-tile-bad
handoff-tile-bad:
	@[ -f build/handoff-1.4/manifest.txt ] || { echo "FAIL  handoff-tile-bad: no build/handoff-1.4; run make handoff-1.4"; exit 1; }
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)
	@status=0; for mode in date value stale; do \
		python3 scripts/handoff_reference_copy.py build/handoff-1.4 $(HANDOFF_BAD_DIR)/reference-$$mode $$mode || exit 1; \
		if $(MAKE) --no-print-directory handoff-release HANDOFF_RELEASE=1.5 HANDOFF_DIR=$(HANDOFF_BAD_DIR)/handoff-$$mode \
			HANDOFF_TILE_REFERENCE=$(HANDOFF_BAD_DIR)/reference-$$mode > $(HANDOFF_BAD_DIR)/$$mode.log 2>&1; then result=passed; \
			else result=failed; fi; \
		grep -h '^FAIL\|^The tile' $(HANDOFF_BAD_DIR)/$$mode.log | sed 's/^/    /'; \
		case $$mode:$$result in \
			date:passed|value:failed|stale:failed) echo "PASS  tile comparison $$result on the $$mode copy, as intended";; \
			*) echo "FAIL  tile comparison $$result on the $$mode copy, log $(HANDOFF_BAD_DIR)/$$mode.log"; status=1;; esac; \
	done; exit $$status

# TOP MODEL CHECK
# Slack through each port of the top by its Liberty view in the hand-off, against the top's own
# timing on the handed-off netlist, parasitics and tile views, at every corner. Both sessions read
# the hand-off's functional constraints with the port delays taken from the clock edge, since the
# wrapper has no register to refer them to.
MODEL_TOP_VIEWS ?= $(HANDOFF_DIR)/xe_top
MODEL_TOP_HANDOFF ?= $(HANDOFF_DIR)
MODEL_TOP_DIR ?= build/checks/model_top$(if $(filter 1.2,$(HANDOFF_RELEASE)),,-$(HANDOFF_RELEASE))
MODEL_TOP_CORNERS ?= $(HANDOFF_CORNERS)
MODEL_TOP_LIMIT := 0.100
model_top_netlist = $(MODEL_TOP_HANDOFF)/xe_top/xe_top.v

# $(1) corner, $(2) side (flat or model), $(3) environment
model_top_session = timeout $(HANDOFF_TIMEOUT) env CORNER=$(1) $(3) OUT=$(MODEL_TOP_DIR)/$(1).$(2).tsv \
	$(LAYOUT_TOOL) -no_init -exit -threads $(HANDOFF_THREADS) scripts/port_slack.tcl > $(MODEL_TOP_DIR)/$(1).$(2).log 2>&1 \
	|| { grep -E '^(FAIL|Error)' $(MODEL_TOP_DIR)/$(1).$(2).log | head -5; \
	echo "FAIL  timing session ended with an error, log $(MODEL_TOP_DIR)/$(1).$(2).log"; exit 1; }

.PHONY: check-model-top check-model-top-release check-model-top-bad $(addprefix check-model-top-,$(HANDOFF_ALL))
check-model-top:
	@status=0; for release in $(HANDOFF_RELEASES); do echo "release $$release"; \
		$(MAKE) --no-print-directory check-model-top-release HANDOFF_RELEASE=$$release || status=1; done; exit $$status

$(addprefix check-model-top-,$(HANDOFF_ALL)): check-model-top-%:
	@$(MAKE) --no-print-directory check-model-top-release HANDOFF_RELEASE=$*

check-model-top-release:
	@missing=0; for file in $(model_top_netlist) $(MODEL_TOP_VIEWS)/xe_top_func.sdc $(foreach c,$(MODEL_TOP_CORNERS),\
		$(MODEL_TOP_VIEWS)/xe_top_$(c).lib $(MODEL_TOP_HANDOFF)/xe_top/xe_top_$(c).spef \
		$(MODEL_TOP_HANDOFF)/xe_tile/xe_tile_$(c).lib $(call handoff_liberty,$(c))); do \
		[ -f $$file ] || { echo "FAIL  missing input $$file"; missing=1; }; done; exit $$missing
	@mkdir -p $(MODEL_TOP_DIR)
	sed 's/-reference_pin \[get_pins {[^}]*}\] //' $(MODEL_TOP_VIEWS)/xe_top_func.sdc > $(MODEL_TOP_DIR)/ports.sdc
	@$(foreach c,$(MODEL_TOP_CORNERS),\
	$(call model_top_session,$(c),flat,LIBERTY="$(call handoff_liberty,$(c)) $(MODEL_TOP_HANDOFF)/xe_tile/xe_tile_$(c).lib" \
		NETLISTS=$(model_top_netlist) TOP=xe_top BLOCK=xe_top SDC=$(MODEL_TOP_DIR)/ports.sdc \
		TOP_SPEF=$(MODEL_TOP_HANDOFF)/xe_top/xe_top_$(c).spef); \
	$(call model_top_session,$(c),model,LIBERTY="$(call handoff_liberty,$(c)) $(MODEL_TOP_VIEWS)/xe_top_$(c).lib" \
		NETLISTS= BLOCK=xe_top WRAP=$(model_top_netlist) WORK_DIR=$(MODEL_TOP_DIR) SDC=$(MODEL_TOP_DIR)/ports.sdc);)
	tclsh scripts/compare_port_slack.tcl $(MODEL_TOP_LIMIT) \
		$(foreach c,$(MODEL_TOP_CORNERS),$(c) $(MODEL_TOP_DIR)/$(c).flat.tsv $(MODEL_TOP_DIR)/$(c).model.tsv)

# The top's slow view with one clock-to-output arc 0.3 ns late
MODEL_TOP_BAD_EDIT := tests/cases/checks/model_top_late_output.awk
MODEL_TOP_BAD_DIR := build/checks/model_top_bad

check-model-top-bad:
	@for file in $(MODEL_TOP_BAD_EDIT) $(MODEL_TOP_VIEWS)/xe_top_func.sdc $(MODEL_TOP_VIEWS)/xe_top_slow.lib; do \
		[ -f $$file ] || { echo "FAIL  missing input $$file"; exit 1; }; done
	@rm -rf $(MODEL_TOP_BAD_DIR) && mkdir -p $(MODEL_TOP_BAD_DIR)/views
	cp $(MODEL_TOP_VIEWS)/xe_top_func.sdc $(MODEL_TOP_BAD_DIR)/views/
	awk -f $(MODEL_TOP_BAD_EDIT) $(MODEL_TOP_VIEWS)/xe_top_slow.lib > $(MODEL_TOP_BAD_DIR)/views/xe_top_slow.lib
	@cmp -s $(MODEL_TOP_VIEWS)/xe_top_slow.lib $(MODEL_TOP_BAD_DIR)/views/xe_top_slow.lib \
		&& { echo "FAIL  $(MODEL_TOP_BAD_EDIT) left the view as it was"; exit 1; } || true
	@if $(MAKE) --no-print-directory check-model-top-release MODEL_TOP_CORNERS=slow MODEL_TOP_VIEWS=$(MODEL_TOP_BAD_DIR)/views \
		MODEL_TOP_DIR=$(MODEL_TOP_BAD_DIR) > $(MODEL_TOP_BAD_DIR)/make.log 2>&1; then \
		cat $(MODEL_TOP_BAD_DIR)/make.log; echo "FAIL  top model check passed on $(MODEL_TOP_BAD_EDIT)"; exit 1; \
	fi
	@grep -E '^ *(FAIL|over the limit|one side)' $(MODEL_TOP_BAD_DIR)/make.log | head -8
	@echo "PASS  top model check fails on $(MODEL_TOP_BAD_EDIT)"
