# Testbench runs at L = 8 in the simulator. The sign-off command runs the bench at the
# design's own L = 16 only, so these runs stand for the other lane count.

SIM_RUN ?= poppy sim

BENCH_DIR := build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS := 0.674
BENCH_LANES8_RUNS := sustained random,seed=1 random,seed=2 review malformed overrun

BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL = $(sort $(wildcard rtl/*.sv))
BENCH_TB := tb/models/fakeram_256x64.sv tb/noise_cut_met_probes.sv tb/noise_cut_met_tb.sv \
    tb/noise_cut_met_lanes8_tb.sv

BENCH_FLAGS = --top noise_cut_met_lanes8_tb --timescale 1ns/1ps --threads $(BENCH_THREADS) \
    --build-threads $(BENCH_THREADS) -v $(BENCH_CELLS)

.PHONY: bench-lanes8

# A run passes when its last line is BENCH PASS and PARAMS read 8 lanes. A run name such
# as random,seed=2 becomes the plusargs +test=random +seed=2.
bench-lanes8:
	@test -f $(BENCH_CELLS) || { echo "bench-lanes8: cell models not found at $(BENCH_CELLS)"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@failed=0; \
	for run in $(BENCH_LANES8_RUNS); do \
	  log=$(BENCH_DIR)/lanes8_$$run.log; \
	  start=$$(date +%s); \
	  if $(SIM_RUN) $(BENCH_FLAGS) $(BENCH_RTL) $(BENCH_TB) +test=$${run//,/ +} \
	      +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 \
	      && grep -qx "lanes 8 from PARAMS" $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "bench L = 8, $$run: pass ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "bench L = 8, $$run: FAIL ($$log)"; grep -m 3 "BENCH ERROR" $$log || true; failed=1; \
	  fi; \
	done; \
	exit $$failed
