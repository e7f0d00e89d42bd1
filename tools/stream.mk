# Result stream logs of the bench's runs in the simulator, with a logger bound to the top

SIM_RUN ?= poppy sim

STREAM_THREADS ?= 4
STREAM_PERIOD_NS := 0.674
STREAM_RUNS := sustained partial random,seed=1 random,seed=2 review malformed resets apb gate crossing overrun
STREAM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
STREAM_LOGGER := tests/result_stream_logger.sv

STREAM_FLAGS = --top noise_cut_met_tb --timescale 1ns/1ps --threads $(STREAM_THREADS) \
    --build-threads $(STREAM_THREADS) -v $(STREAM_CELLS)

# Runs of the bench on one tree: $(1) tree, $(2) log folder, $(3) run names. Each run takes the
# tree's RTL, macro models, bench and cases, and the logger of this checkout, and writes
# RUN.stream beside its log RUN.log. The logs are judged by their comparison, so a run that
# fails still leaves its log, and one that cannot start leaves no stream.
define STREAM_LOGS
@test -f $(STREAM_CELLS) || { echo "stream: cell models not found at $(STREAM_CELLS)"; exit 1; }
@test -d $(1)/rtl || { echo "stream: no tree at $(1)"; exit 1; }
@mkdir -p $(2)
@for run in $(3); do \
  rm -f $(2)/$$run.stream; \
  start=$$(date +%s); \
  $(SIM_RUN) $(STREAM_FLAGS) $(1)/rtl/*.sv $(1)/tb/models/*.sv $(1)/tb/noise_cut_met_tb.sv $(STREAM_LOGGER) \
      +cases=$(1)/tests/cases +test=$${run//,/ +} +period_ns=$(STREAM_PERIOD_NS) +stream_log=$(2)/$$run.stream \
      > $(2)/$$run.log 2>&1 || true; \
  echo "stream $(1), $$run: $$(tail -n 1 $(2)/$$run.log) ($$(( $$(date +%s) - start )) s)"; \
done
endef
