# Power ratios from gate-level runs of the testbench, and doctored inputs that must fail

SIM_RUN ?= poppy sim
VT_FLAVORS ?= R L
FUNC_SDC ?= constraints/func.sdc

# The routed layout with its extracted parasitics where the flow has a routing stage, else the
# placed one with estimated parasitics
POWER_STAGE := $(if $(wildcard flow/route.tcl),final,place)
POWER_NETLIST ?= build/noise_cut_met/$(POWER_STAGE).v
POWER_ODB ?= build/noise_cut_met/$(POWER_STAGE).odb
POWER_DEF ?=
POWER_SPEF_FILE ?= $(if $(filter final,$(POWER_STAGE)),build/noise_cut_met/final.spef)
POWER_LAYOUT = $(or $(POWER_DEF),$(POWER_ODB))

POWER_DIR ?= build/power
POWER_THREADS ?= 4
POWER_RUNS := sustained partial idle
POWER_PERIOD_NS := 0.674

POWER_CELLS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))
POWER_BENCH := tb/models/fakeram_256x64.sv tb/noise_cut_met_tb.sv
POWER_CASES := $(sort $(wildcard tests/cases/*.hex))
POWER_CASE_INFO := $(sort $(wildcard tests/cases/*.info.txt))
POWER_SIM_NETLIST := $(POWER_DIR)/netlist.sim.v

POWER_SIM_FLAGS = --timescale 1ns/1ps -nospecify --threads $(POWER_THREADS) \
    --build-threads $(POWER_THREADS) $(addprefix -v ,$(POWER_CELLS))
POWER_PNR = laypnr -exit -no_init -no_splash -threads $(POWER_THREADS)

# The kit's cell models cover RVT only. LVT and SLVT cells share their logic, so the
# simulated copy of the netlist takes the RVT names and keeps every instance and net name.
POWER_MAP_CELLS := sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g'

# Window dump
# The bench prints its steady-state window only as it ends, so a first run finds the
# window, and a second run under this top dumps the cell pins inside it and stops there.
# The closing $dumpall gives the dump a last time stamp at the window's end.
POWER_SCOPE := power_window/bench/dut

define POWER_WINDOW_TOP
`timescale 1ns/1ps
module power_window;
  noise_cut_met_tb bench ();

  real   from_ns;
  real   to_ns;
  string dump_file;

  initial begin
    if (!$$value$$plusargs("window_from_ns=%f", from_ns) || !$$value$$plusargs("window_to_ns=%f", to_ns)
        || !$$value$$plusargs("window_dump=%s", dump_file)) begin
      $$display("WINDOW ERROR: window_from_ns, window_to_ns and window_dump are needed");
      $$finish;
    end
    $$dumpfile(dump_file);
    #(from_ns);
    $$dumpvars(2, bench.dut);
    #(to_ns - from_ns);
    $$dumpall;
    $$display("WINDOW DUMPED %0.1f to %0.1f ns into %s", from_ns, $$realtime, dump_file);
    $$finish;
  end
endmodule
endef

POWER_SCRIPT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VT_FLAVORS="$(VT_FLAVORS)" \
    FUNC_SDC=$(FUNC_SDC) POWER_LAYOUT=$(POWER_LAYOUT) POWER_SPEF=$(POWER_SPEF_FILE) POWER_SCOPE=$(POWER_SCOPE)

.PHONY: power-ratios power-ratios-fault power-handoff FORCE

# Every step already takes POWER_THREADS, so steps never run side by side.
.NOTPARALLEL: power-ratios power-ratios-fault power-handoff

power-ratios: $(POWER_RUNS:%=$(POWER_DIR)/%.figures) scripts/power_ratios.tcl
	@status=0; POWER_FIGURES="$(POWER_RUNS:%=$(POWER_DIR)/%.figures)" tclsh scripts/power_ratios.tcl \
	    > $(POWER_DIR)/ratios.txt 2>&1 || status=$$?; cat $(POWER_DIR)/ratios.txt; exit $$status

# Input stamps
# A stamp holds the hashes and names of its inputs and is rewritten only when they change,
# so that a new POWER_NETLIST, POWER_ODB, POWER_DEF or SPEF reruns what depends on it, whatever its date.
$(POWER_DIR)/%.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(POWER_STAMP_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/netlist.stamp: POWER_STAMP_SETTINGS = $(POWER_NETLIST) $(POWER_PERIOD_NS)
$(POWER_DIR)/netlist.stamp: $(POWER_NETLIST) $(POWER_BENCH) $(POWER_CASES) $(POWER_CELLS) tools/power.mk
$(POWER_DIR)/layout.stamp: POWER_STAMP_SETTINGS = $(POWER_LAYOUT) $(POWER_SPEF_FILE) $(VT_FLAVORS)
$(POWER_DIR)/layout.stamp: $(POWER_LAYOUT) $(POWER_SPEF_FILE) $(FUNC_SDC)

# Simulation copy of the netlist and the dump top
$(POWER_SIM_NETLIST): $(POWER_DIR)/netlist.stamp
	@test -n "$(POWER_CELLS)" || { echo "power: no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	$(POWER_MAP_CELLS) $(POWER_NETLIST) > $@

$(POWER_DIR)/window.sv: tools/power.mk | $(POWER_DIR)
	$(file > $@,$(POWER_WINDOW_TOP))

$(POWER_DIR):
	mkdir -p $@

# Check runs, each giving its window
$(POWER_RUNS:%=$(POWER_DIR)/%.sim.log): $(POWER_DIR)/%.sim.log: $(POWER_SIM_NETLIST)
	@start=$$(date +%s); \
	$(SIM_RUN) --top noise_cut_met_tb $(POWER_SIM_FLAGS) $(POWER_SIM_NETLIST) $(POWER_BENCH) \
	    +test=$* +period_ns=$(POWER_PERIOD_NS) > $@.part 2>&1; \
	echo $$(( $$(date +%s) - start )) > $(POWER_DIR)/$*.sim.seconds
	@tail -n 1 $@.part | grep -qx "BENCH PASS" || { echo "power: the $* run fails on the netlist ($@.part)"; exit 1; }
	@mv $@.part $@
	@echo "power: the $* run passes on $(POWER_NETLIST) in $$(cat $(POWER_DIR)/$*.sim.seconds) s"

# Dump runs
$(POWER_RUNS:%=$(POWER_DIR)/%.vcd): $(POWER_DIR)/%.vcd: $(POWER_DIR)/%.sim.log $(POWER_DIR)/window.sv
	@from=$$(sed -n 's/^FIGURE load_from_ns //p' $<); to=$$(sed -n 's/^FIGURE load_to_ns //p' $<); \
	test -n "$$from" -a -n "$$to" || { echo "power: $< gives no window"; exit 1; }; \
	start=$$(date +%s); \
	$(SIM_RUN) --top power_window $(POWER_SIM_FLAGS) $(POWER_SIM_NETLIST) $(POWER_BENCH) $(POWER_DIR)/window.sv \
	    +test=$* +period_ns=$(POWER_PERIOD_NS) +window_from_ns=$$from +window_to_ns=$$to +window_dump=$@ \
	    > $(POWER_DIR)/$*.dump.log 2>&1; \
	echo $$(( $$(date +%s) - start )) > $(POWER_DIR)/$*.dump.seconds
	@grep -q "^WINDOW DUMPED" $(POWER_DIR)/$*.dump.log && ! grep -q "BENCH ERROR\|BENCH FAIL\|WINDOW ERROR" $(POWER_DIR)/$*.dump.log \
	    || { echo "power: the $* dump run failed ($(POWER_DIR)/$*.dump.log)"; rm -f $@; exit 1; }
	@echo "power: $$(grep "^WINDOW DUMPED" $(POWER_DIR)/$*.dump.log) in $$(cat $(POWER_DIR)/$*.dump.seconds) s"

# Power of each run at the typical corner
$(POWER_RUNS:%=$(POWER_DIR)/%.figures): $(POWER_DIR)/%.figures: $(POWER_DIR)/%.vcd $(POWER_DIR)/%.sim.log \
    $(POWER_DIR)/layout.stamp scripts/power_ratios.tcl $(POWER_CASE_INFO)
	@start=$$(date +%s); \
	$(POWER_SCRIPT_ENV) POWER_RUN=$* POWER_ACTIVITY=$(POWER_DIR)/$*.vcd POWER_BENCH_LOG=$(POWER_DIR)/$*.sim.log \
	    POWER_CASE=$(filter %/$*.info.txt,$(POWER_CASE_INFO)) POWER_REPORT=$(POWER_DIR)/$*.power.rpt POWER_OUT=$@ \
	    $(POWER_PNR) scripts/power_ratios.tcl > $(POWER_DIR)/$*.power.log 2>&1 \
	    || { grep "power_ratios:" $(POWER_DIR)/$*.power.log || tail -n 5 $(POWER_DIR)/$*.power.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(POWER_DIR)/$*.power.seconds
	@echo "power: $$(grep "^$*:" $(POWER_DIR)/$*.power.log) in $$(cat $(POWER_DIR)/$*.power.seconds) s"

# Doctored inputs
# Each must stop the script with its own message, so that a crash or a tool error cannot
# count as a detected fault: the full-load dump given as the idle run's activity, the idle
# run's log without its window, the full-load case without one event's survivor count, a
# load case given to the idle run, whose dump shows no event, and the idle run's figures
# without their power split. Three more doctor the idle figures alone: a layout other than the
# full-load run's, a power split that no longer adds up to the cell power, and an annotation
# share below the limit.
POWER_FAULT_DIR := $(POWER_DIR)/fault
POWER_FAULT_SPAN_MESSAGE := power_ratios: idle: the activity spans
POWER_FAULT_WINDOW_MESSAGE := power_ratios: idle: no steady-state window in
POWER_FAULT_CASE_MESSAGE := power_ratios: sustained: $(POWER_FAULT_DIR)/sustained.info.txt announces 10 events
POWER_FAULT_EVENTS_MESSAGE := power_ratios: idle: the activity shows no event start in the window
POWER_FAULT_FIGURES_MESSAGE := power_ratios: $(POWER_FAULT_DIR)/idle.figures holds no split_mw
POWER_FAULT_LAYOUT_MESSAGE := power_ratios: the idle run has layout build/other.odb
POWER_FAULT_SPLIT_MESSAGE := power_ratios: the idle run splits into
POWER_FAULT_ANNOTATION_MESSAGE := power ratios: FAIL, missed annotation_idle_pct

power-ratios-fault: $(POWER_DIR)/sustained.vcd $(POWER_DIR)/sustained.sim.log $(POWER_DIR)/idle.vcd \
    $(POWER_DIR)/idle.sim.log $(POWER_DIR)/idle.figures $(POWER_DIR)/sustained.figures $(POWER_DIR)/partial.figures \
    $(POWER_DIR)/layout.stamp scripts/power_ratios.tcl tests/cases/sustained.info.txt
	@mkdir -p $(POWER_FAULT_DIR)/layout $(POWER_FAULT_DIR)/split $(POWER_FAULT_DIR)/annotation
	@grep -v "^FIGURE load_" $(POWER_DIR)/idle.sim.log > $(POWER_FAULT_DIR)/idle_no_window.sim.log || true
	@awk '/^event 3$$/ { event = 1 } event && /^  survivors/ { event = 0; next } { print }' \
	    tests/cases/sustained.info.txt > $(POWER_FAULT_DIR)/sustained.info.txt
	@sed 's/^Case sustained,/Case idle,/' tests/cases/sustained.info.txt > $(POWER_FAULT_DIR)/idle.info.txt
	@grep -v "^split_mw " $(POWER_DIR)/idle.figures > $(POWER_FAULT_DIR)/idle.figures || true
	@sed 's|^layout .*|layout build/other.odb|' $(POWER_DIR)/idle.figures > $(POWER_FAULT_DIR)/layout/idle.figures
	@sed 's|^split_mw {clock [0-9.e-]*|split_mw {clock 1.0|' $(POWER_DIR)/idle.figures > $(POWER_FAULT_DIR)/split/idle.figures
	@awk '$$1 == "annotated_pins" { $$2 = int($$2 / 2) } { print }' $(POWER_DIR)/idle.figures \
	    > $(POWER_FAULT_DIR)/annotation/idle.figures
	@for pair in $(POWER_DIR)/idle.sim.log:idle_no_window.sim.log tests/cases/sustained.info.txt:sustained.info.txt \
	    tests/cases/sustained.info.txt:idle.info.txt $(POWER_DIR)/idle.figures:idle.figures \
	    $(POWER_DIR)/idle.figures:layout/idle.figures $(POWER_DIR)/idle.figures:split/idle.figures \
	    $(POWER_DIR)/idle.figures:annotation/idle.figures; do \
	  ! cmp -s $${pair%%:*} $(POWER_FAULT_DIR)/$${pair#*:} \
	      || { echo "power-ratios-fault: doctoring $${pair%%:*} changed nothing"; exit 1; }; \
	done
	@failed=0; \
	for fault in span window case events figures layout split annotation; do \
	  run=idle; activity=$(POWER_DIR)/idle.vcd; log=$(POWER_DIR)/idle.sim.log; case_file=; \
	  case $$fault in \
	    span) activity=$(POWER_DIR)/sustained.vcd; message="$(POWER_FAULT_SPAN_MESSAGE)";; \
	    window) log=$(POWER_FAULT_DIR)/idle_no_window.sim.log; message="$(POWER_FAULT_WINDOW_MESSAGE)";; \
	    case) run=sustained; activity=$(POWER_DIR)/sustained.vcd; log=$(POWER_DIR)/sustained.sim.log; \
	          case_file=$(POWER_FAULT_DIR)/sustained.info.txt; message="$(POWER_FAULT_CASE_MESSAGE)";; \
	    events) case_file=$(POWER_FAULT_DIR)/idle.info.txt; message="$(POWER_FAULT_EVENTS_MESSAGE)";; \
	    figures) message="$(POWER_FAULT_FIGURES_MESSAGE)"; figures=$(POWER_FAULT_DIR)/idle.figures;; \
	    layout) message="$(POWER_FAULT_LAYOUT_MESSAGE)"; figures=$(POWER_FAULT_DIR)/layout/idle.figures;; \
	    split) message="$(POWER_FAULT_SPLIT_MESSAGE)"; figures=$(POWER_FAULT_DIR)/split/idle.figures;; \
	    annotation) message="$(POWER_FAULT_ANNOTATION_MESSAGE)"; figures=$(POWER_FAULT_DIR)/annotation/idle.figures;; \
	  esac; \
	  out=$(POWER_FAULT_DIR)/$$fault.log; \
	  if [ $$fault = figures -o $$fault = layout -o $$fault = split -o $$fault = annotation ]; then \
	    POWER_FIGURES="$$figures $(POWER_DIR)/sustained.figures $(POWER_DIR)/partial.figures" \
	        tclsh scripts/power_ratios.tcl > $$out 2>&1 && status=0 || status=$$?; \
	  else \
	    $(POWER_SCRIPT_ENV) POWER_RUN=$$run POWER_ACTIVITY=$$activity POWER_BENCH_LOG=$$log POWER_CASE=$$case_file \
	        POWER_REPORT=$(POWER_FAULT_DIR)/$$fault.rpt POWER_OUT=$(POWER_FAULT_DIR)/$$fault.figures \
	        $(POWER_PNR) scripts/power_ratios.tcl > $$out 2>&1 && status=0 || status=$$?; \
	  fi; \
	  if [ $$status = 0 ]; then \
	    echo "power-ratios-fault, $$fault: FAIL, the doctored input passed ($$out)"; failed=1; \
	  elif grep -qF "$$message" $$out; then \
	    echo "power-ratios-fault, $$fault: pass, the doctored input was caught:"; \
	    grep -m 1 -F "$$message" $$out; \
	  else \
	    echo "power-ratios-fault, $$fault: FAIL, the script failed without the expected message ($$out)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Hand-off
# For each run, its windowed dump, its power report at the typical corner and its summary, and
# the ratios. The ratios must pass first, so that no failed measurement is handed over.
HANDOFF_DIR ?= build/noise_cut_met/handoff
POWER_HANDOFF := $(HANDOFF_DIR)/power
POWER_HANDOFF_FILES := $(foreach run,$(POWER_RUNS),$(addprefix $(POWER_HANDOFF)/$(run),.vcd.gz .power.rpt .summary.txt)) \
    $(POWER_HANDOFF)/ratios.txt

power-handoff: power-ratios $(POWER_RUNS:%=$(POWER_HANDOFF)/%.vcd.gz)
	@for run in $(POWER_RUNS); do cp $(POWER_DIR)/$$run.power.rpt $(POWER_DIR)/$$run.summary.txt $(POWER_HANDOFF)/; done
	@cp $(POWER_DIR)/ratios.txt $(POWER_HANDOFF)/
	@for file in $(POWER_HANDOFF_FILES); do test -s $$file || { echo "power-handoff: $$file is missing or empty"; exit 1; }; done
	@ls -l $(POWER_HANDOFF_FILES)

$(POWER_RUNS:%=$(POWER_HANDOFF)/%.vcd.gz): $(POWER_HANDOFF)/%.vcd.gz: $(POWER_DIR)/%.vcd
	@mkdir -p $(@D)
	gzip -c $< > $@.part
	@mv $@.part $@
