# The bypass function is the frozen RTL and testbench with the change's patch, applied to a copy, so that rtl/ and
# tb/ still build A0 and B0. Its design description lists the copy.
BYPASS_PATCH = eco/bypass.patch
BYPASS_SOURCES = $(BUILD)/eco/bypass
.PHONY: bypass-sources
bypass-sources: $(BYPASS_SOURCES)/sources.stamp

$(BYPASS_SOURCES)/patch.stamp: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(BYPASS_PATCH),)
$(BYPASS_SOURCES)/sources.stamp: $(BYPASS_SOURCES)/patch.stamp
	rm -rf $(BYPASS_SOURCES)/rtl $(BYPASS_SOURCES)/tb
	cp -r rtl tb $(BYPASS_SOURCES)/
	patch -s -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(BYPASS_SOURCES) < $(BYPASS_PATCH) || \
	  { rm -rf $(BYPASS_SOURCES)/rtl $(BYPASS_SOURCES)/tb; echo "$(BYPASS_PATCH) does not apply to rtl/ and tb/"; exit 1; }
	touch $@

# synthesis of the bypass function, with the top's settings
BYPASS_DESIGN = designs/zoom_top_bypass.json
BYPASS_RESULTS = $(BUILD)/zoom_top_bypass
BYPASS_NETLIST = $(BYPASS_RESULTS)/synth/zoom_top.v
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2))
BYPASS_RTL_FILES = $(call design_list,$(BYPASS_DESIGN),files)

.PHONY: synth-bypass
ifeq ($(LEVEL),zoom_top)
synth-bypass: $(BYPASS_NETLIST)

$(BYPASS_RESULTS)/synth.stamp: $(BYPASS_SOURCES)/sources.stamp FORCE
	$(call stamp,$(BYPASS_RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(DONT_USE) $(BLACKBOXES) $(KIT_MACRO_LIBS))
$(BYPASS_NETLIST): LOGS = $(BYPASS_RESULTS)/logs
$(BYPASS_NETLIST): $(BYPASS_RESULTS)/synth.stamp
	$(call run,env DESIGN=zoom_top RESULTS=$(BYPASS_RESULTS)/synth SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(KIT_MACRO_LIBS)" DONT_USE="$(DONT_USE)" BLACKBOXES="$(BLACKBOXES)" RTL_FILES="$(BYPASS_RTL_FILES)" $(SYNTHESIZE),synth_bypass)
else
# the top's settings come with its level
synth-bypass:
	@$(level_make) LEVEL=zoom_top THREADS=$(THREADS) synth-bypass
endif

# metal-only ECO of the bypass function on a routed base: A1 on A0, B1 on B0, the same script for both
METAL_REVISIONS = a1 b1
METAL_BASE_a1 = $(RESULTS)
METAL_BASE_b1 = $(ECO_RESULTS)
METAL_LIBS_a1 = $(SLOW_LIBS)
METAL_LIBS_b1 = $(ECO_SLOW_LIBS)
METAL_ENV_a1 = ECO_LEFS=""
METAL_ENV_b1 = $(ECO_ENV)
METAL_SDC = constraints/zoom_top_bypass.sdc
# Spare AND2 and OR2 gates with their inputs joined serve as buffers where no spare buffer is near. Buffered copies
# of a cut net are taken only for input ports' nets, since on B0 a copy behind a hold buffer closed a loop.
ECO_PATCH_OPTIONS = --buffer-types BUF AND2 OR2 --copies ports
METAL_CELL_LEFS_a1 = $(CELL_LEFS)
METAL_CELL_LEFS_b1 = $(ECO_CELL_LEFS)
METAL_CELL_GDS_a1 = $(CELL_GDS)
METAL_CELL_GDS_b1 = $(ECO_CELL_GDS)
METAL_PARTITION_GDS_a1 = $(PARTITION_GDS)
METAL_PARTITION_GDS_b1 = $(ECO_PARTITION_GDS)

.PHONY: eco-metal
eco-metal: $(foreach revision,$(METAL_REVISIONS),$(RESULTS)/$(revision)/final.gds $(RESULTS)/$(revision)/final.png)

define metal_rules
$(RESULTS)/$(1)/patch.stamp: $(METAL_BASE_$(1))/final.odb $(BYPASS_NETLIST) FORCE
	$$(call stamp,$(METAL_BASE_$(1))/final.v $(METAL_BASE_$(1))/final.def $(BYPASS_NETLIST) $(RESULTS)/scan_chains.txt flow/eco_patch.py $(sort $(wildcard flow/metal_eco/*.py)),$(METAL_LIBS_$(1)) $(ECO_PATCH_OPTIONS))
$(RESULTS)/$(1)/patch/eco_edits.tcl: $(RESULTS)/$(1)/patch.stamp
	$$(call run,python3 flow/eco_patch.py --base $(METAL_BASE_$(1))/final.v --def $(METAL_BASE_$(1))/final.def --new $(BYPASS_NETLIST) \
	  --chains $(RESULTS)/scan_chains.txt $(ECO_PATCH_OPTIONS) --liberty $(METAL_LIBS_$(1)) --macro-liberty $(MACRO_LIBS) --out $(RESULTS)/$(1)/patch,eco_patch_$(1))
$(RESULTS)/$(1)/metal.stamp: $(RESULTS)/$(1)/patch/eco_edits.tcl FORCE
	$$(call stamp,$(METAL_BASE_$(1))/final.odb $(RESULTS)/$(1)/patch/eco_edits.tcl $(STAGE_SCRIPTS) $(METAL_SDC) flow/eco_metal.tcl,$$(call values,$$(ROUTE_SETTINGS)))
$(RESULTS)/$(1)/final.odb: $(RESULTS)/$(1)/metal.stamp
	$$(call run,env $(METAL_ENV_$(1)) METAL_BASE=$(METAL_BASE_$(1)) METAL_SDC=$(METAL_SDC) METAL_RESULTS=$(RESULTS)/$(1) METAL_EDITS=$(RESULTS)/$(1)/patch/eco_edits.tcl $$(PLACE_ROUTE) flow/eco_metal.tcl,eco_metal_$(1))
$(RESULTS)/$(1)/final.gds: $(RESULTS)/$(1)/final.odb flow/stream.py $(METAL_PARTITION_GDS_$(1))
	$$(call run,python3 flow/stream.py --def $(RESULTS)/$(1)/final.def --tech $$(KLAYOUT_TECH) \
	  --lef $$(TECH_LEF) $(METAL_CELL_LEFS_$(1)) $$(MACRO_LEFS) --gds $(METAL_CELL_GDS_$(1)) $(METAL_PARTITION_GDS_$(1)) --out $$@,stream_$(1))
$(RESULTS)/$(1)/scan_chains.txt: $(RESULTS)/$(1)/patch/eco_edits.tcl flow/eco_chains.py
	python3 flow/eco_chains.py --chains $(RESULTS)/scan_chains.txt --record $(RESULTS)/$(1)/patch/eco_patch.json --out $$@

# views of the revision from the sign-off's extraction, one corner a session, as for A0 and B0
$(VIEW_PARASITICS)/zoom_top_$(1)/parasitics/SS.spef: $(RESULTS)/$(1)/final.gds
	$$(call run,$$(SIGNOFF) run signoff/zoom_top_$(1).toml --only parasitics --out $(VIEW_PARASITICS)/zoom_top_$(1),view_parasitics_$(1))
$(VIEW_PARASITICS)/zoom_top_$(1)/parasitics/FF.spef $(VIEW_PARASITICS)/zoom_top_$(1)/parasitics/TT.spef: $(VIEW_PARASITICS)/zoom_top_$(1)/parasitics/SS.spef
$(RESULTS)/$(1)/abstract.stamp: $(RESULTS)/$(1)/final.odb $(VIEW_PARASITICS)/zoom_top_$(1)/parasitics/SS.spef FORCE
	$$(call stamp,$(RESULTS)/$(1)/final.odb $(foreach corner,SS FF TT,$(VIEW_PARASITICS)/zoom_top_$(1)/parasitics/$(corner).spef) $(STAGE_SCRIPTS) $(VIEW_HOOKS) flow/abstract.tcl,$(METAL_PERIOD_$(1)) $(METAL_VIEW_LIBS_$(1)))
$(foreach corner,slow fast typical,$(RESULTS)/$(1)/zoom_top_$(corner).lib): $(RESULTS)/$(1)/zoom_top_%.lib: $(RESULTS)/$(1)/abstract.stamp
	$$(call run,env RESULTS=$(RESULTS)/$(1) CORE_PERIOD=$(METAL_PERIOD_$(1)) VIEW_CORNER=$$* VIEW_SPEF=$(VIEW_PARASITICS)/zoom_top_$(1)/parasitics/$$(VIEW_SPEF_$$*).spef \
	  TIMING_LIBS="$$(METAL_VIEW_LIBS_$(1)_$$*)" MACRO_LIBS="$$(METAL_VIEW_MACROS_$(1)_$$*)" TIMING_VIEW=1 $$(PLACE_ROUTE) flow/abstract.tcl,abstract_$(1)_$$*)
$(RESULTS)/$(1)/zoom_top.lef: $(RESULTS)/$(1)/zoom_top_slow.lib flow/handoff_lef.py
	$$(call run,$$(call handoff_lef,$(RESULTS)/$(1)),handoff_lef_$(1))

.PHONY: handoff-$(1) handoff-signoff-$(1)
handoff-$(1): $(RESULTS)/$(1)/final.gds $(RESULTS)/$(1)/zoom_top.lef $(foreach corner,slow fast typical,$(RESULTS)/$(1)/zoom_top_$(corner).lib) $(RESULTS)/$(1)/scan_chains.txt
	@mkdir -p $(BUILD)/handoff/zoom_top_$(1)
	cp $(RESULTS)/$(1)/final.gds $(BUILD)/handoff/zoom_top_$(1)/zoom_top.gds
	cp $(RESULTS)/$(1)/zoom_top.lef $(foreach corner,slow typical fast,$(RESULTS)/$(1)/zoom_top_$(corner).lib) $(BUILD)/handoff/zoom_top_$(1)/
	cp $(RESULTS)/$(1)/final.v $(BUILD)/handoff/zoom_top_$(1)/zoom_top.v
	cp $(RESULTS)/$(1)/scan_chains.txt $(BUILD)/handoff/zoom_top_$(1)/zoom_top_scan_chains.txt
	cat $(SDC_FILE) $(METAL_SDC) > $(BUILD)/handoff/zoom_top_$(1)/zoom_top.sdc
handoff-signoff-$(1):
	$$(call signoff_views,$(BUILD)/levels/zoom_top_$(1),$(BUILD)/handoff/zoom_top_$(1))
endef
VIEW_SPEF_slow = SS
VIEW_SPEF_fast = FF
VIEW_SPEF_typical = TT
METAL_PERIOD_a1 = 925.9
METAL_PERIOD_b1 = $(ECO_PERIOD)
METAL_VIEW_LIBS_a1_slow = $(SLOW_LIBS)
METAL_VIEW_LIBS_a1_fast = $(FAST_LIBS)
METAL_VIEW_LIBS_a1_typical = $(TYPICAL_LIBS)
METAL_VIEW_LIBS_b1_slow = $(ECO_SLOW_LIBS)
METAL_VIEW_LIBS_b1_fast = $(ECO_FAST_LIBS)
METAL_VIEW_LIBS_b1_typical = $(ECO_TYPICAL_LIBS)
METAL_VIEW_MACROS_a1_slow = $(MACRO_LIBS)
METAL_VIEW_MACROS_a1_fast = $(FAST_MACRO_LIBS)
METAL_VIEW_MACROS_a1_typical = $(TYPICAL_MACRO_LIBS)
METAL_VIEW_MACROS_b1_slow = $(call eco_views,slow)
METAL_VIEW_MACROS_b1_fast = $(call eco_views,fast)
METAL_VIEW_MACROS_b1_typical = $(call eco_views,typical)
METAL_VIEW_LIBS_a1 = $(FAST_LIBS) $(TYPICAL_LIBS)
METAL_VIEW_LIBS_b1 = $(ECO_FAST_LIBS) $(ECO_TYPICAL_LIBS)
ifeq ($(LEVEL),zoom_top)
$(foreach revision,$(METAL_REVISIONS),$(eval $(call metal_rules,$(revision))))
endif
