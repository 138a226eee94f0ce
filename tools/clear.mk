# RELEASE 1.5: THE METAL-ONLY FIX
# flow/spare/eco_metal.tcl, kind clear, on release 1.4's routed top after its timing ECO: the query
# finds the flag registers, the apply term and the nearest free spare gates, the edit wires them, and
# the changed nets are routed with every other net held. The route tries the lowest routing layers
# first and takes the first top layer at which it ends clean. The merged database is 6_1_fill.odb of
# the spare top's variant clear, whose final report, DEF, netlist and GDS the flow then writes.
CLEAR_BUILD := build/xe_top_spare
CLEAR_VARIANT := clear
CLEAR_START := $(CLEAR_BUILD)/results/ihp-sg13g2/xe_top/eco
CLEAR_RESULTS := $(CLEAR_BUILD)/results/ihp-sg13g2/xe_top/$(CLEAR_VARIANT)
CLEAR_WORK := $(CLEAR_BUILD)/objects/ihp-sg13g2/xe_top/$(CLEAR_VARIANT)/eco_metal
CLEAR_STAMP := $(CLEAR_BUILD)/stamps/$(CLEAR_VARIANT)/fix.sha
CLEAR_THREADS ?= 4
CLEAR_FLAGS := u_front.u_reader.flag_align u_front.u_reader.flag_length u_front.u_reader.flag_overflow \
	u_front.u_reader.flag_stall
CLEAR_SETTINGS := ECO_KIND=clear ECO_APPLY_SOURCE=u_front.u_reader.check_apply \
	ECO_APPLY_TARGETS='u_front.u_reader.active_length*' ECO_FLAGS='$(CLEAR_FLAGS)' ECO_REACH=200
CLEAR_BOTTOM_LAYER := Metal2
CLEAR_TOP_LAYERS := Metal3 Metal4 Metal5
CLEAR_LAYOUT_VERSION := $(shell laypnr -version 2>&1 | head -1)

# $(1) step, $(2) the step's settings, $(3) log name
clear_run = ECO_STEP=$(1) ECO_WORK=$(CLEAR_WORK) $(CLEAR_SETTINGS) $(2) \
	laypnr -exit -no_init -threads $(CLEAR_THREADS) $(ECO_METAL_SCRIPT) > $(CLEAR_WORK)/$(3).log 2>&1
clear_layers = ECO_LEFS="$(ECO_DRY_TOP_LEFS)" ECO_MIN_LAYER=$(CLEAR_BOTTOM_LAYER) ECO_MAX_LAYER=$(1)
clear_session = $(call clear_run,$(1),$(2),$(1)) \
	|| { tail -20 $(CLEAR_WORK)/$(1).log; echo "FAIL  clear $(1), log $(CLEAR_WORK)/$(1).log"; exit 1; }

.PHONY: top-clear top-clear-run
top-clear: eco-top-spare
	@mkdir -p $(dir $(CLEAR_STAMP))
	@{ $(SHA) $(addprefix $(CLEAR_START)/,6_final.odb 6_final.sdc 6_final.spef 6_1_fill.sdc 5_route.sdc) \
		$(ECO_METAL_SCRIPT) $(ECO_DRY_TOP_LEFS) $(ECO_DRY_TOP_LIBS) $(ECO_DRY_TOP_VIEWS)/xe_tile.gds; \
		printf '%s\n' "$(CLEAR_SETTINGS)" "$(CLEAR_BOTTOM_LAYER) $(CLEAR_TOP_LAYERS)" "$(CLEAR_LAYOUT_VERSION)"; } \
		> $(CLEAR_STAMP).new
	@if cmp -s $(CLEAR_STAMP).new $(CLEAR_STAMP) && [ -f $(CLEAR_RESULTS)/6_final.gds ]; then \
		rm $(CLEAR_STAMP).new; echo "top clear: up to date"; else \
		rm -f $(CLEAR_STAMP) && $(MAKE) --no-print-directory top-clear-run \
		&& mv $(CLEAR_STAMP).new $(CLEAR_STAMP); fi

top-clear-run:
	$(call eco_require,$(addprefix $(CLEAR_START)/,6_final.odb 6_final.sdc 6_final.spef 6_1_fill.sdc 5_route.sdc) \
		$(ECO_DRY_TOP_LEFS) $(ECO_DRY_TOP_LIBS))
	rm -rf $(foreach kind,results logs reports objects,$(CLEAR_BUILD)/$(kind)/ihp-sg13g2/xe_top/$(CLEAR_VARIANT))
	mkdir -p $(CLEAR_RESULTS) $(CLEAR_WORK)/start
	cp $(addprefix $(CLEAR_START)/,6_final.odb 6_final.sdc 6_final.spef) $(CLEAR_WORK)/start/
	$(call clear_session,query,ECO_DB_IN=$(CLEAR_WORK)/start/6_final.odb ECO_LIBS="$(ECO_DRY_TOP_LIBS)" \
		ECO_SDC=$(CLEAR_WORK)/start/6_final.sdc ECO_SPEF=$(CLEAR_WORK)/start/6_final.spef ECO_PICK=$(CLEAR_WORK)/pick.sh)
	grep -h 'FLW-098[0-2]' $(CLEAR_WORK)/query.log
	. $(CLEAR_WORK)/pick.sh && $(call clear_session,edit,ECO_DB_IN=$(CLEAR_WORK)/start/6_final.odb)
	@routed=; for top in $(CLEAR_TOP_LAYERS); do \
		if $(call clear_run,route,ECO_PIN_REACH=none $(call clear_layers,$$top),route_held_$$top); then routed=$$top; break; fi; \
		echo "clear route up to $$top with every other net held: $$(grep -h '^\[ERROR' $(CLEAR_WORK)/route_held_$$top.log | head -1)"; \
		if $(call clear_run,route,ECO_PIN_REACH=$(ECO_PIN_REACH) $(call clear_layers,$$top),route_$$top); then routed=$$top; break; fi; \
		echo "clear route up to $$top with nets at the pins free: $$(grep -h '^\[ERROR' $(CLEAR_WORK)/route_$$top.log | head -1)"; \
	done; \
	[ -n "$$routed" ] || { echo "FAIL  clear route on every layer range"; exit 1; }; \
	echo "clear route: $(CLEAR_BOTTOM_LAYER) to $$routed"; echo "$(CLEAR_BOTTOM_LAYER) $$routed" > $(CLEAR_WORK)/layers.txt
	$(call clear_session,merge,ECO_DB_OUT=$(CLEAR_RESULTS)/6_1_fill.odb)
	grep -h 'FLW-097[5-9]\|FLW-0983\|DRT-0199' $(CLEAR_WORK)/edit.log $(CLEAR_WORK)/route*.log $(CLEAR_WORK)/merge.log
	cp $(addprefix $(CLEAR_START)/,6_1_fill.sdc 5_route.sdc) $(CLEAR_RESULTS)/
	$(MAKE) --no-print-directory eco-dry-top-report TOP_LEVEL=xe_top_spare TOP_VARIANT=$(CLEAR_VARIANT) \
		TOP_THREADS=$(CLEAR_THREADS) > $(CLEAR_WORK)/final.log 2>&1 || { tail -20 $(CLEAR_WORK)/final.log; exit 1; }
	ls -l $(addprefix $(CLEAR_RESULTS)/6_final.,odb def v sdc gds)
