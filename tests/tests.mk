# Project checks

.PHONY: model-check bist-fault-test reset-x-test own-tests bist-fault-broken reset-x-broken

own-tests: model-check bist-fault-test reset-x-test latency-test

OWN_BUILD := build/own_tests
ASAP7_SEQ_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# RTL_OVERRIDE names replacement files, each standing in for the rtl/ file of the same name.
# Runs with a replacement build in their own folders, so the plain build stays valid.
RTL_OVERRIDE ?=
OWN_RTL := rtl/atn_pkg.sv $(filter-out rtl/atn_pkg.sv $(addprefix rtl/,$(notdir $(RTL_OVERRIDE))),$(sort $(wildcard rtl/*.sv))) $(RTL_OVERRIDE)
OWN_VARIANT := $(if $(strip $(RTL_OVERRIDE)),override,rtl)

# Simulators print their own lines after the bench's verdict, so these are dropped before the last line is read.
own_verdict = grep -v -e '^- ' -e '\$$finish called at' $(1) | tail -n 1

# Reference model and SRAM model
# The model's generated cases live in tests/cases, hence the second include folder.
model-check:
	@mkdir -p $(OWN_BUILD)/model build/model
	@echo "model-check: building the reference model check"
	@verilator --binary --timing -j 4 --top-module atn_model_check -Itests/model -Itests/cases --Mdir build/model/obj rtl/atn_pkg.sv model/atn_model_pkg.sv tests/model/atn_model_check.sv \
	  > $(OWN_BUILD)/model/model_build.log 2>&1 || { tail -n 30 $(OWN_BUILD)/model/model_build.log; echo "model-check: FAIL, reference model check did not build"; exit 1; }
	@set -o pipefail; build/model/obj/Vatn_model_check | tee $(OWN_BUILD)/model/model.log
	@test "$$($(call own_verdict,$(OWN_BUILD)/model/model.log))" = "MODEL PASS" || { echo "model-check: FAIL, reference model"; exit 1; }
	@echo "model-check: building the SRAM model check"
	@verilator --binary --timing -j 4 --top-module fakeram_check --Mdir build/model/ram_obj model/fakeram7_2048x39.sv tests/model/fakeram_check.sv \
	  > $(OWN_BUILD)/model/ram_build.log 2>&1 || { tail -n 30 $(OWN_BUILD)/model/ram_build.log; echo "model-check: FAIL, SRAM model check did not build"; exit 1; }
	@set -o pipefail; build/model/ram_obj/Vfakeram_check | tee $(OWN_BUILD)/model/ram.log
	@test "$$($(call own_verdict,$(OWN_BUILD)/model/ram.log))" = "RAM PASS" || { echo "model-check: FAIL, SRAM model"; exit 1; }
	@echo "model-check: PASS"

# Memory BIST against planted SRAM faults
BIST_BUILD := $(OWN_BUILD)/bist_fault/$(OWN_VARIANT)

# Build both memory models at once, two threads each
BIST_THREADS := 2
BIST_GOOD_RUNS := none:pin none:control
BIST_FAULT_RUNS := stuck0:control stuck1:pin alias:control transition:pin
BIST_VERILATOR := verilator --binary --timing -j $(BIST_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module atn_bist_fault_tb

bist-fault-test:
	@mkdir -p $(BIST_BUILD)
	@echo "bist-fault-test: building with the good and the faulty SRAM model"
	@$(BIST_VERILATOR) --Mdir $(BIST_BUILD)/good $(OWN_RTL) model/fakeram7_2048x39.sv \
	  tests/cases/ICGx1_ASAP7_75t_L.v $(ASAP7_SEQ_CELLS) tests/bist_fault/atn_bist_fault_tb.sv \
	  > $(BIST_BUILD)/good_build.log 2>&1 & good=$$!; \
	$(BIST_VERILATOR) --Mdir $(BIST_BUILD)/faulty $(OWN_RTL) tests/cases/fakeram7_2048x39_faulty.sv \
	  tests/cases/ICGx1_ASAP7_75t_L.v $(ASAP7_SEQ_CELLS) tests/bist_fault/atn_bist_fault_tb.sv \
	  > $(BIST_BUILD)/faulty_build.log 2>&1 & faulty=$$!; \
	wait $$good || { grep -m 20 '%Error' $(BIST_BUILD)/good_build.log; echo "bist-fault-test: FAIL, good build"; wait $$faulty; exit 1; }; \
	wait $$faulty || { grep -m 20 '%Error' $(BIST_BUILD)/faulty_build.log; echo "bist-fault-test: FAIL, faulty build"; exit 1; }
	@failed=0; \
	for run in $(BIST_GOOD_RUNS) $(BIST_FAULT_RUNS); do \
	  fault=$${run%%:*}; start=$${run##*:}; \
	  if [ $$fault = none ]; then binary=$(BIST_BUILD)/good/Vatn_bist_fault_tb; else binary=$(BIST_BUILD)/faulty/Vatn_bist_fault_tb; fi; \
	  log=$(BIST_BUILD)/$${fault}_$${start}.log; \
	  $$binary +verilator+quiet +fault=$$fault +start=$$start > $$log 2>&1; \
	  grep -v '^- ' $$log; \
	  if [ "$$($(call own_verdict,$$log))" != "BIST FAULT PASS" ]; then failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bist-fault-test: FAIL, $$failed of $(words $(BIST_GOOD_RUNS) $(BIST_FAULT_RUNS)) runs"; exit 1; fi; \
	echo "bist-fault-test: PASS"

# The same runs on the unit's final netlist, with the tiles in RTL. The cell models and the
# netlist are those that the scan flush wrote from the unit's final database, so run
# scan-flush-unit on that database first.
BIST_GATE_SOURCE ?= build/scan_flush/atn_unit
BIST_GATE_BUILD := $(OWN_BUILD)/bist_fault/gate
BIST_GATE_FILES := $(BIST_GATE_SOURCE)/lvt_cells.v $(BIST_GATE_SOURCE)/rvt_wrappers.v $(BIST_GATE_SOURCE)/atn_unit.v
BIST_GATE_RTL := rtl/atn_pkg.sv $(filter-out rtl/atn_pkg.sv rtl/atn_unit.sv,$(sort $(wildcard rtl/*.sv)))
BIST_GATE_VERILATOR := verilator --binary --timing -j $(BIST_THREADS) --timescale 1ns/1ps -CFLAGS -O0 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module atn_bist_fault_tb

.PHONY: bist-fault-gate

bist-fault-gate:
	@for file in $(BIST_GATE_FILES); do test -s $$file || { echo "bist-fault-gate: FAIL, $$file is missing: run make scan-flush-unit"; exit 1; }; done
	@mkdir -p $(BIST_GATE_BUILD)
	@echo "bist-fault-gate: the unit's netlist $(BIST_GATE_SOURCE)/atn_unit.v, with the good and the faulty SRAM model"
	@for model in good faulty; do \
	  sram=model/fakeram7_2048x39.sv; test $$model = faulty && sram=tests/cases/fakeram7_2048x39_faulty.sv; \
	  $(BIST_GATE_VERILATOR) --Mdir $(BIST_GATE_BUILD)/$$model $(BIST_GATE_RTL) $(BIST_GATE_FILES) $(ASAP7_SEQ_CELLS) \
	    $$sram tests/bist_fault/atn_bist_fault_tb.sv > $(BIST_GATE_BUILD)/$${model}_build.log 2>&1 || \
	    { grep -m 20 '%Error' $(BIST_GATE_BUILD)/$${model}_build.log; echo "bist-fault-gate: FAIL, $$model build"; exit 1; }; \
	done
	@failed=0; \
	for run in $(BIST_GOOD_RUNS) $(BIST_FAULT_RUNS); do \
	  fault=$${run%%:*}; start=$${run##*:}; \
	  if [ $$fault = none ]; then binary=$(BIST_GATE_BUILD)/good/Vatn_bist_fault_tb; else binary=$(BIST_GATE_BUILD)/faulty/Vatn_bist_fault_tb; fi; \
	  log=$(BIST_GATE_BUILD)/$${fault}_$${start}.log; \
	  $$binary +verilator+quiet +fault=$$fault +start=$$start > $$log 2>&1; \
	  grep -v '^- ' $$log; \
	  if [ "$$($(call own_verdict,$$log))" != "BIST FAULT PASS" ]; then failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bist-fault-gate: FAIL, $$failed of $(words $(BIST_GOOD_RUNS) $(BIST_FAULT_RUNS)) runs"; exit 1; fi; \
	echo "bist-fault-gate: PASS"

# Control outputs after a reset from unknown state
RESET_BUILD := $(OWN_BUILD)/reset_x/$(OWN_VARIANT)

reset-x-test:
	@mkdir -p $(RESET_BUILD)
	@echo "reset-x-test: building with Icarus"
	@TMPDIR=/tmp iverilog -g2012 -s atn_reset_x_tb -o $(RESET_BUILD)/atn_reset_x_tb.vvp $(OWN_RTL) model/fakeram7_2048x39.sv \
	  tests/cases/ICGx1_ASAP7_75t_L.v $(ASAP7_SEQ_CELLS) tests/reset_x/atn_reset_x_tb.sv \
	  > $(RESET_BUILD)/build.log 2>&1 || { grep -v -e 'warning' -e '^ *:' -e 'constant selects' -e 'ifnone' $(RESET_BUILD)/build.log; echo "reset-x-test: FAIL, Icarus did not build the RTL"; exit 1; }
	@set -o pipefail; vvp -n $(RESET_BUILD)/atn_reset_x_tb.vvp | tee $(RESET_BUILD)/run.log
	@test "$$($(call own_verdict,$(RESET_BUILD)/run.log))" = "RESET X PASS" || { echo "reset-x-test: FAIL"; exit 1; }
	@echo "reset-x-test: PASS"

# Each check once more on a broken scratch copy of one RTL file, where it must fail
OWN_BROKEN := $(OWN_BUILD)/broken

# Let the BIST ignore every mismatch
bist-fault-broken:
	@mkdir -p $(OWN_BROKEN)
	@sed "s/^  assign mismatch = .*/  assign mismatch = 1'b0;/" rtl/atn_bist.sv > $(OWN_BROKEN)/atn_bist.sv
	@test "$$(diff rtl/atn_bist.sv $(OWN_BROKEN)/atn_bist.sv | grep -c '^>')" = 1 || { echo "bist-fault-broken: could not break the mismatch"; exit 1; }
	@echo "bist-fault-broken: the BIST compare is tied off in $(OWN_BROKEN)/atn_bist.sv"
	@set -o pipefail; if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bist-fault-test RTL_OVERRIDE="$(strip $(RTL_OVERRIDE) $(OWN_BROKEN)/atn_bist.sv)" 2>&1 | tee $(OWN_BROKEN)/bist_fault.log; then \
	  echo "bist-fault-broken: FAIL, the test passed on the broken BIST"; exit 1; fi
	@grep -q 'test_bist_fail 0, expected 1' $(OWN_BROKEN)/bist_fault.log || { echo "bist-fault-broken: FAIL, the test stopped for another reason"; exit 1; }
	@echo "bist-fault-broken: PASS, the test caught the broken BIST"

# Drop the reset of reg_ack
reset-x-broken:
	@mkdir -p $(OWN_BROKEN)
	@sed "0,/^      reg_ack_q <= 1'b0;$$/{//d}" rtl/atn_reg_bridge.sv > $(OWN_BROKEN)/atn_reg_bridge.sv
	@test "$$(diff rtl/atn_reg_bridge.sv $(OWN_BROKEN)/atn_reg_bridge.sv | grep -c '^<')" = 1 || { echo "reset-x-broken: could not remove the reset"; exit 1; }
	@echo "reset-x-broken: reg_ack_q has no reset in $(OWN_BROKEN)/atn_reg_bridge.sv"
	@set -o pipefail; if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x-test RTL_OVERRIDE="$(strip $(RTL_OVERRIDE) $(OWN_BROKEN)/atn_reg_bridge.sv)" 2>&1 | tee $(OWN_BROKEN)/reset_x.log; then \
	  echo "reset-x-broken: FAIL, the test passed without the reset"; exit 1; fi
	@grep -q 'reg_ack is unknown' $(OWN_BROKEN)/reset_x.log || { echo "reset-x-broken: FAIL, the test stopped for another reason"; exit 1; }
	@echo "reset-x-broken: PASS, the test caught the missing reset"
