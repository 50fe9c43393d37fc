# Unit tests of the state-metric units against the reference model, run from any directory

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/tb/unit
VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 3

# Point RTL_DIR and BUILD at a modified copy of the RTL to see the tests fail on it
RTL_DIR := $(ROOT)/rtl
UPDATE_RTL := $(RTL_DIR)/msdd_state_update.v $(RTL_DIR)/msdd_modulo_compare.v
BACKWARD_RTL := $(RTL_DIR)/msdd_backward.v $(UPDATE_RTL)

.PHONY: all backward state_update cases

all: state_update backward

state_update: $(BUILD)/state_update/sim
	cd $(ROOT) && $(BUILD)/state_update/sim | tee $(BUILD)/state_update.log
	grep "^UNIT " $(BUILD)/state_update.log | tail -n 1 | grep -qx "UNIT PASS"

backward: $(BUILD)/backward/sim
	cd $(ROOT) && $(BUILD)/backward/sim | tee $(BUILD)/backward.log
	grep "^UNIT " $(BUILD)/backward.log | tail -n 1 | grep -qx "UNIT PASS"

$(BUILD)/state_update/sim: msdd_state_update_tb.sv $(UPDATE_RTL)
	mkdir -p $(BUILD)/state_update
	$(VERILATOR) --top-module msdd_state_update_tb --Mdir $(BUILD)/state_update -o sim $^

$(BUILD)/backward/sim: msdd_backward_tb.sv $(BACKWARD_RTL)
	mkdir -p $(BUILD)/backward
	$(VERILATOR) --top-module msdd_backward_tb --Mdir $(BUILD)/backward -o sim $^

# Vectors are committed; this rewrites them from the model
cases:
	python3 $(ROOT)/tests/gen_cases.py
