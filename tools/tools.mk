SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy

# synthesis: tools/synth.tcl takes its settings from the environment
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# place and route: one OpenROAD Tcl stage a call, with the tool's own steps as procedures
PLACE_ROUTE = $(PNR_TOOL) -exit
LAYOUT_HOOKS = tools/layout_hooks.tcl

# timing views: the router's timer set to time as the sign-off does
VIEW_HOOKS = tools/view_hooks.tcl

# equivalence of a netlist against the RTL
EQUIVALENCE = bash tools/equiv.sh

# four-state simulation
SIMULATE = $(SIM_TOOL) sim

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(EQUIV_TOOL) --version; $(SIM_TOOL) --version
