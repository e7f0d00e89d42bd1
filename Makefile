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

.PHONY: synth floorplan place report picture cts route gds final clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/scan.odb
place: $(BUILD)/place.odb report
report: $(BUILD)/report_func.rpt $(BUILD)/report_shift.rpt
picture: $(BUILD)/place.png
cts: $(BUILD)/cts.odb
route: $(BUILD)/final.def
gds: $(BUILD)/final.gds
final: route gds $(BUILD)/final.png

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

clean:
	rm -rf $(BUILD)

include tools/xcheck.mk

# Continuous integration
# The functional checks of the sign-off command, the flow at full size with its own checks,
# the early sign-off run on the placed layout and the reset X check.
SIGNOFF_CONFIG := signoff/noise_cut_met.toml

.PHONY: ci ci-model ci-function ci-flow ci-early ci-floorplan

ci: ci-model ci-function ci-flow ci-early ci-floorplan xcheck xcheck-fault

ci-model:
	python3 -m pytest -q model
	python3 rtl/coefficient_table.py --check

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci_function

ci-flow: place
	python3 scripts/check_flow_result.py $(BUILD)/report_func.rpt $(BUILD)/report_shift.rpt
	tests/flow_result_faults.sh $(BUILD)/report_func.rpt

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out build/signoff/ci_early

ci-floorplan: place
	python3 scripts/check_floorplan.py $(BUILD)/place.def
	tests/floorplan_faults.sh $(BUILD)

# IR feed points, where the chip's M8 straps (30 um apart for each rail) would cross the M7 straps
.PHONY: feed-points
feed-points: $(BUILD)/pdn.def
	python3 scripts/feed_points.py $< --pitch 30 --output signoff/feed_points.toml
