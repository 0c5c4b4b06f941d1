include tools/checks.mk

CHECK_DIR = build/checks
CHECK_RTL = rtl/zoom_pkg.sv $(sort $(filter-out rtl/zoom_pkg.sv,$(wildcard rtl/*.sv)))
SRAM_MODELS = $(wildcard sim/*.v)
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CLOCK_GATE_MODEL = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# the RTL, or a patched copy of it in a scratch folder: $(call check_rtl,FOLDER)
check_rtl = $(patsubst rtl/%,$(1)/%,$(CHECK_RTL))

define patched_copy
rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/
patch -s -p1 -d $(1) < tests/cases/$(2)
endef

.PHONY: check-latency check-latency-faults check-reset-x check-reset-x-faults check-scan-shift check-scan-shift-faults own-checks own-checks-faults

# window register to averaging register, in Verilator like the sign-off bench
VERILATOR ?= verilator
LATENCY_OPTIONS = --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique --timescale 1ns/1ps

define latency_run
rm -rf $(2)/obj
mkdir -p $(2)
$(VERILATOR) $(LATENCY_OPTIONS) --Mdir $(2)/obj --top-module latency_tb $(call check_rtl,$(1)) $(SRAM_MODELS) $(CLOCK_GATE_MODEL) tests/latency/latency_tb.sv > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

check-latency:
	$(call latency_run,rtl,$(CHECK_DIR)/latency)
	$(CHECK_DIR)/latency/obj/Vlatency_tb +verilator+rand+reset+2 +verilator+seed+1 > $(CHECK_DIR)/latency/run.log 2>&1 || { cat $(CHECK_DIR)/latency/run.log; exit 1; }
	@grep "^FIGURE\|^latency: PASS" $(CHECK_DIR)/latency/run.log

# every patch adds stages and must be caught with its own figure
check-latency-faults:
	@while read -r patch figure; do \
	  folder=$(CHECK_DIR)/$${patch%.patch}; \
	  echo "latency with $$patch"; \
	  $(MAKE) --no-print-directory -f tests/checks.mk latency-fault FAULT_DIR=$$folder FAULT_PATCH=$$patch || exit 1; \
	  if $$folder/obj/Vlatency_tb +verilator+rand+reset+2 +verilator+seed+1 > $$folder/run.log 2>&1; then \
	    echo "the latency check passed $$patch"; exit 1; fi; \
	  grep -q "^FIGURE latency_cycles $$figure$$" $$folder/run.log || { cat $$folder/run.log; echo "the latency check missed $$patch"; exit 1; }; \
	  grep "latency: FAIL" $$folder/run.log; \
	done < tests/cases/latency_faults.txt
	@echo "the latency check failed on every patch"

.PHONY: latency-fault
latency-fault:
	$(call patched_copy,$(FAULT_DIR),$(FAULT_PATCH))
	$(call latency_run,$(FAULT_DIR)/rtl,$(FAULT_DIR))

# four-state reset of the whole design in the simulator
define reset_x_run
mkdir -p $(2)
printf '%s\n' $(call check_rtl,$(1)) $(SRAM_MODELS) $(CLOCK_GATE_MODEL) tests/reset_x/reset_x_tb.sv > $(2)/files.f
endef

check-reset-x:
	$(call reset_x_run,rtl,$(CHECK_DIR)/reset_x)
	$(call four_state_run,$(CHECK_DIR)/reset_x/files.f,reset_x_tb) > $(CHECK_DIR)/reset_x/run.log 2>&1 || { grep "reset-x\|rror" $(CHECK_DIR)/reset_x/run.log; exit 1; }
	@grep "^reset-x: PASS" $(CHECK_DIR)/reset_x/run.log

# each patch removes a reset, and the check must name the output it leaves unknown
check-reset-x-faults:
	@while read -r patch output; do \
	  folder=$(CHECK_DIR)/$${patch%.patch}; \
	  echo "reset with $$patch"; \
	  $(MAKE) --no-print-directory -f tests/checks.mk reset-x-fault FAULT_DIR=$$folder FAULT_PATCH=$$patch || exit 1; \
	  if $(call four_state_run,$$folder/files.f,reset_x_tb) > $$folder/run.log 2>&1; then \
	    echo "the reset check passed $$patch"; exit 1; fi; \
	  grep "reset-x: FAIL $$output is unknown" $$folder/run.log || { cat $$folder/run.log; echo "the reset check missed $$patch"; exit 1; }; \
	done < tests/cases/reset_x_faults.txt
	@echo "the reset check failed on every patch"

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

scan_partition = --partition $(word 1,$(1)):$(word 2,$(1)):build/$(word 3,$(1))/$(SCAN_NETLIST_NAME):build/$(word 3,$(1))/$(SCAN_CHAIN_NAME)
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

own-checks: check-latency check-reset-x
	@for level in lut_tile classifier zoom_top; do \
	  $(MAKE) --no-print-directory -f tests/checks.mk check-scan-shift LEVEL=$$level || exit 1; \
	done

own-checks-faults: check-latency-faults check-reset-x-faults
	@for level in lut_tile classifier zoom_top; do \
	  $(MAKE) --no-print-directory -f tests/checks.mk check-scan-shift-faults LEVEL=$$level || exit 1; \
	done
