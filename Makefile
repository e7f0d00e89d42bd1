# Implementation flow of noise_cut_met
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := noise_cut_met
BUILD := build/$(DESIGN)
override THREADS := 8
LANES ?= 16
VT_FLAVORS ?= R L

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR := $(BUILD)
export FUNC_SDC := constraints/func.sdc
export THREADS LANES VT_FLAVORS

# Cells that neither synthesis nor repair may use: the smallest drives (as the platform
# bars them), flops without a scan twin, latches, and every clock gate but the RVT ICGx1.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* \
    ICGx1_ASAP7_75t_*L ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.sv))
SETTINGS := $(DESIGN) $(LANES) $(VT_FLAVORS) $(DONT_USE_CELLS)

.PHONY: synth floorplan place report picture cts route gds final views clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/scan.odb
place: $(BUILD)/place.odb report
report: $(BUILD)/report_func.rpt $(BUILD)/report_shift.rpt
picture: $(BUILD)/place.png
cts: $(BUILD)/cts.odb
route: $(BUILD)/final.def
gds: $(BUILD)/final.gds
final: route gds $(BUILD)/final.png

# Hand-off views, kept out of final
VIEWS := $(BUILD)/views
views: $(addprefix $(VIEWS)/$(DESIGN),_ss.lib _ff.lib .lef .v .sdc _ss.spef _ff.spef)

# Content stamps
# Each stage depends on a stamp that holds the hashes of its inputs and settings. The stamp
# is rewritten only when these change, so a stage reruns on new content, not on new times.
$(BUILD)/%.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.stamp: $(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC)
$(BUILD)/floorplan.stamp: $(BUILD)/synth.v flow/floorplan.tcl flow/libraries.tcl $(FUNC_SDC)
$(BUILD)/pdn.stamp: $(BUILD)/floorplan.odb flow/pdn.tcl
$(BUILD)/scan.stamp: $(BUILD)/pdn.odb flow/scan_insert.tcl
$(BUILD)/scan_stitch.stamp: $(BUILD)/scan.odb flow/scan_stitch.tcl $(FUNC_SDC)
$(BUILD)/place.stamp: $(BUILD)/scan_stitch.odb flow/place.tcl $(FUNC_SDC)
$(BUILD)/report.stamp: $(BUILD)/place.odb flow/report.tcl constraints/func.sdc constraints/shift.sdc
$(BUILD)/cts.stamp: $(BUILD)/place.odb flow/cts.tcl $(FUNC_SDC)
$(BUILD)/route.stamp: $(BUILD)/cts.odb flow/route.tcl $(FUNC_SDC)
$(BUILD)/gds.stamp: $(BUILD)/final.def flow/gds.py
$(BUILD)/views.stamp: $(BUILD)/final.odb $(BUILD)/final.v flow/views.tcl constraints/views.sdc $(FUNC_SDC)

# Synthesis
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(SYNTH_RUN) > $(BUILD)/synth.log 2>&1

# Floorplan, power grid and scan flops
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call PNR_STAGE,floorplan) > /dev/null

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(call PNR_STAGE,pdn) > /dev/null

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(call PNR_STAGE,scan_insert) > /dev/null

# Chains and placement
$(BUILD)/scan_stitch.odb: $(BUILD)/scan_stitch.stamp
	$(call PNR_STAGE,scan_stitch) > /dev/null

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(call PNR_STAGE,place) > /dev/null

# Reports, one per mode
$(BUILD)/report_%.rpt: $(BUILD)/report.stamp
	REPORT_MODE=$* $(call PNR_STAGE,report) > /dev/null
	mv $(BUILD)/report.log $(BUILD)/report_$*.log

# Clock trees
$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call PNR_STAGE,cts) > /dev/null

# Routing and fill
# The stage writes route.odb and route.def, and the final database, DEF and netlist beside them.
$(BUILD)/final.def: $(BUILD)/route.stamp
	$(call PNR_STAGE,route) > /dev/null

# GDS, merged from the final DEF and the kit's cell layouts
$(BUILD)/final.gds: $(BUILD)/gds.stamp
	klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$@ > $(BUILD)/gds.log 2>&1

# Layout pictures
$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $@) openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/picture_$*.log

$(BUILD)/place.def: $(BUILD)/place.odb
$(BUILD)/cts.def: $(BUILD)/cts.odb
$(BUILD)/route.odb $(BUILD)/route.def $(BUILD)/final.odb $(BUILD)/final.v: $(BUILD)/final.def

# Hand-off views
# One session a corner, so that each timing model sees its own corner's libraries alone.
# The slow session also writes the abstract, the netlist and the functional SDC.
.NOTPARALLEL: views

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/views.stamp
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS) VIEWS_SDC=constraints/views.sdc $(call PNR_STAGE,views) > /dev/null
	mv $(BUILD)/views.log $(VIEWS)/views_$*.log

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).sdc $(VIEWS)/$(DESIGN)_ss.spef: $(VIEWS)/$(DESIGN)_ss.lib
$(VIEWS)/$(DESIGN)_ff.spef: $(VIEWS)/$(DESIGN)_ff.lib

clean:
	rm -rf $(BUILD)

include tools/xcheck.mk

# Continuous integration
# The functional checks of the sign-off command, the flow at full size through detailed routing
# with its own checks, the early sign-off run on the placed layout, equivalence of the routed
# netlist with the RTL, and the reset X check.
SIGNOFF_CONFIG := signoff/noise_cut_met.toml

.PHONY: ci ci-model ci-function ci-flow ci-early ci-floorplan

ci: ci-model ci-function bench-lanes8 ci-flow ci-early ci-floorplan equiv scan-shift xcheck xcheck-fault

ci-model:
	python3 -m pytest -q model
	python3 rtl/coefficient_table.py --check

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-flow: final report
	python3 scripts/check_flow_result.py $(BUILD)/report_func.rpt $(BUILD)/report_shift.rpt $(BUILD)/route.rpt
	tests/flow_result_faults.sh $(BUILD)/route.rpt
	python3 scripts/check_vt_share.py $(BUILD)/final.def
	tests/vt_share_faults.sh $(BUILD)/final.def

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out build/signoff/ci_early

ci-floorplan: final
	python3 scripts/check_floorplan.py $(BUILD)/place.def
	python3 scripts/check_floorplan.py $(BUILD)/final.def
	tests/floorplan_faults.sh $(BUILD)

# Sign-off
# The whole sign-off run on the final layout, then the project's own checks of the targets that
# the command does not measure. Every check runs, and the target fails if any of them failed.
OWN_CHECKS := scan-shift xcheck power-ratios clock-report

.PHONY: signoff
signoff: final views
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(DESIGN) || failed=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed=1; done; \
	python3 scripts/check_flow_result.py $(BUILD)/route.rpt || failed=1; \
	python3 scripts/check_vt_share.py $(BUILD)/final.def || failed=1; \
	python3 scripts/check_floorplan.py $(BUILD)/final.def || failed=1; \
	exit $$failed

# IR feed points, where the chip's M8 straps (30 um apart for each rail) would cross the M7 straps
.PHONY: feed-points
feed-points: $(BUILD)/pdn.def
	python3 scripts/feed_points.py $< --pitch 30 --output signoff/feed_points.toml

include tools/scan_shift.mk
include tools/equiv.mk
include tools/power.mk
include tools/bench.mk

# Clock arrivals
# Skew, insertion delay and port register offsets of both clocks on the routed layout, in
# one session for each corner and mode. Every session runs, and the target fails if any failed.
CLOCK_CORNERS := SS TT FF
CLOCK_MODES := func shift

.PHONY: clock-report clock-report-fault
clock-report: $(BUILD)/clock_report.rpt

$(BUILD)/final.spef: $(BUILD)/final.def
$(BUILD)/clock_report.stamp: $(BUILD)/final.odb $(BUILD)/final.spef flow/clock_report.tcl \
    constraints/func.sdc constraints/shift.sdc

$(BUILD)/clock_report.rpt: override THREADS := 4
$(BUILD)/clock_report.rpt: $(BUILD)/clock_report.stamp
	rm -f $@
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	    for mode in $(CLOCK_MODES); do \
	        CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_REPORT=$@ $(call PNR_STAGE,clock_report) > /dev/null || failed=1; \
	        mv $(BUILD)/clock_report.log $(BUILD)/clock_report_$${corner}_$${mode}.log; \
	    done; \
	done; \
	exit $$failed

# The report must refuse a clock that the SDC does not define and a corner without Liberty.
clock-report-fault: override THREADS := 4
clock-report-fault: $(BUILD)/final.odb $(BUILD)/final.spef flow/clock_report.tcl
	@for fault in "TT clk_core clk_absent:func mode has no clock clk_absent" "XX clk_core pclk:no XX Liberty"; do \
	    set -- $${fault%%:*}; \
	    rm -f $(BUILD)/clock_report_fault.rpt; \
	    if CLOCK_CORNER=$$1 CLOCK_MODE=func CLOCK_NAMES="$${*:2}" CLOCK_REPORT=$(BUILD)/clock_report_fault.rpt \
	        $(call PNR_STAGE,clock_report) > /dev/null 2> $(BUILD)/clock_report_fault.err; then \
	        echo "clock report passed on a fault: $$fault"; exit 1; \
	    fi; \
	    grep -qF "clock report: $${fault#*:}" $(BUILD)/clock_report_fault.err || { echo "clock report failed without its own message: $$fault"; exit 1; }; \
	    echo "refused as expected: $${fault#*:}"; \
	done; \
	rm -f $(BUILD)/clock_report.log $(BUILD)/clock_report_fault.rpt $(BUILD)/clock_report_fault.err
