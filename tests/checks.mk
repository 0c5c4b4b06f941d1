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

.PHONY: check-latency check-latency-faults check-reset-x check-reset-x-faults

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
