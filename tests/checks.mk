include tools/checks.mk

FLOW_HOME ?= /opt/orfs/flow

# the B0 checks time at the B0 core period
ifdef CORE_PERIOD
export CORE_PERIOD
endif
CHECK_DIR = build/checks
CHECK_RTL = rtl/zoom_pkg.sv $(sort $(filter-out rtl/zoom_pkg.sv,$(wildcard rtl/*.sv)))
SRAM_MODELS = $(wildcard sim/*.v)
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CLOCK_GATE_MODEL = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# the RTL, or a patched copy of it in a scratch folder: $(call check_rtl,FOLDER)
check_rtl = $(patsubst rtl/%,$(1)/%,$(CHECK_RTL))

# The simulations read the RTL of one function: base (rtl/, A0 and B0) or bypass (A1, B1 and the C0 top). The
# bypass function gets a copy of its own here, patched as flow/bypass.mk does, because the copy that synthesis reads
# is made anew whenever a make of another revision, with other settings, reaches it.
RTL_FUNCTION ?= base
ifeq ($(filter base bypass,$(RTL_FUNCTION)),)
$(error RTL_FUNCTION is base or bypass, not $(RTL_FUNCTION))
endif
BYPASS_PATCH = eco/bypass.patch
BYPASS_COPY = $(CHECK_DIR)/bypass_function
FUNCTION_RTL_base = rtl
FUNCTION_RTL_bypass = $(BYPASS_COPY)/rtl
FUNCTION_RTL = $(FUNCTION_RTL_$(RTL_FUNCTION))
FUNCTION_SUFFIX = $(if $(filter bypass,$(RTL_FUNCTION)),_bypass)
FUNCTION_DEFINES = $(if $(filter bypass,$(RTL_FUNCTION)),+define+BYPASS_FUNCTION)

.PHONY: function-rtl
function-rtl:
ifeq ($(RTL_FUNCTION),bypass)
	rm -rf $(BYPASS_COPY) && mkdir -p $(BYPASS_COPY) && cp -r rtl tb $(BYPASS_COPY)/
	patch -s -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(BYPASS_COPY) < $(BYPASS_PATCH) || \
	  { echo "$(BYPASS_PATCH) does not apply to rtl/ and tb/"; exit 1; }
endif
	@echo "RTL of the $(RTL_FUNCTION) function: $(FUNCTION_RTL)"

define patched_copy
rm -rf $(1) && mkdir -p $(1) && cp -r $(FUNCTION_RTL) $(1)/rtl
patch -s -p1 -d $(1) < tests/cases/$(2)
endef

.PHONY: check-latency check-latency-faults check-reset-x check-reset-x-faults check-scan-shift check-scan-shift-faults

# window register to averaging register, in Verilator like the sign-off bench
VERILATOR ?= verilator
LATENCY_OPTIONS = --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique --timescale 1ns/1ps

define latency_run
rm -rf $(2)/obj
mkdir -p $(2)
$(VERILATOR) $(LATENCY_OPTIONS) --Mdir $(2)/obj --top-module latency_tb $(call check_rtl,$(1)) $(SRAM_MODELS) $(CLOCK_GATE_MODEL) tests/latency/latency_tb.sv > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

LATENCY_DIR = $(CHECK_DIR)/latency$(FUNCTION_SUFFIX)
check-latency: function-rtl
	$(call latency_run,$(FUNCTION_RTL),$(LATENCY_DIR))
	$(LATENCY_DIR)/obj/Vlatency_tb +verilator+rand+reset+2 +verilator+seed+1 > $(LATENCY_DIR)/run.log 2>&1 || { cat $(LATENCY_DIR)/run.log; exit 1; }
	@grep "^FIGURE\|^latency: PASS" $(LATENCY_DIR)/run.log

# every patch adds stages and must be caught with its own figure
check-latency-faults: function-rtl
	@faults=0; \
	while read -r patch figure; do \
	  folder=$(CHECK_DIR)/$${patch%.patch}$(FUNCTION_SUFFIX); \
	  echo "latency of the $(RTL_FUNCTION) function with $$patch"; \
	  $(MAKE) --no-print-directory -f tests/checks.mk latency-fault FAULT_DIR=$$folder FAULT_PATCH=$$patch RTL_FUNCTION=$(RTL_FUNCTION) || exit 1; \
	  if $$folder/obj/Vlatency_tb +verilator+rand+reset+2 +verilator+seed+1 > $$folder/run.log 2>&1; then \
	    echo "the latency check passed $$patch"; exit 1; fi; \
	  grep -q "^FIGURE latency_cycles $$figure$$" $$folder/run.log || { cat $$folder/run.log; echo "the latency check missed $$patch"; exit 1; }; \
	  grep "latency: FAIL" $$folder/run.log; \
	  faults=$$((faults + 1)); \
	done < tests/cases/latency_faults.txt; \
	test $$faults -gt 0 || { echo "no latency fault listed"; exit 1; }; \
	echo "the latency check of the $(RTL_FUNCTION) function failed on all $$faults patches"

.PHONY: latency-fault
latency-fault:
	$(call patched_copy,$(FAULT_DIR),$(FAULT_PATCH))
	$(call latency_run,$(FAULT_DIR)/rtl,$(FAULT_DIR))

# four-state reset of the whole design in the simulator
define reset_x_run
mkdir -p $(2)
printf '%s\n' $(FUNCTION_DEFINES) $(call check_rtl,$(1)) $(SRAM_MODELS) $(CLOCK_GATE_MODEL) tests/reset_x/reset_x_tb.sv > $(2)/files.f
endef

RESET_X_DIR = $(CHECK_DIR)/reset_x$(FUNCTION_SUFFIX)
check-reset-x: function-rtl
	$(call reset_x_run,$(FUNCTION_RTL),$(RESET_X_DIR))
	$(call four_state_run,$(RESET_X_DIR)/files.f,reset_x_tb) > $(RESET_X_DIR)/run.log 2>&1 || { grep "reset-x\|rror" $(RESET_X_DIR)/run.log; exit 1; }
	@grep "^reset-x: PASS" $(RESET_X_DIR)/run.log

# each patch removes a reset or the load that stands for one, and the check must name the output it leaves unknown
RESET_X_FAULTS = tests/cases/reset_x_faults.txt $(if $(filter bypass,$(RTL_FUNCTION)),tests/cases/reset_x_bypass_faults.txt)
check-reset-x-faults: function-rtl
	@faults=0; \
	for list in $(RESET_X_FAULTS); do \
	  test -f $$list || { echo "$$list is missing"; exit 1; }; \
	  while read -r patch output; do \
	    folder=$(CHECK_DIR)/$${patch%.patch}$(FUNCTION_SUFFIX); \
	    echo "reset of the $(RTL_FUNCTION) function with $$patch"; \
	    $(MAKE) --no-print-directory -f tests/checks.mk reset-x-fault FAULT_DIR=$$folder FAULT_PATCH=$$patch RTL_FUNCTION=$(RTL_FUNCTION) || exit 1; \
	    if $(call four_state_run,$$folder/files.f,reset_x_tb) > $$folder/run.log 2>&1; then \
	      echo "the reset check passed $$patch"; exit 1; fi; \
	    grep "reset-x: FAIL $$output is unknown" $$folder/run.log || { cat $$folder/run.log; echo "the reset check missed $$patch"; exit 1; }; \
	    faults=$$((faults + 1)); \
	  done < $$list; \
	done; \
	test $$faults -gt 0 || { echo "no reset fault listed"; exit 1; }; \
	echo "the reset check of the $(RTL_FUNCTION) function failed on all $$faults patches"

.PHONY: reset-x-fault
reset-x-fault:
	$(call patched_copy,$(FAULT_DIR),$(FAULT_PATCH))
	$(call reset_x_run,$(FAULT_DIR)/rtl,$(FAULT_DIR))

# scan shift through every chain of a level's stitched netlist; the top includes its partitions
LEVEL ?= lut_tile
SCAN_NETLIST_NAME ?= placed.v
SCAN_CHAIN_NAME ?= scan_chains.txt
SCAN_NETLIST ?= build/$(LEVEL)/$(SCAN_NETLIST_NAME)
SCAN_CHAIN_FILE ?= build/$(LEVEL)/$(SCAN_CHAIN_NAME)
SCAN_MODELS_lut_tile = sim/fakeram_256x64.v
SCAN_MODELS_zoom_top = sim/fakeram7_2048x39.v sim/fakeram_256x64.v
SCAN_PARTITIONS_zoom_top = u_tile0:0:lut_tile u_tile1:12:lut_tile u_tile2:24:lut_tile u_tile3:36:lut_tile u_classifier:48:classifier
SCAN_FAULTS ?= tests/cases/scan_shift_faults.txt

# a metal-only revision of the top keeps the partitions of its base revision
PARTITION_NETLIST_NAME ?= $(SCAN_NETLIST_NAME)
PARTITION_CHAIN_NAME ?= $(SCAN_CHAIN_NAME)
scan_partition = --partition $(word 1,$(1)):$(word 2,$(1)):build/$(word 3,$(1))/$(PARTITION_NETLIST_NAME):build/$(word 3,$(1))/$(PARTITION_CHAIN_NAME)
SCAN_ARGUMENTS = --netlist $(SCAN_NETLIST) --top $(LEVEL) --chains $(SCAN_CHAIN_FILE) --cells $(CELL_MODELS) \
  $(addprefix --verilog ,$(SCAN_MODELS_$(LEVEL))) $(foreach entry,$(SCAN_PARTITIONS_$(LEVEL)),$(call scan_partition,$(subst :, ,$(entry))))

check-scan-shift:
	python3 scripts/scan_shift.py $(SCAN_ARGUMENTS) --output $(CHECK_DIR)/scan_$(LEVEL)
	$(call four_state_run,$(CHECK_DIR)/scan_$(LEVEL)/files.f,scan_shift_tb) > $(CHECK_DIR)/scan_$(LEVEL)/run.log 2>&1 || { grep "scan-shift: FAIL\|rror" $(CHECK_DIR)/scan_$(LEVEL)/run.log; exit 1; }
	@grep "^scan-shift: PASS" $(CHECK_DIR)/scan_$(LEVEL)/run.log

# each planted fault must fail a chain in the simulation
check-scan-shift-faults:
	@faults=0; \
	while read -r level fault; do \
	  test "$$level" = "$(LEVEL)" || continue; \
	  folder=$(CHECK_DIR)/scan_$(LEVEL)_$$(echo $$fault | tr : _); \
	  python3 scripts/scan_shift.py $(SCAN_ARGUMENTS) --fault $$fault --output $$folder || exit 1; \
	  if $(call four_state_run,$$folder/files.f,scan_shift_tb) > $$folder/run.log 2>&1; then \
	    echo "the scan shift check passed $$fault"; exit 1; fi; \
	  grep "scan-shift: FAIL chain" $$folder/run.log || { cat $$folder/run.log; echo "the scan shift check missed $$fault"; exit 1; }; \
	  faults=$$((faults + 1)); \
	done < $(SCAN_FAULTS); \
	test $$faults -gt 0 || { echo "no scan shift fault listed for $(LEVEL)"; exit 1; }; \
	echo "the scan shift check failed on all $$faults faults of $(LEVEL)"

# layout of each level, the placed one until routing writes its own
LAYOUT_NAME ?= placed
layout_file = build/$(1)/$(or $(LAYOUT_NAME_$(1)),$(LAYOUT_NAME)).$(2)
KIT = $(FLOW_HOME)/platforms/asap7
KIT_LIBRARY = $(KIT)/lib/NLDM
PARTITION_LEFS ?= build/lut_tile/lut_tile.lef build/classifier/classifier.lef
OPENROAD ?= openroad
OPENROAD_PYTHON = $(OPENROAD) -python -exit

# views of every threshold flavour, so that the cells of a timing ECO are found
KIT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_2048x39.lef
kit_libs = $(foreach vt,RVT LVT SLVT,$(KIT_LIBRARY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(foreach group,INVBUF_$(vt)_$(1)_nldm_220122 SIMPLE_$(vt)_$(1)_nldm_211120 AO_$(vt)_$(1)_nldm_211120 OA_$(vt)_$(1)_nldm_211120,$(KIT_LIBRARY)/asap7sc7p5t_$(group).lib.gz)) \
  $(KIT_LIBRARY)/fakeram_256x64.lib $(KIT_LIBRARY)/fakeram7_2048x39.lib
CHECK_LEFS = $(KIT_LEFS) $(if $(filter zoom_top,$(LEVEL)),$(PARTITION_LEFS))
LEF_ARGUMENTS = $(addprefix --lef ,$(CHECK_LEFS))

# a check must fail with the given words: $(call expect_failure,COMMAND,LOG,WORDS)
define expect_failure
@mkdir -p $(dir $(2))
@if $(1) > $(2) 2>&1; then echo "the check passed a faulty input, see $(2)"; exit 1; fi
@grep -F -- "$(3)" $(2) || { tail -20 $(2); echo "the check failed otherwise than expected, see $(2)"; exit 1; }
endef

.PHONY: check-cell-mix check-cell-mix-faults check-utilization check-utilization-faults check-outline check-outline-faults \
  check-top-routes check-top-routes-faults check-flat-timing check-flat-timing-faults

# SLVT share of the level's standard cells
CELL_MIX = python3 scripts/check_cell_mix.py --level $(LEVEL)
check-cell-mix:
	$(CELL_MIX) --netlist $(call layout_file,$(LEVEL),v)

check-cell-mix-faults:
	@mkdir -p $(CHECK_DIR)/cell_mix_faults
	sed -f tests/cases/cell_mix_slvt.sed $(call layout_file,$(LEVEL),v) > $(CHECK_DIR)/cell_mix_faults/$(LEVEL).v
	$(call expect_failure,$(CELL_MIX) --netlist $(CHECK_DIR)/cell_mix_faults/$(LEVEL).v,$(CHECK_DIR)/cell_mix_faults/slvt.log,FAIL  slvt share)
	$(call expect_failure,$(CELL_MIX) --netlist $(CHECK_DIR)/cell_mix_faults/missing.v,$(CHECK_DIR)/cell_mix_faults/missing.log,FAIL  can't run)
	@echo "the cell mix check failed on every faulty input"

# utilization of a partition's free core
UTILIZATION = $(OPENROAD_PYTHON) scripts/check_utilization.py --level $(LEVEL) $(LEF_ARGUMENTS)
check-utilization:
	$(UTILIZATION) --def $(call layout_file,$(LEVEL),def)

UTILIZATION_FAULTS = $(CHECK_DIR)/utilization_faults/$(LEVEL)
check-utilization-faults:
	@mkdir -p $(UTILIZATION_FAULTS)
	env CHECK_LEFS="$(CHECK_LEFS)" GOOD_DEF=$(call layout_file,$(LEVEL),def) SPARSE_DEF=$(UTILIZATION_FAULTS)/sparse.def \
	  DENSE_DEF=$(UTILIZATION_FAULTS)/dense.def $(OPENROAD_PYTHON) tests/cases/utilization_faults.py > $(UTILIZATION_FAULTS)/make.log 2>&1
	$(call expect_failure,$(UTILIZATION) --def $(UTILIZATION_FAULTS)/sparse.def,$(UTILIZATION_FAULTS)/sparse.log,FAIL  utilization)
	$(call expect_failure,$(UTILIZATION) --def $(UTILIZATION_FAULTS)/dense.def,$(UTILIZATION_FAULTS)/dense.log,FAIL  utilization)
	@echo "the utilization check failed on every faulty input"

# outline, keep-out with the partitions' own layouts, channels and pin sides of the top
OUTLINE = $(OPENROAD_PYTHON) scripts/check_outline.py $(LEF_ARGUMENTS)
outline_layouts = --def $(1) --partition lut_tile=$(2) --partition classifier=$(call layout_file,classifier,def)
check-outline:
	$(OUTLINE) $(call outline_layouts,$(call layout_file,zoom_top,def),$(call layout_file,lut_tile,def))

OUTLINE_FAULTS = $(CHECK_DIR)/outline_faults
check-outline-faults:
	@mkdir -p $(OUTLINE_FAULTS)
	env CHECK_LEFS="$(CHECK_LEFS)" GOOD_TOP_DEF=$(call layout_file,zoom_top,def) GOOD_TILE_DEF=$(call layout_file,lut_tile,def) \
	  FAULTY_TOP_DEF=$(OUTLINE_FAULTS)/top.def WIDE_TOP_DEF=$(OUTLINE_FAULTS)/wide.def FAULTY_TILE_DEF=$(OUTLINE_FAULTS)/tile.def \
	  $(OPENROAD_PYTHON) tests/cases/outline_faults.py > $(OUTLINE_FAULTS)/make.log 2>&1
	@if $(OUTLINE) $(call outline_layouts,$(OUTLINE_FAULTS)/top.def,$(OUTLINE_FAULTS)/tile.def) > $(OUTLINE_FAULTS)/check.log 2>&1; then \
	  echo "the outline check passed a faulty layout"; exit 1; fi
	@while read -r name; do \
	  grep "^FAIL  $$name:" $(OUTLINE_FAULTS)/check.log || { echo "the outline check missed: $$name"; exit 1; }; \
	done < tests/cases/outline_faults.expected
	$(call expect_failure,$(OUTLINE) $(call outline_layouts,$(OUTLINE_FAULTS)/wide.def,$(call layout_file,lut_tile,def)),$(OUTLINE_FAULTS)/wide.log,FAIL  die aspect)
	@echo "the outline check found every planted fault"

# top-level signal routes in the keep-out, and a trial route's congestion around the tile cluster
TOP_ROUTES = $(OPENROAD_PYTHON) scripts/check_top_routes.py $(LEF_ARGUMENTS) --tracks $(KIT)/openRoad/make_tracks.tcl
check-top-routes:
	@mkdir -p $(CHECK_DIR)/top_routes
	$(TOP_ROUTES) --def $(call layout_file,zoom_top,def) --report $(CHECK_DIR)/top_routes/congestion.txt

# The faulty layout's south strip overflows everywhere, and the router's rounds against overflow are cut to three,
# since fifty took half an hour there. Rounds are not cut in check-top-routes.
TOP_ROUTES_FAULTS = $(CHECK_DIR)/top_routes_faults
CROSSING_NET = out_valid
BUS_INSTANCE = u_tile0
BUS_PIN = diff_data[0]
check-top-routes-faults:
	@mkdir -p $(TOP_ROUTES_FAULTS)
	env CHECK_LEFS="$(CHECK_LEFS)" GOOD_DEF=$(call layout_file,zoom_top,def) FAULTY_DEF=$(TOP_ROUTES_FAULTS)/top.def \
	  CROSSING_NET=$(CROSSING_NET) BUS_INSTANCE=$(BUS_INSTANCE) BUS_PIN=$(BUS_PIN) \
	  $(OPENROAD_PYTHON) tests/cases/top_routes_faults.py > $(TOP_ROUTES_FAULTS)/make.log 2>&1
	$(call expect_failure,$(TOP_ROUTES) --def $(TOP_ROUTES_FAULTS)/top.def --iterations 3 --report $(TOP_ROUTES_FAULTS)/congestion.txt,$(TOP_ROUTES_FAULTS)/check.log,FAIL  keep-out low routes)
	@grep "^FAIL  keep-out low routes:.*'$(CROSSING_NET) on M3'" $(TOP_ROUTES_FAULTS)/check.log > /dev/null || { echo "the route check missed $(CROSSING_NET) on M3"; exit 1; }
	@grep "^FAIL  keep-out partition buses: 1 top-level" $(TOP_ROUTES_FAULTS)/check.log > /dev/null || { echo "the route check missed the tile's bus bit"; exit 1; }
	@grep "^FAIL  cluster congestion" $(TOP_ROUTES_FAULTS)/check.log || { echo "the route check missed the closed south strip"; exit 1; }
	@echo "the route check found every planted fault"

# free routing tracks over the process-monitor keep-out and in corridors to the die edge, a measurement
MONITOR_TRACKS = $(OPENROAD_PYTHON) scripts/monitor_tracks.py $(addprefix --lef ,$(KIT_LEFS) $(PARTITION_LEFS))
.PHONY: monitor-tracks
monitor-tracks:
	@mkdir -p $(CHECK_DIR)/monitor_tracks
	$(MONITOR_TRACKS) --def $(call layout_file,zoom_top,def) --partition lut_tile=$(call layout_file,lut_tile,def) \
	  --partition classifier=$(call layout_file,classifier,def) --report $(CHECK_DIR)/monitor_tracks/$(subst /,_,$(LAYOUT_NAME)).txt

# the process-monitor corridor of the top: its obstructions as the settings size them, no top-level shape in them, and
# the revision's hand-off LEF leaving them free for the SoC
CORRIDOR_DEF ?= $(call layout_file,zoom_top,def)
CORRIDOR = $(OPENROAD_PYTHON) scripts/check_corridor.py $(addprefix --lef ,$(KIT_LEFS) $(PARTITION_LEFS)) --settings flow/zoom_top.mk
.PHONY: check-corridor check-corridor-faults
check-corridor:
	$(CORRIDOR) --def $(CORRIDOR_DEF) --handoff $(HANDOFF_LEF)

CORRIDOR_FAULTS = $(CHECK_DIR)/corridor_faults$(LEVEL_SUFFIX)
CORRIDOR_NET = out_valid
corridor_fault = $(call expect_failure,$(CORRIDOR) --def $(CORRIDOR_FAULTS)/$(1).def --handoff $(HANDOFF_LEF),$(CORRIDOR_FAULTS)/$(1).log,$(2))
check-corridor-faults:
	@mkdir -p $(CORRIDOR_FAULTS)
	env CHECK_LEFS="$(KIT_LEFS) $(PARTITION_LEFS)" SETTINGS=flow/zoom_top.mk GOOD_DEF=$(CORRIDOR_DEF) GOOD_LEF=$(HANDOFF_LEF) \
	  CORRIDOR_NET=$(CORRIDOR_NET) FAULTS=$(CORRIDOR_FAULTS) $(OPENROAD_PYTHON) tests/cases/corridor_faults.py > $(CORRIDOR_FAULTS)/make.log 2>&1
	$(call corridor_fault,wire,FAIL  corridor wires: 1 top-level)
	@grep -q "'$(CORRIDOR_NET) on M7'" $(CORRIDOR_FAULTS)/wire.log || { echo "the corridor check missed $(CORRIDOR_NET) on M7"; exit 1; }
	$(call corridor_fault,supply,FAIL  corridor special wires: 1 top-level)
	$(call corridor_fault,narrow,FAIL  obstruction M7: x)
	$(call corridor_fault,open,FAIL  obstruction M7: none in the DEF)
	$(call corridor_fault,cut,FAIL  can't run: $(CORRIDOR_FAULTS)/cut.def does not end with END DESIGN)
	$(call corridor_fault,garbled,FAIL  can't run: $(CORRIDOR_FAULTS)/garbled.def could not be read)
	$(call corridor_fault,absent,FAIL  can't run: $(CORRIDOR_FAULTS)/absent.def is missing)
	$(call expect_failure,$(CORRIDOR) --def $(CORRIDOR_DEF) --handoff $(CORRIDOR_FAULTS)/blocked.lef,$(CORRIDOR_FAULTS)/blocked.log,FAIL  hand-off LEF: 1 of)
	@echo "the corridor check failed on every faulty input"

# flat timing of the top with every partition copy, in both modes at both corners
FLAT_PARASITICS ?= $(if $(filter placed,$(LAYOUT_NAME)),none,build/signoff)
LEVEL_SUFFIX ?=
PARTITION_SUFFIX ?= $(LEVEL_SUFFIX)
spef_of = $(FLAT_PARASITICS)/$(1)$(if $(filter zoom_top,$(1)),$(LEVEL_SUFFIX),$(PARTITION_SUFFIX))/parasitics/{kit_corner}.spef
flat_spefs = .=$(call $(1),zoom_top) $(foreach copy,u_tile0 u_tile1 u_tile2 u_tile3,$(copy)=$(call $(1),lut_tile)) u_classifier=$(call $(1),classifier)
FLAT_NETLISTS = $(foreach level,zoom_top lut_tile classifier,--netlist $(call layout_file,$(level),v))
FLAT_TIMING = python3 scripts/flat_timing.py --top zoom_top --sdc constraints/zoom_top.sdc --slow-libs $(call kit_libs,SS) \
  --fast-libs $(call kit_libs,FF) --typical-only fakeram_256x64
check-flat-timing:
	$(FLAT_TIMING) $(FLAT_NETLISTS) $(if $(filter none,$(FLAT_PARASITICS)),--no-parasitics,$(addprefix --spef ,$(call flat_spefs,spef_of)) \
	  --effective-sdc $(FLAT_PARASITICS)/zoom_top$(LEVEL_SUFFIX)/timing) \
	  --reports $(CHECK_DIR)/flat_timing

# faults in one mode and corner each; the parasitics of the wrong copy come from placement estimates
FLAT_FAULTS = $(CHECK_DIR)/flat_timing_faults
estimate_of = $(FLAT_FAULTS)/$(1).spef
missing_copy = $(subst u_tile2=$(call estimate_of,lut_tile),u_tile2=$(FLAT_FAULTS)/absent.spef,$(call flat_spefs,estimate_of))
wrong_copy = $(subst u_classifier=$(call estimate_of,classifier),u_classifier=$(call estimate_of,lut_tile),$(call flat_spefs,estimate_of))
check-flat-timing-faults:
	@mkdir -p $(FLAT_FAULTS)
	$(call expect_failure,$(FLAT_TIMING) --netlist $(call layout_file,zoom_top,v) --netlist $(call layout_file,lut_tile,v) --no-parasitics \
	  --modes func --corners slow --reports $(FLAT_FAULTS)/netlist,$(FLAT_FAULTS)/netlist.log,FAIL  func slow: the session did not run clean)
	$(call expect_failure,$(FLAT_TIMING) $(FLAT_NETLISTS) --no-parasitics --extra-constraints tests/cases/flat_timing_late_clock.sdc \
	  --modes func --corners slow --reports $(FLAT_FAULTS)/late,$(FLAT_FAULTS)/late.log,FAIL  func slow: setup -)
	@for level in zoom_top lut_tile classifier; do \
	  env CHECK_LEFS="$(KIT_LEFS) $(PARTITION_LEFS)" PARASITICS_LIBS="$(call kit_libs,SS)" PARASITICS_DEF=$(call layout_file,$$level,def) \
	    PARASITICS_RC=$(KIT)/setRC.tcl PARASITICS_SPEF=$(FLAT_FAULTS)/$$level.spef $(OPENROAD) -exit tests/cases/placement_parasitics.tcl \
	    > $(FLAT_FAULTS)/$$level.log 2>&1 || { tail -20 $(FLAT_FAULTS)/$$level.log; exit 1; }; \
	done
	@rm -f $(FLAT_FAULTS)/absent.spef
	$(call expect_failure,$(FLAT_TIMING) $(FLAT_NETLISTS) $(addprefix --spef ,$(missing_copy)) --reports $(FLAT_FAULTS)/missing,$(FLAT_FAULTS)/missing.log,FAIL  can't run: $(FLAT_FAULTS)/absent.spef is missing)
	$(call expect_failure,$(FLAT_TIMING) $(FLAT_NETLISTS) $(addprefix --spef ,$(wrong_copy)) --ideal-clocks \
	  --modes func --corners slow --reports $(FLAT_FAULTS)/copy,$(FLAT_FAULTS)/copy.log,FAIL  func slow: the session did not run clean)
	@echo "the flat timing check failed on every faulty input"

# the B0 ECO's cells added and moved against the A0 layout it started from
ECO_LIMITS = python3 scripts/check_eco_limits.py --start build/$(LEVEL)/final.def
.PHONY: check-eco-limits check-eco-limits-faults
check-eco-limits:
	$(ECO_LIMITS) --final build/$(LEVEL)/b0/final.def

ECO_FAULTS = $(CHECK_DIR)/eco_limits_faults/$(LEVEL)
check-eco-limits-faults:
	@mkdir -p $(ECO_FAULTS)
	env GOOD_DEF=build/$(LEVEL)/final.def MOVED_DEF=$(ECO_FAULTS)/moved.def ADDED_DEF=$(ECO_FAULTS)/added.def \
	  python3 tests/cases/eco_limits_faults.py
	$(call expect_failure,$(ECO_LIMITS) --final $(ECO_FAULTS)/moved.def,$(ECO_FAULTS)/moved.log,FAIL  cells moved)
	$(call expect_failure,$(ECO_LIMITS) --final $(ECO_FAULTS)/added.def,$(ECO_FAULTS)/added.log,FAIL  cells added)
	$(call expect_failure,$(ECO_LIMITS) --final $(ECO_FAULTS)/absent.def,$(ECO_FAULTS)/absent.log,FAIL  can't run)
	@echo "the ECO limits check failed on every faulty input"

# the top's hand-off LEF of the revision: outline, keep-out free on M1 to M4, pin sides and supply pins
HANDOFF_LEF = build/handoff/zoom_top$(LEVEL_SUFFIX)/zoom_top.lef
LEF_CHECK = python3 scripts/check_lef.py --def $(call layout_file,zoom_top,def) --settings flow/zoom_top.mk \
  --bumps signoff/zoom_top_bumps.toml
.PHONY: check-lef check-lef-faults
check-lef:
	$(LEF_CHECK) --lef $(HANDOFF_LEF)

LEF_FAULTS = $(CHECK_DIR)/lef_faults$(LEVEL_SUFFIX)
check-lef-faults:
	@mkdir -p $(LEF_FAULTS)
	python3 tests/cases/lef_faults.py --lef $(HANDOFF_LEF) --def $(call layout_file,zoom_top,def) --out $(LEF_FAULTS)
	$(call expect_failure,$(LEF_CHECK) --lef $(LEF_FAULTS)/keepout.lef,$(LEF_FAULTS)/keepout.log,FAIL  keep-out: 1 of)
	@grep -q "OBS on M2" $(LEF_FAULTS)/keepout.log || { echo "the LEF check missed the M2 obstruction"; exit 1; }
	$(call expect_failure,$(LEF_CHECK) --lef $(LEF_FAULTS)/size.lef,$(LEF_FAULTS)/size.log,FAIL  size)
	$(call expect_failure,$(LEF_CHECK) --lef $(LEF_FAULTS)/pin_east.lef,$(LEF_FAULTS)/pin_east.log,FAIL  pin sides pixel input:)
	@grep -q "on east, not west" $(LEF_FAULTS)/pin_east.log || { echo "the LEF check missed the pixel input on the east edge"; exit 1; }
	$(call expect_failure,$(LEF_CHECK) --lef $(LEF_FAULTS)/supply.lef,$(LEF_FAULTS)/supply.log,FAIL  supply VDD: no PIN)
	@grep -F "FAIL  supply VSS: no PIN" $(LEF_FAULTS)/supply.log || { echo "the LEF check missed the VSS pin"; exit 1; }
	$(call expect_failure,$(LEF_CHECK) --lef $(LEF_FAULTS)/unread.lef,$(LEF_FAULTS)/unread.log,FAIL  can't run: $(LEF_FAULTS)/unread.lef line)
	$(call expect_failure,$(LEF_CHECK) --lef $(LEF_FAULTS)/absent.lef,$(LEF_FAULTS)/absent.log,FAIL  can't run: $(LEF_FAULTS)/absent.lef is missing)
	@echo "the LEF check failed on every faulty input"

# A full-layer revision's hand-off LEF against that of A0: outline and pins at every level, and the top's
# obstructions, which the SoC routes against.
LEF_REFERENCE = build/handoff/$(LEVEL)/$(LEVEL).lef
LEF_SAME_ITEMS = size,pins
LEF_SAME_ITEMS_zoom_top = size,pins,obstructions
LEF_SAME = python3 scripts/compare_lef.py --reference $(LEF_REFERENCE) --macro $(LEVEL) --items $(or $(LEF_SAME_ITEMS_$(LEVEL)),$(LEF_SAME_ITEMS))
.PHONY: check-lef-same check-lef-same-faults
check-lef-same:
	$(LEF_SAME) --lef build/handoff/$(LEVEL)$(LEVEL_SUFFIX)/$(LEVEL).lef

LEF_SAME_FAULTS = $(CHECK_DIR)/lef_same_faults
check-lef-same-faults:
	@mkdir -p $(LEF_SAME_FAULTS)
	python3 tests/cases/lef_faults.py --lef $(LEF_REFERENCE) --def build/$(LEVEL)/final.def --out $(LEF_SAME_FAULTS)
	$(call expect_failure,$(LEF_SAME) --lef $(LEF_SAME_FAULTS)/size.lef,$(LEF_SAME_FAULTS)/size.log,FAIL  size)
	$(call expect_failure,$(LEF_SAME) --lef $(LEF_SAME_FAULTS)/pin_east.lef,$(LEF_SAME_FAULTS)/pin_east.log,FAIL  pins)
	$(call expect_failure,$(LEF_SAME) --lef $(LEF_SAME_FAULTS)/keepout.lef,$(LEF_SAME_FAULTS)/keepout.log,FAIL  obstruction M2)
	$(call expect_failure,$(LEF_SAME) --lef $(LEF_SAME_FAULTS)/unread.lef,$(LEF_SAME_FAULTS)/unread.log,FAIL  can't run)
	$(call expect_failure,$(LEF_SAME) --lef $(LEF_SAME_FAULTS)/absent.lef,$(LEF_SAME_FAULTS)/absent.log,FAIL  can't run)
	@echo "the LEF comparison failed on every faulty input"

# the own checks that apply to a level, all run, failures counted; a full-layer revision adds its own
REVISION_CHECKS ?=
OWN_CHECKS_lut_tile = check-cell-mix check-utilization check-scan-shift $(REVISION_CHECKS)
OWN_CHECKS_classifier = check-cell-mix check-utilization check-scan-shift $(REVISION_CHECKS)
OWN_CHECKS_zoom_top = check-latency check-reset-x check-cell-mix check-scan-shift check-outline check-top-routes check-flat-timing check-lef \
  check-corridor check-views $(REVISION_CHECKS)
LEVELS = lut_tile classifier zoom_top
# the top's checks of a metal-only revision, whose partitions are those of its base
METAL_CHECKS = check-latency check-reset-x check-scan-shift check-flat-timing check-views check-lef check-corridor

define run_checks
@passed=0; failed=0; \
for check in $(1); do \
  echo "== $(LEVEL): $$check"; \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory -f tests/checks.mk $$check LEVEL=$(LEVEL); then passed=$$((passed + 1)); \
  else failed=$$((failed + 1)); echo "== $(LEVEL): $$check failed"; fi; \
  echo "== $(LEVEL): $$check took $$(( $$(date +%s) - start )) s"; \
done; \
echo "$(LEVEL): $$passed own checks passed, $$failed failed"; test $$failed -eq 0
endef

.PHONY: own-checks own-checks-faults own-checks-all own-checks-faults-all
own-checks:
	$(call run_checks,$(OWN_CHECKS_$(LEVEL)))

own-checks-faults:
	$(call run_checks,$(addsuffix -faults,$(OWN_CHECKS_$(LEVEL))))

own-checks-all:
	@failed=0; for level in $(LEVELS); do $(MAKE) --no-print-directory -f tests/checks.mk own-checks LEVEL=$$level || failed=1; done; test $$failed -eq 0

# the metal-only ECO's self-check against faulty edit files of the A1 patch, each of which it must fail
.PHONY: check-eco-patch-faults
check-eco-patch-faults:
	python3 tests/cases/eco_patch_faults.py --out $(CHECK_DIR)/eco_patch_faults

.PHONY: own-checks-metal
own-checks-metal:
	$(call run_checks,$(METAL_CHECKS))

own-checks-faults-all:
	@failed=0; for level in $(LEVELS); do $(MAKE) --no-print-directory -f tests/checks.mk own-checks-faults LEVEL=$$level || failed=1; done; test $$failed -eq 0

# each level's Liberty views against flat timing of the routed hierarchy, at every port, both modes and corners
# A view may be 5 ps optimistic and 10 ps pessimistic, in the functional mode that it is written in, and in shift
# 5 ps optimistic, its pessimism there reported alone (doc/integration.rst, timing views).
VIEW_OPTIMISM = 5
VIEW_PESSIMISM = 10
VIEW_FOLDER ?= $(if $(LEVEL_SUFFIX),b0/,)
PARTITION_VIEW_FOLDER ?= $(VIEW_FOLDER)
view_of = build/$(1)/$(if $(filter zoom_top,$(1)),$(VIEW_FOLDER),$(PARTITION_VIEW_FOLDER))$(1)_{corner}.lib
# $(call view_check,TILE_VIEW)
view_check = python3 scripts/view_check.py --top zoom_top --copy u_tile0=lut_tile --copy u_tile1=lut_tile --copy u_tile2=lut_tile \
  --copy u_tile3=lut_tile --copy u_classifier=classifier --slow-libs $(call kit_libs,SS) --fast-libs $(call kit_libs,FF) \
  --typical-only fakeram_256x64 --optimism $(VIEW_OPTIMISM) --pessimism $(VIEW_PESSIMISM) --effective-sdc $(FLAT_PARASITICS)/zoom_top$(LEVEL_SUFFIX)/timing \
  $(foreach level,zoom_top lut_tile classifier,--netlist $(level)=$(call layout_file,$(level),v) --spef $(level)=$(call spef_of,$(level))) \
  --view zoom_top=$(call view_of,zoom_top) --view classifier=$(call view_of,classifier) --view lut_tile=$(1)
.PHONY: check-views check-views-faults
check-views:
	@$(call view_check,$(call view_of,lut_tile)) --reports $(CHECK_DIR)/views$(LEVEL_SUFFIX)

# the tile's fast view with the hold check of one scan input made 20 ps easier, and a view that is missing
VIEW_FAULTS = $(CHECK_DIR)/views_faults$(LEVEL_SUFFIX)
check-views-faults:
	@mkdir -p $(VIEW_FAULTS)
	python3 tests/cases/view_shift.py build/lut_tile/$(VIEW_FOLDER)lut_tile_fast.lib "scan_in[1]" hold_rising -20 $(VIEW_FAULTS)/lut_tile_fast.lib
	$(call expect_failure,$(call view_check,$(VIEW_FAULTS)/lut_tile_{corner}.lib) --modes func --corners fast --reports $(VIEW_FAULTS)/shifted,$(VIEW_FAULTS)/shifted.log,FAIL  func fast partitions)
	@grep -E "^func +fast +lut_tile +scan_in +input +\S+ +\+[0-9.]+ !" $(VIEW_FAULTS)/shifted.log || { echo "the view check missed the shifted arc"; exit 1; }
	$(call expect_failure,$(call view_check,$(VIEW_FAULTS)/absent_{corner}.lib) --modes func --corners fast --reports $(VIEW_FAULTS)/absent,$(VIEW_FAULTS)/absent.log,FAIL  can't run)
	@echo "the view check failed on every faulty input"
