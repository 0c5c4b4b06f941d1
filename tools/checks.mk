SIM_TOOL ?= poppy

# four-state run of a testbench from unknown values, with the cell models' timing left out
four_state_run = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps -nospecify
