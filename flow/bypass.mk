# synthesis of the bypass function, with the top's settings and the defines of its design description
BYPASS_DESIGN = designs/zoom_top_bypass.json
BYPASS_RESULTS = $(BUILD)/zoom_top_bypass
BYPASS_NETLIST = $(BYPASS_RESULTS)/synth/zoom_top.v
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2))
BYPASS_RTL_FILES = $(call design_list,$(BYPASS_DESIGN),files)
BYPASS_DEFINES = $(call design_list,$(BYPASS_DESIGN),defines)

.PHONY: synth-bypass
ifeq ($(LEVEL),zoom_top)
synth-bypass: $(BYPASS_NETLIST)

$(BYPASS_RESULTS)/synth.stamp: FORCE
	$(call stamp,$(BYPASS_RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(DONT_USE) $(BLACKBOXES) $(KIT_MACRO_LIBS) $(BYPASS_DEFINES))
$(BYPASS_NETLIST): LOGS = $(BYPASS_RESULTS)/logs
$(BYPASS_NETLIST): $(BYPASS_RESULTS)/synth.stamp
	$(call run,env DESIGN=zoom_top RESULTS=$(BYPASS_RESULTS)/synth SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(KIT_MACRO_LIBS)" DONT_USE="$(DONT_USE)" BLACKBOXES="$(BLACKBOXES)" RTL_FILES="$(BYPASS_RTL_FILES)" RTL_DEFINES="$(BYPASS_DEFINES)" $(SYNTHESIZE),synth_bypass)
else
# the top's settings come with its level
synth-bypass:
	@$(level_make) LEVEL=zoom_top THREADS=$(THREADS) synth-bypass
endif
