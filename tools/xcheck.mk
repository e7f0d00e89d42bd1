# Reset X-check in the simulator: four-state and random two-state starts, and a damaged copy that must fail

SIM_RUN ?= poppy sim

XCHECK_DIR := build/xcheck
XCHECK_LANES ?= 16 8
XCHECK_SEEDS ?= 1 2 3 4 5
XCHECK_THREADS ?= 4

XCHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_RTL = $(sort $(wildcard rtl/*.sv))
XCHECK_TB := tb/models/fakeram_256x64.sv tb/reset_xcheck_tb.sv

XCHECK_FLAGS = --top reset_xcheck_tb --timescale 1ns/1ps -nospecify \
    --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) -v $(XCHECK_CELLS)
XCHECK_RANDOM_START = --two-state=random:$(1) --two-state-module noise_cut_met

# Damage for the fault run: result_data keeps its unknown start value through reset
XCHECK_FAULT_FILE := rtl/result_unit.sv
XCHECK_FAULT_EDIT := s/result_data <= '0;/result_data <= result_data;/
XCHECK_FAULT_MESSAGE := unknown core output in clk_core cycle

.PHONY: xcheck xcheck-fault

xcheck:
	@test -f $(XCHECK_CELLS) || { echo "xcheck: cell models not found at $(XCHECK_CELLS)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@failed=0; \
	for lanes in $(XCHECK_LANES); do \
	  log=$(XCHECK_DIR)/four_state_lanes$$lanes.log; \
	  if $(SIM_RUN) $(XCHECK_FLAGS) -G LANES=$$lanes $(XCHECK_RTL) $(XCHECK_TB) > $$log 2>&1 \
	      && grep -q "XCHECK PASS" $$log; then \
	    echo "xcheck four-state, LANES=$$lanes: pass"; \
	  else \
	    echo "xcheck four-state, LANES=$$lanes: FAIL ($$log)"; failed=1; \
	  fi; \
	done; \
	for seed in $(XCHECK_SEEDS); do \
	  log=$(XCHECK_DIR)/random_start_seed$$seed.log; \
	  if $(SIM_RUN) $(XCHECK_FLAGS) $(call XCHECK_RANDOM_START,$$seed) \
	      $(XCHECK_RTL) $(XCHECK_TB) > $$log 2>&1 && grep -q "XCHECK PASS" $$log; then \
	    echo "xcheck random start, seed $$seed: pass"; \
	  else \
	    echo "xcheck random start, seed $$seed: FAIL ($$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The damaged run passes only if the bench stops it with its own unknown-output
# message, so that a compile error cannot count as a detected fault.
xcheck-fault:
	@test -f $(XCHECK_CELLS) || { echo "xcheck-fault: cell models not found at $(XCHECK_CELLS)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)/fault
	@sed "$(XCHECK_FAULT_EDIT)" $(XCHECK_FAULT_FILE) > $(XCHECK_DIR)/fault/$(notdir $(XCHECK_FAULT_FILE))
	@! cmp -s $(XCHECK_FAULT_FILE) $(XCHECK_DIR)/fault/$(notdir $(XCHECK_FAULT_FILE)) \
	    || { echo "xcheck-fault: the edit did not change $(XCHECK_FAULT_FILE)"; exit 1; }
	@log=$(XCHECK_DIR)/fault/four_state.log; \
	if $(SIM_RUN) $(XCHECK_FLAGS) $(filter-out $(XCHECK_FAULT_FILE),$(XCHECK_RTL)) \
	    $(XCHECK_DIR)/fault/$(notdir $(XCHECK_FAULT_FILE)) $(XCHECK_TB) > $$log 2>&1; then \
	  echo "xcheck-fault: FAIL, the damaged copy passed ($$log)"; exit 1; \
	elif grep -q "$(XCHECK_FAULT_MESSAGE)" $$log; then \
	  echo "xcheck-fault: pass, the damaged copy was caught:"; \
	  grep -m 1 "$(XCHECK_FAULT_MESSAGE)" $$log; \
	else \
	  echo "xcheck-fault: FAIL, the run failed without the expected message ($$log)"; exit 1; \
	fi
