# Unit tests against the reference model, run from any directory

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/tb/unit
VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 3

# The engine runs on Icarus, so that an X from a RAM collision shows at the compare
IVERILOG := iverilog -g2012

# Point RTL_DIR and BUILD at a modified copy of the RTL to see the tests fail on it
RTL_DIR := $(ROOT)/rtl
UPDATE_RTL := $(RTL_DIR)/msdd_state_update.v $(RTL_DIR)/msdd_modulo_compare.v
BACKWARD_RTL := $(RTL_DIR)/msdd_backward.v $(UPDATE_RTL)
FORWARD_RTL := $(RTL_DIR)/msdd_forward.v $(UPDATE_RTL)
ENGINE_RTL := $(addprefix $(RTL_DIR)/,msdd_engine.v msdd_reference.v msdd_rotate.v \
  msdd_branch_metric.v msdd_forward.v msdd_backward.v msdd_state_update.v \
  msdd_modulo_compare.v msdd_corr_ram.v msdd_alpha_ram.v msdd_output.v msdd_reorder.v) \
  $(ROOT)/models/fakeregfile_64x64.v $(ROOT)/models/fakeregfile_128x64.v

.PHONY: all backward state_update forward engine mutants cases

all: state_update backward forward engine

state_update: $(BUILD)/state_update/sim
	cd $(ROOT) && $(BUILD)/state_update/sim | tee $(BUILD)/state_update.log
	grep "^UNIT " $(BUILD)/state_update.log | tail -n 1 | grep -qx "UNIT PASS"

backward: $(BUILD)/backward/sim
	cd $(ROOT) && $(BUILD)/backward/sim | tee $(BUILD)/backward.log
	grep "^UNIT " $(BUILD)/backward.log | tail -n 1 | grep -qx "UNIT PASS"

forward: $(BUILD)/forward/sim
	cd $(ROOT) && $(BUILD)/forward/sim | tee $(BUILD)/forward.log
	grep "^UNIT " $(BUILD)/forward.log | tail -n 1 | grep -qx "UNIT PASS"

engine: $(BUILD)/engine/sim
	cd $(ROOT) && vvp -n $(BUILD)/engine/sim | tee $(BUILD)/engine.log
	grep "^UNIT " $(BUILD)/engine.log | tail -n 1 | grep -qx "UNIT PASS"

$(BUILD)/state_update/sim: msdd_state_update_tb.sv $(UPDATE_RTL)
	mkdir -p $(BUILD)/state_update
	$(VERILATOR) --top-module msdd_state_update_tb --Mdir $(BUILD)/state_update -o sim $^

$(BUILD)/backward/sim: msdd_backward_tb.sv $(BACKWARD_RTL)
	mkdir -p $(BUILD)/backward
	$(VERILATOR) --top-module msdd_backward_tb --Mdir $(BUILD)/backward -o sim $^

$(BUILD)/forward/sim: msdd_forward_tb.sv $(FORWARD_RTL)
	mkdir -p $(BUILD)/forward
	$(VERILATOR) --top-module msdd_forward_tb --Mdir $(BUILD)/forward -o sim $^

$(BUILD)/engine/sim: msdd_engine_tb.sv $(ENGINE_RTL)
	mkdir -p $(BUILD)/engine
	$(IVERILOG) -s msdd_engine_tb -o $@ $^

# Sign-off survivors, each as a patch and the test that must fail on it. The target fails if
# any test still passes, or if a patch does not apply or a copy does not build.
MUTANT_DIR := $(ROOT)/tests/unit/mutants
MUTANTS := mutant_04_warmup_valid_inverted:engine mutant_26_warmup_valid_stuck_low:engine \
  mutant_12_segment_alpha_128:forward

mutants:
	@status=0; \
	for mutant in $(MUTANTS); do \
	  name=$${mutant%%:*}; test=$${mutant##*:}; copy=$(BUILD)/mutants/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(RTL_DIR) $$copy/rtl; \
	  if ! (cd $$copy && patch -p1 -s < $(MUTANT_DIR)/$$name.patch); then \
	    echo "$$name: patch does not apply"; status=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory $$test RTL_DIR=$$copy/rtl BUILD=$$copy > $$copy/make.log 2>&1; \
	  if grep "^UNIT " $$copy/$$test.log 2>/dev/null | tail -n 1 | grep -qx "UNIT FAIL"; then \
	    echo "$$name: caught by $$test"; \
	    grep -m 1 "^ERROR" $$copy/$$test.log; \
	    grep "^INFO" $$copy/$$test.log; \
	  else \
	    echo "$$name: NOT caught by $$test (see $$copy/make.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Vectors are committed; this rewrites them from the model
cases:
	python3 $(ROOT)/tests/gen_cases.py
