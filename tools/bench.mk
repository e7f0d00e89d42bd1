# Testbench runs in the simulator with the probes compiled in, at the design's own lane count
# (LANES: 16 for releases 1.1 and 1.2, 8 for the derivative) and at L = 8. The sign-off command
# runs the bench without probes, at the design's own lane count only.

SIM_RUN ?= poppy sim

BENCH_DIR := build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS := 0.674
BENCH_PROBE_RUNS := sustained partial idle random,seed=1 random,seed=2 review malformed resets apb \
    gate crossing overrun
BENCH_LANES8_RUNS := sustained random,seed=1 random,seed=2 review malformed overrun

BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL = $(sort $(wildcard rtl/*.sv))
BENCH_TB := tb/models/fakeram_256x64.sv tb/noise_cut_met_probes.sv tb/noise_cut_met_tb.sv

BENCH_FLAGS = --timescale 1ns/1ps --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
    +define+BENCH_PROBES -v $(BENCH_CELLS)

# One run of the bench: $(1) top, $(2) lanes, $(3) RTL files, $(4) log prefix, $(5) run names.
# A run passes when its last line is BENCH PASS and PARAMS read the expected lanes. A run
# name such as random,seed=2 becomes the plusargs +test=random +seed=2.
define BENCH_RUNS
@test -f $(BENCH_CELLS) || { echo "bench: cell models not found at $(BENCH_CELLS)"; exit 1; }
@mkdir -p $(BENCH_DIR)
@failed=0; \
for run in $(5); do \
  log=$(BENCH_DIR)/$(4)_$$run.log; \
  start=$$(date +%s); \
  if $(SIM_RUN) --top $(1) $(BENCH_FLAGS) $(3) $(BENCH_TB) $(if $(filter 8,$(2)),tb/noise_cut_met_lanes8_tb.sv) \
      +test=$${run//,/ +} +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 \
      && grep -qx "lanes $(2) from PARAMS" $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
    echo "bench L = $(2), $$run: pass ($$(( $$(date +%s) - start )) s)"; \
  else \
    echo "bench L = $(2), $$run: FAIL ($$log)"; grep -m 3 "BENCH ERROR" $$log || true; failed=1; \
  fi; \
done; \
exit $$failed
endef

.PHONY: bench-probes bench-lanes8 bench-probes-fault

LANES ?= 16

bench-probes:
	$(call BENCH_RUNS,noise_cut_met_tb,$(LANES),$(BENCH_RTL),probes,$(BENCH_PROBE_RUNS))

bench-lanes8:
	$(call BENCH_RUNS,noise_cut_met_lanes8_tb,8,$(BENCH_RTL),lanes8,$(BENCH_LANES8_RUNS))

# Faults that only the probes can see, each in a copy of the RTL (tests/probe_faults.sh)
bench-probes-fault:
	@test -f $(BENCH_CELLS) || { echo "bench: cell models not found at $(BENCH_CELLS)"; exit 1; }
	BENCH_SIM='$(SIM_RUN) --top noise_cut_met_tb $(BENCH_FLAGS)' BENCH_TB='$(BENCH_TB)' \
	    BENCH_PERIOD_NS=$(BENCH_PERIOD_NS) tests/probe_faults.sh $(BENCH_DIR)/faults
