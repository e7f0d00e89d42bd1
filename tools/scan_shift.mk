# Scan shift of a stitched netlist in the simulator, and damaged copies that must fail

SIM_RUN ?= poppy sim

SCAN_NETLIST ?= build/noise_cut_met/final.v
SCAN_DIR := build/scan
SCAN_THREADS ?= 4
SCAN_PCLK_DELAY ?= 2.5
SCAN_NAME = $(basename $(notdir $(SCAN_NETLIST)))

SCAN_CELLS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
SCAN_TB := tb/models/fakeram_256x64.sv tb/scan_shift_tb.sv

SCAN_FLAGS = --top scan_shift_tb --timescale 1ns/1ps -nospecify -G PCLK_DELAY=$(SCAN_PCLK_DELAY) \
    --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) $(addprefix -v ,$(SCAN_CELLS))

# The kit's cell models cover RVT only. LVT and SLVT cells share their logic, so the
# simulated copy of a netlist takes the RVT names.
SCAN_MAP_CELLS := sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g'

# Damage for the fault run: flop 800 of chain 3 skips the flop before it, and the first
# macro's chip enable is tied high
SCAN_BYPASS := 3:800
SCAN_BYPASS_MESSAGE := SCAN SHIFT ERROR chain 3:
SCAN_ENABLE_EDIT := 0,/\.ce_in\([^)]*\)/s//.ce_in(1'b1)/
SCAN_ENABLE_MESSAGE := chip enable is 1

.PHONY: scan-shift scan-shift-fault

scan-shift: $(SCAN_NETLIST) scripts/scan_chains.py $(SCAN_TB)
	@test -n "$(SCAN_CELLS)" || { echo "scan-shift: no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(SCAN_DIR)/$(SCAN_NAME).chains.f \
	    > $(SCAN_DIR)/$(SCAN_NAME).chains.rpt || { cat $(SCAN_DIR)/$(SCAN_NAME).chains.rpt; exit 1; }
	@cat $(SCAN_DIR)/$(SCAN_NAME).chains.rpt
	@$(SCAN_MAP_CELLS) $(SCAN_NETLIST) > $(SCAN_DIR)/$(SCAN_NAME).sim.v
	@log=$(SCAN_DIR)/$(SCAN_NAME).log; start=$$(date +%s); \
	if $(SIM_RUN) $(SCAN_FLAGS) -f $(SCAN_DIR)/$(SCAN_NAME).chains.f \
	    $(SCAN_DIR)/$(SCAN_NAME).sim.v $(SCAN_TB) > $$log 2>&1 && grep -q "SCAN SHIFT PASS" $$log; then \
	  grep "^chain\|^macros" $$log; \
	  echo "scan-shift $(SCAN_NETLIST): pass in $$(( $$(date +%s) - start )) s ($$log)"; \
	else \
	  grep "ERROR\|^chain\|^macros" $$log | head -40 || true; \
	  echo "scan-shift $(SCAN_NETLIST): FAIL ($$log)"; exit 1; \
	fi

# Each damaged run passes only if the bench stops it with its own message, so that a
# compile error cannot count as a detected fault. The expected chains come from the
# intact netlist.
scan-shift-fault: $(SCAN_NETLIST) scripts/scan_chains.py $(SCAN_TB)
	@test -n "$(SCAN_CELLS)" || { echo "scan-shift-fault: no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@mkdir -p $(SCAN_DIR)/fault
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(SCAN_DIR)/fault/$(SCAN_NAME).chains.f \
	    --bypass $(SCAN_BYPASS) --damaged $(SCAN_DIR)/fault/$(SCAN_NAME).bypass.v \
	    > $(SCAN_DIR)/fault/$(SCAN_NAME).chains.rpt || { cat $(SCAN_DIR)/fault/$(SCAN_NAME).chains.rpt; exit 1; }
	@$(SCAN_MAP_CELLS) $(SCAN_DIR)/fault/$(SCAN_NAME).bypass.v > $(SCAN_DIR)/fault/$(SCAN_NAME).bypass.sim.v
	@$(SCAN_MAP_CELLS) $(SCAN_NETLIST) | sed -E "$(SCAN_ENABLE_EDIT)" > $(SCAN_DIR)/fault/$(SCAN_NAME).enable.sim.v
	@if $(SCAN_MAP_CELLS) $(SCAN_NETLIST) | cmp -s - $(SCAN_DIR)/fault/$(SCAN_NAME).enable.sim.v; then \
	  echo "scan-shift-fault: the chip enable edit changed nothing"; exit 1; \
	fi
	@failed=0; \
	for damage in bypass enable; do \
	  case $$damage in \
	    bypass) message="$(SCAN_BYPASS_MESSAGE)";; \
	    enable) message="$(SCAN_ENABLE_MESSAGE)";; \
	  esac; \
	  log=$(SCAN_DIR)/fault/$(SCAN_NAME).$$damage.log; \
	  if $(SIM_RUN) $(SCAN_FLAGS) -f $(SCAN_DIR)/fault/$(SCAN_NAME).chains.f \
	      $(SCAN_DIR)/fault/$(SCAN_NAME).$$damage.sim.v $(SCAN_TB) > $$log 2>&1; then \
	    echo "scan-shift-fault, $$damage: FAIL, the damaged copy passed ($$log)"; failed=1; \
	  elif grep -q "$$message" $$log; then \
	    echo "scan-shift-fault, $$damage: pass, the damaged copy was caught:"; \
	    grep -m 1 "$$message" $$log; \
	  else \
	    echo "scan-shift-fault, $$damage: FAIL, the run failed without the expected message ($$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
