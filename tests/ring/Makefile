# Three slices on one configuration ring, run from any directory

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TEST_DIR := $(ROOT)/tests/ring
BUILD := $(ROOT)/build/tb/ring
TESTBENCH := $(TEST_DIR)/msdd_ring_chain_tb.sv
MODELS := $(wildcard $(ROOT)/models/*.v)
IVERILOG := iverilog -g2012 -s msdd_ring_chain_tb

RTL_DIR := $(ROOT)/rtl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
FAULT_PATCH := $(TEST_DIR)/addressed_at_hop_one.patch

.PHONY: all fault

all: $(BUILD)/sim
	cd $(ROOT) && vvp -n $(BUILD)/sim | tee $(BUILD)/sim.log
	tail -n 1 $(BUILD)/sim.log | grep -qx "RING CHAIN PASS"

$(BUILD)/sim: $(TESTBENCH) $(MODELS) $(RTL_FILES)
	mkdir -p $(BUILD)
	$(IVERILOG) -o $@ $^

# The same test on a copy of the RTL with a planted fault must fail
fault:
	rm -rf $(BUILD)/fault
	mkdir -p $(BUILD)/fault
	cp -r $(RTL_DIR) $(BUILD)/fault/rtl
	cd $(BUILD)/fault && patch -p1 -s < $(FAULT_PATCH)
	$(IVERILOG) -o $(BUILD)/fault/sim $(TESTBENCH) $(MODELS) $(BUILD)/fault/rtl/*.v
	cd $(ROOT) && vvp -n $(BUILD)/fault/sim | tee $(BUILD)/fault/sim.log
	tail -n 1 $(BUILD)/fault/sim.log | grep -qx "RING CHAIN FAIL"
