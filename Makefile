LEVEL ?= lut_tile
.DEFAULT_GOAL := place
BUILD = build
RESULTS = $(BUILD)/$(LEVEL)
LOGS = $(RESULTS)/logs
THREADS = 6

include tools/tools.mk
include flow/$(LEVEL).mk

# Revision C0 is a full-layer layout at 1.2 GHz on the outlines, pins and grid of A0: the partitions from the frozen
# RTL, the top from the bypass function. Synthesis maps to the thresholds of A0, and the layout's repair may also
# take SLVT cells where a path needs them. Its stages keep their own folder under the level's.
REVISION ?=
KEEP_PORT_BUFFERS =
SPARE_INPUT = scan_stitch
PLACE_INPUT = spares
CLOCK_INPUT = placed
FINISH_INPUT = $(if $(strip $(CLOCK_RESIZES)),clock_eco,route)
CLOCK_RESIZES ?=
DESIGN_FILE = designs/$(LEVEL).json
SYNTH_SOURCES =
SDC_EXTRA =
LAYOUT_THRESHOLDS = $(THRESHOLDS)
CONFIG = $(LEVEL)
REVISION_FOLDER =
ifeq ($(REVISION),c0)
CORE_PERIOD = 833.3
export CORE_PERIOD
REVISION_FOLDER = /c0
RESULTS = $(BUILD)/$(LEVEL)/c0
CONFIG = $(LEVEL)_c0
LAYOUT_THRESHOLDS = $(THRESHOLDS) SL
DIE_SIZE = $(A0_OUTLINE)
# The spares go in after the timing-driven placement and its repair, into free sites with every other cell held,
# so that they cannot move what timing placed.
SPARE_INPUT = placed
PLACE_INPUT = scan_stitch
CLOCK_INPUT = spares
KEEP_PORT_BUFFERS = $(C0_KEEP_PORT_BUFFERS)
CLOCK_RESIZES = $(C0_CLOCK_RESIZES)
ifneq ($(C0_SETUP_MARGIN),)
SETUP_MARGIN = $(C0_SETUP_MARGIN)
endif
CONSTRAINT_SETTINGS_C0 = CORE_PERIOD
ifeq ($(LEVEL),zoom_top)
DESIGN_FILE = designs/zoom_top_bypass.json
SYNTH_SOURCES = bypass-sources
SDC_EXTRA = constraints/zoom_top_c0.sdc
endif
else ifneq ($(REVISION),)
$(error REVISION is c0 or empty, not $(REVISION))
endif
SCAN_FIRST_CHAIN ?= 0
# A stitch to another clock branch counts as 8 um longer, since there it took 11 to 24 ps of skew that CRPR does
# not give back into its shift-mode hold, which a few um of wire do not make up. Strips are cut by place, or with
# branches, the flops behind one clock gate, kept whole.
SCAN_BRANCH_PENALTY ?= 8
SCAN_STRIPS ?= places
KEEPOUT_ROW_GAP ?= 0.216
MACRO_BACK_GAP ?= 0.072

# clock tree and routing
CLOCK_LAYER ?= M5
CLOCK_BUFFERS ?= BUFx12_ASAP7_75t_L
CLOCK_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_L
CLOCK_MAX_SKEW ?= 25
CLOCK_MAX_SLEW ?= 45
SRAM_CELLS ?= ^fakeram
SRAM_CLOCK_PIN ?= clk
HOLD_MARGIN ?= 15
SLEW_LIMIT ?=
TEST_CONTROLS ?= scan_en test_mode
ROUTE_ADJUSTMENTS ?= M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.2 M7 0.2
SCAN_DOMAIN_CHAINS ?=
CLOCK_PORTS ?= clk_core
EQUIV_HOLD ?= scan_en:0

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SITE = asap7sc7p5t
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(LAYOUT_THRESHOLDS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs = $(foreach vt,$(or $(2),$(LAYOUT_THRESHOLDS)),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz)
SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)
TYPICAL_LIBS = $(call corner_libs,TT)
TIMING_LIBS = $(SLOW_LIBS)
MACROS = $(MACROS_$(LEVEL))
MACROS_lut_tile = fakeram_256x64
MACROS_zoom_top = fakeram7_2048x39
KIT_MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
partition_results = $(BUILD)/$(1)$(REVISION_FOLDER)
PARTITION_LEFS = $(foreach partition,$(PARTITIONS),$(call partition_results,$(partition))/$(partition).lef)
PARTITION_VIEWS = $(PARTITION_LEFS) $(foreach partition,$(PARTITIONS),$(foreach corner,slow fast typical,$(call partition_results,$(partition))/$(partition)_$(corner).lib))
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(PARTITION_LEFS)
MACRO_LIBS = $(KIT_MACRO_LIBS) $(foreach partition,$(PARTITIONS),$(call partition_results,$(partition))/$(partition)_slow.lib)
FAST_MACRO_LIBS = $(KIT_MACRO_LIBS) $(foreach partition,$(PARTITIONS),$(call partition_results,$(partition))/$(partition)_fast.lib)
TYPICAL_MACRO_LIBS = $(KIT_MACRO_LIBS) $(foreach partition,$(PARTITIONS),$(call partition_results,$(partition))/$(partition)_typical.lib)
RC_SETTINGS = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,$(LAYOUT_THRESHOLDS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PARTITION_GDS = $(foreach partition,$(PARTITIONS),$(call partition_results,$(partition))/final.gds)
TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
TAP_CELL = TAPCELL_ASAP7_75t_R

# cells barred in synthesis
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# fill of every flavour, decap first
FILL_CELLS = $(foreach vt,$(LAYOUT_THRESHOLDS),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))

# cells barred in layout
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# scan flops of the kit have only QN, so a chain inverts at every flop
SCAN_TWIN = DFFHQNx(\d)_ASAP7_75t_(\w+) SDFHx\1_ASAP7_75t_\2
FLOP_CELLS = ^(DFF|SDF|DHL|DLL)
SCAN_CELLS = ^SDFH
SCAN_PINS = SI SE QN
SCAN_CLOCK_PIN = CLK
SCAN_ENABLE = scan_en
SCAN_ENABLE_PIN = SE
SCAN_IN = scan_in
SCAN_OUT = scan_out
SYNC_FIRST_STAGE = *.first*
CLOCK_THROUGH = CLK A
REPEATER_CELLS = ^(BUF|HB|INV)
PHYSICAL_CELLS = ^(TAPCELL|FILLER|DECAP)

# spare cells for metal-only changes, placed after global placement, inputs tied low through their own tie cells
SPARE_PREFIX = spare_
SPARE_LOGIC = SDFHx1_ASAP7_75t_R:1 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 AND2x2_ASAP7_75t_R:2 OR2x2_ASAP7_75t_R:2 \
  AO22x1_ASAP7_75t_R:2 XOR2x1_ASAP7_75t_R:1 INVx1_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:1 BUFx4_ASAP7_75t_L:1
SPARE_BUS = SDFHx1_ASAP7_75t_R:1 NAND2x1_ASAP7_75t_R:4 NOR2x1_ASAP7_75t_R:4 AND2x2_ASAP7_75t_R:16 AO22x1_ASAP7_75t_R:2 \
  INVx1_ASAP7_75t_R:3 BUFx2_ASAP7_75t_R:1 BUFx4_ASAP7_75t_L:1
SPARE_TIE = TIELOx1_ASAP7_75t_R
SPARE_TIE_LOADS = 8
# the widest gap between two partitions that counts as a channel, in um
SPARE_CHANNEL = 12

SDC_FILE = constraints/$(LEVEL).sdc $(SDC_EXTRA)
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE))

# settings that the stages read from the environment, by stage
CONSTRAINT_SETTINGS = SLEW_LIMIT TEST_CONTROLS $(CONSTRAINT_SETTINGS_C0)
KIT_SETTINGS = SITE TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS TIMING_LIBS MACRO_LIBS FAST_MACRO_LIBS RC_SETTINGS TRACKS \
  TAP_CELL LAYOUT_DONT_USE
TOP_PLAN = TILE_MASTER CLASSIFIER_MASTER LINE_BUFFER_MASTER TILE_ORIENTS TILE_CHANNEL TILE_COLUMN_CHANNEL SOUTH_STRIP CLASS_CHANNEL NORTH_MARGIN \
  WEST_MARGIN EAST_LOGIC BUFFER_CHANNEL KEEPOUT_AT KEEPOUT INPUT_STAGE INPUT_STAGE_WIDTH SUM_STAGE SUM_STAGE_SIZE
FLOORPLAN_SETTINGS = DIE_SIZE UTILIZATION AREA_GROWTH ASPECT CORE_MARGIN DIE_GRID MACRO_PLAN BANK_PATTERN BANK_CHANNEL MACRO_BACK_GAP MACRO_HALO \
  SOUTH_BAND KEEPOUT_CORNER KEEPOUT_SIZE KEEPOUT_ROW_GAP PIN_EDGE PIN_SIDES PIN_LAYERS PIN_TRACKS PIN_SPAN PIN_SPREAD PIN_ORDER $(TOP_PLAN)
GRID_SETTINGS = TAP_DISTANCE GRID STRAP_PITCH UPPER_STRAP_PITCH PARTITIONS $(CORRIDOR_SETTINGS)
SWAP_SETTINGS = SCAN_TWIN FLOP_CELLS SCAN_ENABLE SCAN_ENABLE_PIN
PLACE_SETTINGS = PLACE_DENSITY CELL_PAD SETUP_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER KEEP_PORT_BUFFERS
SPARE_SETTINGS = SPARE_PREFIX SPARE_LOGIC SPARE_BUS SPARE_TIE SPARE_TIE_LOADS SPARE_CHANNEL SPARE_GRID SPARE_UNITS FLOP_CELLS PARTITIONS
STITCH_SETTINGS = SCAN_CELLS SCAN_PINS SCAN_CLOCK_PIN SCAN_IN SCAN_OUT SCAN_CHAINS SCAN_FIRST_CHAIN \
  SCAN_BRANCH_PENALTY SCAN_STRIPS SCAN_DOMAIN_CHAINS SCAN_MAX_FLOPS SYNC_FIRST_STAGE CLOCK_THROUGH
ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_ADJUSTMENTS RCX_RULES SETUP_MARGIN HOLD_MARGIN
FINISH_SETTINGS = FILL_CELLS RCX_RULES
CLOCK_ECO_SETTINGS = CLOCK_RESIZES
CLOCK_SETTINGS = CLOCK_LAYER CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_MAX_SKEW CLOCK_MAX_SLEW SRAM_CELLS SRAM_CLOCK_PIN \
  SETUP_MARGIN HOLD_MARGIN
CHECK_SETTINGS = REPEATER_CELLS PHYSICAL_CELLS CLOCK_PORTS EQUIV_HOLD EQUIV_SECONDS BLACKBOXES RTL_FILES
STAGE_ORDER = SPARE_INPUT PLACE_INPUT CLOCK_INPUT FINISH_INPUT
FLOW_SETTINGS = LEVEL RESULTS THREADS SDC_FILE $(STAGE_ORDER) $(CONSTRAINT_SETTINGS) $(KIT_SETTINGS) $(FLOORPLAN_SETTINGS) $(GRID_SETTINGS) $(SWAP_SETTINGS) \
  $(PLACE_SETTINGS) $(STITCH_SETTINGS) $(SPARE_SETTINGS) $(CLOCK_SETTINGS) $(ROUTE_SETTINGS) $(CLOCK_ECO_SETTINGS) $(FINISH_SETTINGS) \
  $(CHECK_SETTINGS)
export $(FLOW_SETTINGS)
values = $(foreach setting,$(1),$($(setting)))

# Another level's make gets this make's flags (dry run, keep going, silent) but none of its variables, since those
# belong to this level. In a dry run the sign-off command is echoed, as make does with the recipes.
make_flags = $(filter-out -% %=%,$(firstword $(MAKEFLAGS)))
level_make = env -u MAKEFLAGS $(addprefix -u ,$(FLOW_SETTINGS)) $(MAKE) $(addprefix -,$(make_flags)) --no-print-directory BUILD=$(BUILD)
dry_run = $(if $(findstring n,$(make_flags)),echo)

# A stage reruns only when the content of its inputs or the value of its settings changed.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; echo '$(COMMON_SETTINGS)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
@mkdir -p $(LOGS)
@echo "$(LEVEL): $(2)"
@start=$$(date +%s); $(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; echo "$(LEVEL): $(2) failed, see $(LOGS)/$(2).log"; exit 1; }; \
  echo "$(LEVEL): $(2) took $$(( $$(date +%s) - start )) s"
endef

NETLIST = $(RESULTS)/synth/$(LEVEL).v
# every stage reads the macros' and partitions' views, so a changed view redoes it
STAGE_SCRIPTS = flow/common.tcl $(LAYOUT_HOOKS) $(SDC_FILE) $(MACRO_LEFS) $(MACRO_LIBS) $(FAST_MACRO_LIBS)
COMMON_SETTINGS = $(THREADS) $(call values,$(KIT_SETTINGS) $(CONSTRAINT_SETTINGS))
export LAYOUT_HOOKS VIEW_HOOKS

.PHONY: synth floorplan grid scan global_place place cts global_route route final gds layout abstract picture equiv check \
  check-faults versions FORCE
synth: $(NETLIST)
floorplan: $(RESULTS)/floorplan.odb
grid: $(RESULTS)/grid.odb
scan: $(RESULTS)/scan.odb
global_place: $(RESULTS)/global_place.odb
place: $(RESULTS)/$(CLOCK_INPUT).odb
cts: $(RESULTS)/cts.odb
global_route: $(RESULTS)/global_route.odb
route: $(RESULTS)/route.odb
final: $(RESULTS)/final.odb
gds: $(RESULTS)/final.gds
layout: $(RESULTS)/final.gds $(RESULTS)/final.png

$(RESULTS)/synth.stamp: $(SYNTH_SOURCES) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(DONT_USE) $(BLACKBOXES) $(KIT_MACRO_LIBS))
$(NETLIST): $(RESULTS)/synth.stamp
	$(call run,env DESIGN=$(LEVEL) RESULTS=$(RESULTS)/synth SYNTH_LIBS="$(call corner_libs,SS,$(THRESHOLDS))" MACRO_LIBS="$(KIT_MACRO_LIBS)" DONT_USE="$(DONT_USE)" BLACKBOXES="$(BLACKBOXES)" RTL_FILES="$(RTL_FILES)" $(SYNTHESIZE),synth)

# the top's layout starts from the views of its placed partitions
.PHONY: partition-views
partition-views:
	@for partition in $(PARTITIONS); do \
	  $(level_make) LEVEL=$$partition $(if $(REVISION),REVISION=$(REVISION)) abstract || exit 1; \
	done

$(RESULTS)/measure.stamp: $(NETLIST) $(if $(PARTITIONS),partition-views) FORCE
	$(call stamp,$(NETLIST) $(PARTITION_VIEWS) flow/common.tcl flow/measure.tcl,$(SITE))
$(RESULTS)/measure.json: $(RESULTS)/measure.stamp
	$(call run,env NETLIST=$(NETLIST) $(PLACE_ROUTE) flow/measure.tcl,measure)

$(RESULTS)/plan.stamp: $(RESULTS)/measure.json FORCE
	$(call stamp,$(RESULTS)/measure.json flow/floorplan.py,$(call values,$(FLOORPLAN_SETTINGS)))
$(RESULTS)/floorplan_plan.tcl: $(RESULTS)/plan.stamp
	$(call run,python3 flow/floorplan.py $(RESULTS)/measure.json $@,plan)

$(RESULTS)/floorplan.stamp: $(NETLIST) $(RESULTS)/floorplan_plan.tcl FORCE
	$(call stamp,$(NETLIST) $(RESULTS)/floorplan_plan.tcl $(STAGE_SCRIPTS) flow/floorplan.tcl,$(TRACKS))
$(RESULTS)/floorplan.odb: $(RESULTS)/floorplan.stamp
	$(call run,env NETLIST=$(NETLIST) $(PLACE_ROUTE) flow/floorplan.tcl,floorplan)

$(RESULTS)/grid.stamp: $(RESULTS)/floorplan.odb FORCE
	$(call stamp,$(RESULTS)/floorplan.odb $(STAGE_SCRIPTS) flow/grid.tcl $(GRID) $(if $(CORRIDOR_SETTINGS),flow/corridor.tcl),$(call values,$(GRID_SETTINGS) MACRO_HALO))
$(RESULTS)/grid.odb: $(RESULTS)/grid.stamp
	$(call run,$(PLACE_ROUTE) flow/grid.tcl,grid)

$(RESULTS)/scan.stamp: $(RESULTS)/grid.odb FORCE
	$(call stamp,$(RESULTS)/grid.odb $(STAGE_SCRIPTS) flow/scan_swap.tcl,$(call values,$(SWAP_SETTINGS)))
$(RESULTS)/scan.odb: $(RESULTS)/scan.stamp
	$(call run,$(PLACE_ROUTE) flow/scan_swap.tcl,scan_swap)

$(RESULTS)/global_place.stamp: $(RESULTS)/scan.odb FORCE
	$(call stamp,$(RESULTS)/scan.odb $(STAGE_SCRIPTS) flow/global_place.tcl,$(call values,$(PLACE_SETTINGS)))
$(RESULTS)/global_place.odb: $(RESULTS)/global_place.stamp
	$(call run,$(PLACE_ROUTE) flow/global_place.tcl,global_place)

$(RESULTS)/scan_stitch.stamp: $(RESULTS)/global_place.odb FORCE
	$(call stamp,$(RESULTS)/global_place.odb $(STAGE_SCRIPTS) flow/scan_stitch.tcl,$(call values,$(STITCH_SETTINGS)))
$(RESULTS)/scan_stitch.odb: $(RESULTS)/scan_stitch.stamp
	$(call run,$(PLACE_ROUTE) flow/scan_stitch.tcl,scan_stitch)

$(RESULTS)/spares.stamp: $(RESULTS)/$(SPARE_INPUT).odb FORCE
	$(call stamp,$(RESULTS)/$(SPARE_INPUT).odb $(STAGE_SCRIPTS) flow/spares.tcl,$(call values,$(SPARE_SETTINGS)))
$(RESULTS)/spares.odb: $(RESULTS)/spares.stamp
	$(call run,$(PLACE_ROUTE) flow/spares.tcl,spares)

$(RESULTS)/placed.stamp: $(RESULTS)/$(PLACE_INPUT).odb FORCE
	$(call stamp,$(RESULTS)/$(PLACE_INPUT).odb $(STAGE_SCRIPTS) flow/detail_place.tcl,$(call values,$(PLACE_SETTINGS)))
$(RESULTS)/placed.odb: $(RESULTS)/placed.stamp
	$(call run,$(PLACE_ROUTE) flow/detail_place.tcl,detail_place)

$(RESULTS)/cts.stamp: $(RESULTS)/$(CLOCK_INPUT).odb FORCE
	$(call stamp,$(RESULTS)/$(CLOCK_INPUT).odb $(FAST_MACRO_LIBS) $(STAGE_SCRIPTS) flow/clock_tree.tcl,$(call values,$(CLOCK_SETTINGS)))
$(RESULTS)/cts.odb: $(RESULTS)/cts.stamp
	$(call run,$(PLACE_ROUTE) flow/clock_tree.tcl,clock_tree)

$(RESULTS)/global_route.stamp: $(RESULTS)/cts.odb FORCE
	$(call stamp,$(RESULTS)/cts.odb $(STAGE_SCRIPTS) flow/global_route.tcl,$(call values,$(ROUTE_SETTINGS)))
$(RESULTS)/global_route.odb: $(RESULTS)/global_route.stamp
	$(call run,$(PLACE_ROUTE) flow/global_route.tcl,global_route)

$(RESULTS)/route.stamp: $(RESULTS)/global_route.odb FORCE
	$(call stamp,$(RESULTS)/global_route.odb $(STAGE_SCRIPTS) flow/detail_route.tcl,$(call values,$(ROUTE_SETTINGS)))
$(RESULTS)/route.odb: $(RESULTS)/route.stamp
	$(call run,$(PLACE_ROUTE) flow/detail_route.tcl,detail_route)

# resized tree buffers, where the level lists them, between routing and fill
$(RESULTS)/clock_eco.stamp: $(RESULTS)/route.odb FORCE
	$(call stamp,$(RESULTS)/route.odb $(STAGE_SCRIPTS) flow/clock_eco.tcl,$(call values,$(ROUTE_SETTINGS) CLOCK_RESIZES))
$(RESULTS)/clock_eco.odb: $(RESULTS)/clock_eco.stamp
	$(call run,$(PLACE_ROUTE) flow/clock_eco.tcl,clock_eco)

$(RESULTS)/final.stamp: $(RESULTS)/$(FINISH_INPUT).odb FORCE
	$(call stamp,$(RESULTS)/$(FINISH_INPUT).odb $(STAGE_SCRIPTS) flow/finish.tcl,$(call values,$(FINISH_SETTINGS)))
$(RESULTS)/final.odb: $(RESULTS)/final.stamp
	$(call run,$(PLACE_ROUTE) flow/finish.tcl,finish)

# GDS from the final DEF, each cell's layout taken from the kit's or a partition's GDS
$(RESULTS)/final.gds: $(RESULTS)/final.odb flow/stream.py $(PARTITION_GDS)
	$(call run,python3 flow/stream.py --def $(RESULTS)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) $(PARTITION_GDS) --out $@,stream)

# supply feed points of the top for the drop analysis, committed beside its configuration
.PHONY: bumps
bumps: $(RESULTS)/final.odb flow/bumps.py
	python3 flow/bumps.py --def $(RESULTS)/final.def --layer $(BUMP_LAYER) --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) \
	  --out signoff/$(LEVEL)_bumps.toml

# abstract and timing views of a level, from its routed database and the sign-off's extraction of it, which a
# parasitics run of the sign-off command writes into a folder of its own
VIEW_PARASITICS = $(BUILD)/parasitics
$(VIEW_PARASITICS)/$(CONFIG)/parasitics/SS.spef: $(RESULTS)/final.gds
	$(call run,$(SIGNOFF) run signoff/$(CONFIG).toml --only parasitics --out $(VIEW_PARASITICS)/$(CONFIG),view_parasitics)
VIEW_SPEFS = $(foreach corner,SS FF TT,$(VIEW_PARASITICS)/$(CONFIG)/parasitics/$(corner).spef)
$(VIEW_PARASITICS)/$(CONFIG)/parasitics/FF.spef $(VIEW_PARASITICS)/$(CONFIG)/parasitics/TT.spef: $(VIEW_PARASITICS)/$(CONFIG)/parasitics/SS.spef

abstract: $(RESULTS)/$(LEVEL)_slow.lib $(RESULTS)/$(LEVEL)_fast.lib $(RESULTS)/$(LEVEL)_typical.lib
$(RESULTS)/abstract.stamp: $(RESULTS)/final.odb $(VIEW_SPEFS) FORCE
	$(call stamp,$(RESULTS)/final.odb $(VIEW_SPEFS) $(STAGE_SCRIPTS) $(VIEW_HOOKS) flow/abstract.tcl,$(FAST_LIBS) $(TYPICAL_LIBS) $(FAST_MACRO_LIBS) $(TYPICAL_MACRO_LIBS))
$(RESULTS)/$(LEVEL)_slow.lib: $(RESULTS)/abstract.stamp
	$(call run,env VIEW_CORNER=slow VIEW_SPEF=$(VIEW_PARASITICS)/$(CONFIG)/parasitics/SS.spef TIMING_VIEW=1 $(PLACE_ROUTE) flow/abstract.tcl,abstract_slow)
$(RESULTS)/$(LEVEL)_fast.lib: $(RESULTS)/abstract.stamp
	$(call run,env VIEW_CORNER=fast VIEW_SPEF=$(VIEW_PARASITICS)/$(CONFIG)/parasitics/FF.spef TIMING_LIBS="$(FAST_LIBS)" MACRO_LIBS="$(FAST_MACRO_LIBS)" TIMING_VIEW=1 $(PLACE_ROUTE) flow/abstract.tcl,abstract_fast)
$(RESULTS)/$(LEVEL)_typical.lib: $(RESULTS)/abstract.stamp
	$(call run,env VIEW_CORNER=typical VIEW_SPEF=$(VIEW_PARASITICS)/$(CONFIG)/parasitics/TT.spef TIMING_LIBS="$(TYPICAL_LIBS)" MACRO_LIBS="$(TYPICAL_MACRO_LIBS)" TIMING_VIEW=1 $(PLACE_ROUTE) flow/abstract.tcl,abstract_typical)

# timing ECO of revision B0 on the routed A0 database, at the B0 core period and with SLVT cells free; the top
# takes the B0 views of its partitions
ECO_PERIOD = 888.9
# about 1% of the period in hand for the sign-off's extraction
ECO_SETUP_MARGIN = 10
# the ECO keeps the hold margin of A0, which its changes may take from a few ends
ECO_HOLD_MARGIN = $(HOLD_MARGIN)
ECO_THRESHOLDS = $(THRESHOLDS) SL
ECO_RESULTS = $(RESULTS)/b0
ECO_LEFS = $(foreach vt,$(filter-out $(THRESHOLDS),$(ECO_THRESHOLDS)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_CELL_LEFS = $(CELL_LEFS) $(ECO_LEFS)
ECO_CELL_GDS = $(foreach vt,$(ECO_THRESHOLDS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ECO_SLOW_LIBS = $(call corner_libs,SS,$(ECO_THRESHOLDS))
ECO_FAST_LIBS = $(call corner_libs,FF,$(ECO_THRESHOLDS))
ECO_TYPICAL_LIBS = $(call corner_libs,TT,$(ECO_THRESHOLDS))
eco_views = $(KIT_MACRO_LIBS) $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/b0/$(partition)_$(1).lib)
ECO_PARTITION_VIEWS = $(foreach partition,$(PARTITIONS),$(foreach corner,slow fast typical,$(BUILD)/$(partition)/b0/$(partition)_$(corner).lib))
ECO_PARTITION_GDS = $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/b0/final.gds)
ECO_ENV = CORE_PERIOD=$(ECO_PERIOD) SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_LEFS="$(ECO_LEFS)" SLOW_LIBS="$(ECO_SLOW_LIBS)" FAST_LIBS="$(ECO_FAST_LIBS)" \
  MACRO_LIBS="$(call eco_views,slow)" FAST_MACRO_LIBS="$(call eco_views,fast)"

.PHONY: eco eco-abstract eco-partition-views
eco: $(ECO_RESULTS)/final.gds $(ECO_RESULTS)/final.png

eco-partition-views:
	@for partition in $(PARTITIONS); do \
	  $(level_make) LEVEL=$$partition eco-abstract || exit 1; \
	done

$(ECO_RESULTS)/eco.stamp: $(RESULTS)/final.odb $(if $(PARTITIONS),eco-partition-views) FORCE
	$(call stamp,$(RESULTS)/final.odb $(ECO_PARTITION_VIEWS) $(STAGE_SCRIPTS) flow/eco.tcl,$(ECO_PERIOD) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_THRESHOLDS) $(call values,$(ROUTE_SETTINGS) FINISH_SETTINGS))
$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/eco.stamp
	$(call run,env $(ECO_ENV) ECO_RESULTS=$(ECO_RESULTS) $(PLACE_ROUTE) flow/eco.tcl,eco)

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.odb flow/stream.py $(ECO_PARTITION_GDS)
	$(call run,python3 flow/stream.py --def $(ECO_RESULTS)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(ECO_CELL_LEFS) $(MACRO_LEFS) --gds $(ECO_CELL_GDS) $(ECO_PARTITION_GDS) --out $@,eco_stream)

# B0 views of a level, one corner a session
ECO_VIEW_SPEFS = $(foreach corner,SS FF TT,$(VIEW_PARASITICS)/$(LEVEL)_b0/parasitics/$(corner).spef)
$(VIEW_PARASITICS)/$(LEVEL)_b0/parasitics/SS.spef: $(ECO_RESULTS)/final.gds
	$(call run,$(SIGNOFF) run signoff/$(LEVEL)_b0.toml --only parasitics --out $(VIEW_PARASITICS)/$(LEVEL)_b0,eco_view_parasitics)
$(VIEW_PARASITICS)/$(LEVEL)_b0/parasitics/FF.spef $(VIEW_PARASITICS)/$(LEVEL)_b0/parasitics/TT.spef: $(VIEW_PARASITICS)/$(LEVEL)_b0/parasitics/SS.spef

eco-abstract: $(foreach corner,slow fast typical,$(ECO_RESULTS)/$(LEVEL)_$(corner).lib)
$(ECO_RESULTS)/abstract.stamp: $(ECO_RESULTS)/final.odb $(ECO_VIEW_SPEFS) FORCE
	$(call stamp,$(ECO_RESULTS)/final.odb $(ECO_VIEW_SPEFS) $(STAGE_SCRIPTS) $(VIEW_HOOKS) flow/abstract.tcl,$(ECO_PERIOD) $(ECO_THRESHOLDS))
$(ECO_RESULTS)/$(LEVEL)_slow.lib: $(ECO_RESULTS)/abstract.stamp
	$(call run,env RESULTS=$(ECO_RESULTS) CORE_PERIOD=$(ECO_PERIOD) VIEW_CORNER=slow VIEW_SPEF=$(VIEW_PARASITICS)/$(LEVEL)_b0/parasitics/SS.spef TIMING_LIBS="$(ECO_SLOW_LIBS)" MACRO_LIBS="$(call eco_views,slow)" TIMING_VIEW=1 $(PLACE_ROUTE) flow/abstract.tcl,eco_abstract_slow)
$(ECO_RESULTS)/$(LEVEL)_fast.lib: $(ECO_RESULTS)/abstract.stamp
	$(call run,env RESULTS=$(ECO_RESULTS) CORE_PERIOD=$(ECO_PERIOD) VIEW_CORNER=fast VIEW_SPEF=$(VIEW_PARASITICS)/$(LEVEL)_b0/parasitics/FF.spef TIMING_LIBS="$(ECO_FAST_LIBS)" MACRO_LIBS="$(call eco_views,fast)" TIMING_VIEW=1 $(PLACE_ROUTE) flow/abstract.tcl,eco_abstract_fast)
$(ECO_RESULTS)/$(LEVEL)_typical.lib: $(ECO_RESULTS)/abstract.stamp
	$(call run,env RESULTS=$(ECO_RESULTS) CORE_PERIOD=$(ECO_PERIOD) VIEW_CORNER=typical VIEW_SPEF=$(VIEW_PARASITICS)/$(LEVEL)_b0/parasitics/TT.spef TIMING_LIBS="$(ECO_TYPICAL_LIBS)" MACRO_LIBS="$(call eco_views,typical)" TIMING_VIEW=1 $(PLACE_ROUTE) flow/abstract.tcl,eco_abstract_typical)

# The top's hand-off LEF blocks the layers below the keep-out's floor whole but for the keep-out, and gives the
# exact shapes of the layers above it, so that the SoC sees the free tracks to its monitor.
ifneq ($(PARTITIONS),)
abstract: $(RESULTS)/$(LEVEL).lef
eco-abstract: $(ECO_RESULTS)/$(LEVEL).lef
handoff_lef = python3 flow/handoff_lef.py --bloated $(1)/$(LEVEL)_bloated.lef --shapes $(1)/$(LEVEL)_shapes.lef \
  --def $(1)/final.def --tech $(TECH_LEF) --out $(1)/$(LEVEL).lef
$(RESULTS)/$(LEVEL).lef: $(RESULTS)/$(LEVEL)_slow.lib flow/handoff_lef.py
	$(call run,$(call handoff_lef,$(RESULTS)),handoff_lef)
$(ECO_RESULTS)/$(LEVEL).lef: $(ECO_RESULTS)/$(LEVEL)_slow.lib flow/handoff_lef.py
	$(call run,$(call handoff_lef,$(ECO_RESULTS)),eco_handoff_lef)
endif

# hand-off views of a level: GDS, LEF, a Liberty view per corner, netlist with its scan chains and the source SDC, A0
# from $(RESULTS) and B0 from $(ECO_RESULTS): $(call handoff_views,FROM,TO). The B0 ECO does not stitch again, so
# both revisions take the chains of A0.
define handoff_views
@mkdir -p $(2)
cp $(1)/final.gds $(2)/$(LEVEL).gds
cp $(1)/$(LEVEL).lef $(foreach corner,slow typical fast,$(1)/$(LEVEL)_$(corner).lib) $(2)/
cp $(1)/final.v $(2)/$(LEVEL).v
cp $(RESULTS)/scan_chains.txt $(2)/$(LEVEL)_scan_chains.txt
cat $(SDC_FILE) > $(2)/$(LEVEL).sdc
endef

# views that only a level's sign-off run writes, from its folder under $(BUILD)/levels: the constraints of each
# mode and corner as the sign-off applied them, and the parasitics of each corner: $(call signoff_views,RUN,TO)
SIGNOFF_MODES = func shift
SIGNOFF_CORNERS = SS:slow TT:typical FF:fast
define signoff_views
@mkdir -p $(2)
for pair in $(SIGNOFF_CORNERS); do \
  for mode in $(SIGNOFF_MODES); do cp $(1)/timing/$$mode/$${pair%:*}/effective.sdc $(2)/$(LEVEL)_$${mode}_$${pair#*:}.sdc || exit 1; done; \
  cp $(1)/parasitics/$${pair%:*}.spef $(2)/$(LEVEL)_$${pair#*:}.spef || exit 1; \
done
endef

.PHONY: handoff handoff-b0 handoff-signoff handoff-signoff-b0
handoff: $(RESULTS)/final.gds abstract
	$(call handoff_views,$(RESULTS),$(BUILD)/handoff/$(CONFIG))
handoff-b0: $(ECO_RESULTS)/final.gds eco-abstract
	$(call handoff_views,$(ECO_RESULTS),$(BUILD)/handoff/$(LEVEL)_b0)
handoff-signoff:
	$(call signoff_views,$(BUILD)/levels/$(CONFIG),$(BUILD)/handoff/$(CONFIG))
handoff-signoff-b0:
	$(call signoff_views,$(BUILD)/levels/$(LEVEL)_b0,$(BUILD)/handoff/$(LEVEL)_b0)

# layout picture, drawn by OpenROAD from the DEF
OPENROAD ?= openroad
PICTURE_PIXELS ?= 600
PICTURE_STAGE ?= final
picture: $(RESULTS)/$(PICTURE_STAGE).png
$(RESULTS)/%.png: $(RESULTS)/%.odb flow/picture.tcl
	$(call run,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/$*.def PICTURE=$@ PICTURE_PIXELS=$(PICTURE_PIXELS) $(OPENROAD) -exit flow/picture.tcl,picture_$(subst /,_,$*))

# equivalence of the placed netlist with the RTL, scan held off
EQUIV_SECONDS = 1800
equiv: $(RESULTS)/equiv/passed
$(RESULTS)/equiv/passed: $(RESULTS)/placed.odb flow/equiv_netlist.tcl $(RTL_FILES)
	$(call run,env EQUIV_NETLIST=$(RESULTS)/placed_functional.v $(PLACE_ROUTE) flow/equiv_netlist.tcl,equiv_netlist)
	$(call run,$(EQUIVALENCE) $(RESULTS)/placed_functional.v $(RESULTS)/equiv,equiv)
	@touch $@

# floorplan and scan targets on the placed design
CHECK = $(OPENROAD) -python -exit scripts/check_floorplan.py
check: $(RESULTS)/placed.odb
	$(call run,$(CHECK) $(LEVEL) $(RESULTS)/placed.def < /dev/null,check_floorplan)
	@grep -h "^FAIL\|passed\|failed" $(LOGS)/check_floorplan.log

# the check must fail on a placed design with known faults
FAULTS = tests/cases/$(LEVEL)_floorplan_faults
check-faults: $(RESULTS)/placed.odb
	$(call run,env GOOD_DEF=$(RESULTS)/placed.def FAULTY_DEF=$(RESULTS)/faulty.def $(OPENROAD) -exit $(FAULTS).tcl,faults)
	@if $(CHECK) $(LEVEL) $(RESULTS)/faulty.def < /dev/null > $(LOGS)/check_faults.log 2>&1; then \
	  echo "the check passed a faulty floorplan"; exit 1; fi
	@while read -r name; do \
	  grep -q "^FAIL  $$name:" $(LOGS)/check_faults.log || { echo "the check missed: $$name"; exit 1; }; \
	done < $(FAULTS).expected
	@echo "the check found every planted fault"

# sign-off of sources, bench and constraints
SIGNOFF ?= signoff
EARLY_INPUT_lut_tile = $(RESULTS)/placed.def
EARLY_INPUT = $(or $(EARLY_INPUT_$(LEVEL)),$(NETLIST))
.PHONY: signoff-sources signoff-early signoff ci
SOURCE_CHECKS ?= lock,design,bench,coverage,mutants
signoff-sources:
	$(SIGNOFF) run signoff/$(LEVEL).toml --only $(SOURCE_CHECKS) --out $(BUILD)/sources/$(LEVEL)
# the bypass function's sources, the patched copy, under the configuration of A1
.PHONY: signoff-sources-bypass
signoff-sources-bypass: bypass-sources
	$(SIGNOFF) run signoff/zoom_top_a1.toml --only $(SOURCE_CHECKS) --out $(BUILD)/sources/zoom_top_a1
signoff-early: $(EARLY_INPUT)
	$(SIGNOFF) run signoff/$(CONFIG).toml --early $(EARLY_INPUT)

# every level to GDS and through sign-off, partitions first, then their views, then the top, then the own checks
# on the routed layouts, for A0 and the full-layer revision C0 side by side; then the same for the B0 ECO, and last
# the top's metal-only revisions A1 and B1. Each level's run keeps its own folder, which the top's configuration
# names, because a partition's run empties the default folders of the other partitions. The hand-off views that a
# run writes are collected right after it, whatever its verdict. A failed level does not stop the others. Runs that
# need no other's report go side by side, at most two of the top at once. The own checks of C0, whose trial global
# route of the top takes about an hour, run beside the B0 ECO and its sign-off.
SIGNOFF_LEVELS = lut_tile classifier zoom_top
PARTITION_LEVELS = lut_tile classifier
SIGNOFF_FLAGS ?=
ROUTED_CHECKS = LAYOUT_NAME=final SCAN_NETLIST_NAME=final.v FLAT_PARASITICS=$(BUILD)/levels
ECO_CHECKS = LAYOUT_NAME=b0/final SCAN_NETLIST_NAME=b0/final.v FLAT_PARASITICS=$(BUILD)/levels LEVEL_SUFFIX=_b0 \
  CORE_PERIOD=$(ECO_PERIOD)
# the full-layer revision C0, whose hand-off LEFs are compared with those of A0 and whose top is simulated from the
# bypass function
C0_CHECKS = LAYOUT_NAME=c0/final SCAN_NETLIST_NAME=c0/final.v SCAN_CHAIN_NAME=c0/scan_chains.txt FLAT_PARASITICS=$(BUILD)/levels \
  LEVEL_SUFFIX=_c0 VIEW_FOLDER=c0/ CORE_PERIOD=833.3 REVISION_CHECKS=check-lef-same CHECK_DIR=$(BUILD)/checks_c0 \
  PARTITION_LEFS="$(BUILD)/lut_tile/c0/lut_tile.lef $(BUILD)/classifier/c0/classifier.lef" RTL_FUNCTION=bypass
# the metal-only revisions of the top, on the partitions of A0 and of B0, both simulated from the bypass function
METAL_CHECKS_a1 = LAYOUT_NAME=final LAYOUT_NAME_zoom_top=a1/final SCAN_NETLIST_NAME=a1/final.v SCAN_CHAIN_NAME=a1/scan_chains.txt \
  PARTITION_NETLIST_NAME=final.v PARTITION_CHAIN_NAME=scan_chains.txt FLAT_PARASITICS=$(BUILD)/levels LEVEL_SUFFIX=_a1 \
  PARTITION_SUFFIX= VIEW_FOLDER=a1/ PARTITION_VIEW_FOLDER= RTL_FUNCTION=bypass
METAL_CHECKS_b1 = LAYOUT_NAME=b0/final LAYOUT_NAME_zoom_top=b1/final SCAN_NETLIST_NAME=b1/final.v SCAN_CHAIN_NAME=b1/scan_chains.txt \
  PARTITION_NETLIST_NAME=b0/final.v PARTITION_CHAIN_NAME=scan_chains.txt FLAT_PARASITICS=$(BUILD)/levels LEVEL_SUFFIX=_b1 \
  PARTITION_SUFFIX=_b0 VIEW_FOLDER=b1/ PARTITION_VIEW_FOLDER=b0/ CORE_PERIOD=$(ECO_PERIOD) RTL_FUNCTION=bypass
signoff:
	@failed=0; $(dry_run) mkdir -p $(BUILD); $(dry_run) rm -f $(BUILD)/signoff_failures; \
	run_signoff() { $(dry_run) $(SIGNOFF) run signoff/$$1.toml --out $(BUILD)/levels/$$1 $(SIGNOFF_FLAGS) || echo $$1 >> $(BUILD)/signoff_failures; }; \
	for level in $(PARTITION_LEVELS); do $(level_make) LEVEL=$$level layout handoff || exit 1; done; \
	for level in $(PARTITION_LEVELS); do $(level_make) LEVEL=$$level REVISION=c0 layout handoff || exit 1; done; \
	for level in $(PARTITION_LEVELS); do run_signoff $$level & run_signoff $${level}_c0 & done; wait; \
	for level in $(PARTITION_LEVELS); do \
	  $(level_make) LEVEL=$$level handoff-signoff || failed=$$((failed + 1)); \
	  $(level_make) LEVEL=$$level REVISION=c0 handoff-signoff || failed=$$((failed + 1)); \
	done; \
	$(level_make) LEVEL=zoom_top layout bumps handoff || exit 1; \
	$(level_make) LEVEL=zoom_top REVISION=c0 layout handoff || exit 1; \
	run_signoff zoom_top & run_signoff zoom_top_c0 & wait; \
	$(level_make) LEVEL=zoom_top handoff-signoff || failed=$$((failed + 1)); \
	$(level_make) LEVEL=zoom_top REVISION=c0 handoff-signoff || failed=$$((failed + 1)); \
	$(level_make) -f tests/checks.mk own-checks-all $(ROUTED_CHECKS) || failed=$$((failed + 1)); \
	{ $(level_make) -f tests/checks.mk own-checks-all $(C0_CHECKS) > $(BUILD)/c0_checks.log 2>&1; } & c0_checks=$$!; \
	for level in $(PARTITION_LEVELS); do $(level_make) LEVEL=$$level eco handoff-b0 || exit 1; done; \
	runs=; for level in $(PARTITION_LEVELS); do run_signoff $${level}_b0 & runs="$$runs $$!"; done; wait $$runs; \
	for level in $(PARTITION_LEVELS); do $(level_make) LEVEL=$$level handoff-signoff-b0 || failed=$$((failed + 1)); done; \
	$(level_make) LEVEL=zoom_top eco handoff-b0 || exit 1; \
	run_signoff zoom_top_b0; \
	$(level_make) LEVEL=zoom_top handoff-signoff-b0 || failed=$$((failed + 1)); \
	$(level_make) -f tests/checks.mk own-checks-all $(ECO_CHECKS) || failed=$$((failed + 1)); \
	for level in $(SIGNOFF_LEVELS); do \
	  $(level_make) -f tests/checks.mk check-eco-limits LEVEL=$$level || failed=$$((failed + 1)); \
	done; \
	for revision in $(METAL_REVISIONS); do $(level_make) LEVEL=zoom_top handoff-$$revision || exit 1; done; \
	runs=; for revision in $(METAL_REVISIONS); do run_signoff zoom_top_$$revision & runs="$$runs $$!"; done; wait $$runs; \
	for revision in $(METAL_REVISIONS); do $(level_make) LEVEL=zoom_top handoff-signoff-$$revision || failed=$$((failed + 1)); done; \
	$(level_make) -f tests/checks.mk own-checks-metal LEVEL=zoom_top $(METAL_CHECKS_a1) || failed=$$((failed + 1)); \
	$(level_make) -f tests/checks.mk own-checks-metal LEVEL=zoom_top $(METAL_CHECKS_b1) || failed=$$((failed + 1)); \
	wait $$c0_checks || failed=$$((failed + 1)); cat $(BUILD)/c0_checks.log; \
	failed=$$((failed + $$(cat $(BUILD)/signoff_failures 2>/dev/null | wc -l))); \
	echo "sign-off: $$failed failed among the levels of A0, C0, B0, A1 and B1 and their own checks"; test $$failed -eq 0

# the own checks alone, on the routed layouts and the parasitics of the last sign-off, A0, C0 and then B0
.PHONY: own-checks
own-checks:
	@failed=0; \
	$(level_make) -f tests/checks.mk own-checks-all $(ROUTED_CHECKS) || failed=1; \
	$(level_make) -f tests/checks.mk own-checks-all $(C0_CHECKS) || failed=1; \
	$(level_make) -f tests/checks.mk own-checks-all $(ECO_CHECKS) || failed=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(level_make) -f tests/checks.mk check-eco-limits LEVEL=$$level || failed=1; \
	done; \
	test $$failed -eq 0

CI_STEPS = \
  "signoff-sources LEVEL=lut_tile" "signoff-sources LEVEL=classifier" "signoff-sources LEVEL=zoom_top" \
  "signoff-sources-bypass LEVEL=zoom_top" \
  "place LEVEL=lut_tile" "equiv LEVEL=lut_tile" \
  "signoff-early LEVEL=lut_tile" "signoff-early LEVEL=classifier" "signoff-early LEVEL=zoom_top" \
  "place LEVEL=lut_tile REVISION=c0" "signoff-early LEVEL=lut_tile REVISION=c0" \
  "signoff-early LEVEL=classifier REVISION=c0" "signoff-early LEVEL=zoom_top REVISION=c0" \
  "check LEVEL=lut_tile" "check-faults LEVEL=lut_tile"
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== make $$step"; \
	  if $(level_make) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== failed: make $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# hold buffers of the routed level by the pins that their trees end at, with each end's hold slack before repair,
# and the flow's hold slack against that of the level's last sign-off run
HOLD_TABLE = $(BUILD)/hold_table/$(LEVEL)
.PHONY: hold-table
hold-table: $(RESULTS)/final.odb
	$(call run,env HOLD_LAYOUT=final HOLD_SPEF=$(RESULTS)/final.spef HOLD_REPORTS=$(HOLD_TABLE) $(PLACE_ROUTE) scripts/hold_table.tcl,hold_table)
	python3 scripts/hold_table.py --tables $(HOLD_TABLE) --signoff $(BUILD)/levels/$(LEVEL) --margin $(HOLD_MARGIN) --level $(LEVEL)

# a script of one's own in the level's settings, to look into a stage
.PHONY: session
session:
	$(PLACE_ROUTE) $(SCRIPT)

versions:
	@$(TOOL_VERSIONS)

.PHONY: clean
clean:
	rm -rf $(RESULTS)

FORCE:
include flow/bypass.mk
