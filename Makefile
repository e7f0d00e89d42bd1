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

.PHONY: synth floorplan place report picture clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/scan.odb
place: $(BUILD)/place.odb report
report: $(BUILD)/report_func.rpt $(BUILD)/report_shift.rpt
picture: $(BUILD)/place.png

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

# Layout picture
$(BUILD)/place.png: $(BUILD)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $@) openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/picture.log

$(BUILD)/place.def: $(BUILD)/place.odb

clean:
	rm -rf $(BUILD)
