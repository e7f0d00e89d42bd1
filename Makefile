# Implementation flow of noise_cut_met
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := noise_cut_met
BUILD := build/$(DESIGN)
# The derivative's flow runs beside the flows at L = 16, on four threads of its own.
override THREADS := $(if $(filter 8,$(LANES)),4,8)
LANES ?= 16
VT_FLAVORS ?= R L

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR := $(BUILD)
export FUNC_SDC := constraints/func.sdc
export THREADS LANES VT_FLAVORS

# Outline committed for this configuration at its release. Where there is none, the floorplan
# derives an outline from the synthesized area.
SPACE := $() $()
export FLOORPLAN_OUTLINE := flow/outlines/$(DESIGN)_lanes$(LANES)_$(subst $(SPACE),_,$(strip $(VT_FLAVORS))).tcl

# Cells that neither synthesis nor repair may use: the smallest drives (as the platform
# bars them), flops without a scan twin, latches, and every clock gate but the RVT ICGx1.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* \
    ICGx1_ASAP7_75t_*L ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

include tools/tools.mk

# Release 1.2: the patch, the patched copy of the tree and its build folder (section ECO)
ECO_PATCH := eco/saturated_flag.patch
ECO_TREE := build/eco/tree
ECO_BUILD := $(ECO_TREE)/$(BUILD)
ECO_CONFIG := signoff/$(DESIGN)_eco.toml

# The configuration crossing's sender held idle through a core reset (specification, section
# Configuration after a core reset), in releases 1.3.2, 1.6.1 and 1.8.1: the RTL, and the same
# change made to release 1.8's RTL, which the cut bypass has changed beside it. Each release's copy
# also takes the bench's trials of writes during a core reset, in a patch of its own bench.
CROSSING_PATCH := crossing_fix/sender_reset.patch
CROSSING_METAL_PATCH := crossing_fix/sender_reset_metal.patch

# Release 1.5's copy of the tree and its build folder (section Release 1.5)
POWER_ECO_TREE := build/power_eco/tree
POWER_ECO_BUILD := $(POWER_ECO_TREE)/$(BUILD)

# In an ECO build the repair after routing first buffers single hold endpoints
ifneq ($(ECO_FROM),)
ECO_CHANGES ?= flow/eco_hold.tcl
endif

RTL := $(sort $(wildcard rtl/*.sv))
SETTINGS := $(DESIGN) $(LANES) $(VT_FLAVORS) $(DONT_USE_CELLS)

.PHONY: synth floorplan place report picture cts route eco gds final views clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/scan.odb
place: $(BUILD)/place.odb report
report: $(BUILD)/report_func.rpt $(BUILD)/report_shift.rpt
picture: $(BUILD)/place.png
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.def
eco: $(BUILD)/final.def
gds: $(BUILD)/final.gds
final: eco gds $(BUILD)/final.png

# Hand-off views, kept out of final
VIEWS := $(BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := ss ff
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
views: $(VIEW_LIBS) $(addprefix $(VIEWS)/$(DESIGN),.lef .v .sdc _shift.sdc _ss.spef _ff.spef)

# Content stamps
# Each stage depends on a stamp that holds the hashes of its inputs and settings. The stamp
# is rewritten only when these change, so a stage reruns on new content, not on new times.
$(BUILD)/%.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.stamp: $(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC)
$(BUILD)/floorplan.stamp: $(BUILD)/synth.v flow/floorplan.tcl flow/libraries.tcl $(FUNC_SDC) \
    $(wildcard $(FLOORPLAN_OUTLINE))
$(BUILD)/pdn.stamp: $(BUILD)/floorplan.odb flow/pdn.tcl
$(BUILD)/scan.stamp: $(BUILD)/pdn.odb flow/scan_insert.tcl
$(BUILD)/scan_stitch.stamp: $(BUILD)/scan.odb flow/scan_stitch.tcl $(FUNC_SDC)
$(BUILD)/place.stamp: $(BUILD)/scan_stitch.odb flow/place.tcl $(FUNC_SDC)
$(BUILD)/report.stamp: $(BUILD)/place.odb flow/report.tcl constraints/func.sdc constraints/shift.sdc
$(BUILD)/cts.stamp: $(BUILD)/place.odb flow/cts.tcl $(FUNC_SDC)
$(BUILD)/route.stamp: $(BUILD)/cts.odb flow/route.tcl $(FUNC_SDC)
$(BUILD)/eco.stamp: $(BUILD)/route.odb $(BUILD)/route.spef $(BUILD)/route_drc.rpt flow/eco.tcl \
    $(FUNC_SDC) constraints/shift.sdc $(ECO_CHANGES)
$(BUILD)/gds.stamp: $(BUILD)/final.def flow/gds.py
$(BUILD)/views.stamp: $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.def flow/views.tcl flow/view_flat.tcl \
    flow/view_margins.tcl constraints/views.sdc constraints/views_shift.sdc $(FUNC_SDC) constraints/shift.sdc

# Synthesis
# A re-timed build (RETIME_FROM, section Release 1.4) and a power recovery (POWER_FROM, section
# Release 1.5) keep the netlist of the layout they start from.
START_FROM := $(or $(RETIME_FROM),$(POWER_FROM))
ifeq ($(START_FROM),)
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(SYNTH_RUN) > $(BUILD)/synth.log 2>&1
else
$(BUILD)/synth.v: $(START_FROM)/synth.v
	@mkdir -p $(@D)
	cp $< $@
endif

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
# In an ECO build, ECO_FROM names the frozen release's build folder, and the routed database
# comes from the functional ECO on its final database instead (section ECO below).
ECO_LIBERTY = $(foreach flavor,$(VT_FLAVORS),$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)VT_SS_nldm_*.lib*))) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

ifneq ($(RETIME_FROM),)
# A re-timed build starts from the final files of the layout named by RETIME_FROM, as routed.
$(BUILD)/retime.stamp: $(RETIME_FROM)/final.odb $(RETIME_FROM)/final.def $(RETIME_FROM)/final.spef \
    $(RETIME_FROM)/eco_drc.rpt $(RETIME_FROM)/eco.rpt

$(BUILD)/route.def: $(BUILD)/retime.stamp
	for kind in odb def spef; do cp $(RETIME_FROM)/final.$$kind $(BUILD)/route.$$kind; done
	cp $(RETIME_FROM)/eco_drc.rpt $(BUILD)/route_drc.rpt
	cp $(RETIME_FROM)/eco.rpt $(BUILD)/route.rpt
	touch $(BUILD)/route.def
else ifneq ($(POWER_FROM),)
# A power recovery starts from the final files of the layout named by POWER_FROM. Where that
# layout's post-route stage changed nothing, it wrote no router report of its own, and the
# routed one stands.
POWER_START_DRC := $(firstword $(wildcard $(POWER_FROM)/eco_drc.rpt) $(POWER_FROM)/route_drc.rpt)
$(BUILD)/power_start.stamp: $(POWER_FROM)/final.odb $(POWER_FROM)/final.def $(POWER_FROM)/final.spef \
    $(POWER_START_DRC) $(POWER_FROM)/eco.rpt

$(BUILD)/route.def: $(BUILD)/power_start.stamp
	for kind in odb def spef; do cp $(POWER_FROM)/final.$$kind $(BUILD)/route.$$kind; done
	cp $(POWER_START_DRC) $(BUILD)/route_drc.rpt
	cp $(POWER_FROM)/eco.rpt $(BUILD)/route.rpt
	touch $(BUILD)/route.def
else ifeq ($(ECO_FROM),)
$(BUILD)/route.def: $(BUILD)/route.stamp
	$(call PNR_STAGE,route) > /dev/null
else
$(BUILD)/eco_function.stamp: $(ECO_FROM)/synth.v $(ECO_FROM)/final.v $(ECO_FROM)/final.odb $(BUILD)/synth.v \
    scripts/eco_cones.py flow/eco_function.tcl $(FUNC_SDC)

$(BUILD)/route.def: $(BUILD)/eco_function.stamp
	@date +%s > $(BUILD)/eco_times.txt
	python3 scripts/eco_cones.py $(ECO_FROM)/synth.v $(BUILD)/synth.v --database $(ECO_FROM)/final.v \
	    --liberty $(ECO_LIBERTY) --edits $(BUILD)/eco_edits.tcl --report $(BUILD)/eco_cones.rpt > /dev/null
	@date +%s >> $(BUILD)/eco_times.txt
	ECO_START=$(ECO_FROM)/final.odb ECO_EDITS=$(BUILD)/eco_edits.tcl $(call PNR_STAGE,eco_function) > /dev/null
	@date +%s >> $(BUILD)/eco_times.txt
	@{ read start; read cones; read stage; } < $(BUILD)/eco_times.txt; \
	echo "cone copy $$((cones - start)) s, edits, placement and routing $$((stage - cones)) s" >> $(BUILD)/eco_function.rpt
endif

# Repair and changes on the routed layout
# ECO_CHANGES may name a Tcl file of edits, which the stage sources before it repairs.
# With no change and nothing to repair, the final files are the routed ones. A power recovery
# runs its own stage instead, on four threads.
# A metal-only ECO (METAL_ECO_FROM, section Release 1.8) connects spare cells of the final layout
# that METAL_ECO_FROM names, as its table says, and routes the nets that it changes. Its change
# list compares the two final DEFs net by net and layer by layer.
METAL_ECO_TABLE ?= metal_eco/connections.csv
METAL_ECO_LAYERS ?= M2-M7
METAL_ECO_STACK := V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

ifneq ($(METAL_ECO_FROM),)
EQUIV_REGISTER_NAMES := metal_eco/spare_flops.csv

$(BUILD)/metal_eco.stamp: $(METAL_ECO_FROM)/final.odb $(METAL_ECO_FROM)/final.spef $(METAL_ECO_FROM)/final.def \
    $(METAL_ECO_TABLE) flow/metal_eco.tcl scripts/metal_eco_changes.py $(FUNC_SDC) constraints/shift.sdc

$(BUILD)/final.def: $(BUILD)/metal_eco.stamp
	METAL_ECO_START=$(METAL_ECO_FROM)/final.odb METAL_ECO_START_SPEF=$(METAL_ECO_FROM)/final.spef \
	    METAL_ECO_TABLE=$(METAL_ECO_TABLE) METAL_ECO_LAYERS=$(METAL_ECO_LAYERS) SHIFT_SDC=constraints/shift.sdc \
	    $(call PNR_STAGE,metal_eco) > /dev/null
	python3 scripts/metal_eco_changes.py $(METAL_ECO_FROM)/final.def $@ --lef $(TECH_LEF) --layers $(METAL_ECO_STACK) \
	    --nets $(BUILD)/metal_eco_nets.csv --summary $(BUILD)/metal_eco_layers.txt > /dev/null

$(BUILD)/metal_eco.rpt $(BUILD)/spares_used.csv $(BUILD)/metal_eco_nets.csv $(BUILD)/metal_eco_layers.txt: $(BUILD)/final.def
else ifneq ($(POWER_FROM),)
$(BUILD)/power_eco.stamp: $(BUILD)/route.odb $(BUILD)/route.spef $(BUILD)/route_drc.rpt flow/power_eco.tcl \
    $(FUNC_SDC) constraints/shift.sdc

$(BUILD)/final.def: override THREADS := 4
$(BUILD)/final.def: $(BUILD)/power_eco.stamp
	$(call PNR_STAGE,power_eco) > /dev/null
else
$(BUILD)/final.def: $(BUILD)/eco.stamp
	ECO_CHANGES=$(ECO_CHANGES) $(call PNR_STAGE,eco) > /dev/null
endif

# GDS, merged from the final DEF and the kit's cell layouts
$(BUILD)/final.gds: $(BUILD)/gds.stamp
	klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$@ > $(BUILD)/gds.log 2>&1

# Layout pictures
$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $@) openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/picture_$*.log

$(BUILD)/place.def: $(BUILD)/place.odb
$(BUILD)/cts.def: $(BUILD)/cts.odb

# Pictures for the run records
# The viewer writes full colour, so each picture is cut to 16 colours to stay small.
# The layout picture shows the released layout, that of release 1.2 (section ECO).
.PHONY: record-pictures
record-pictures: runs/layout.png runs/placement_units.png runs/congestion.png runs/eco_cells.png \
    runs/lanes8_layout.png runs/lanes8_placement_units.png runs/power_eco_cells.png

runs/layout.png: $(ECO_BUILD)/final.png
	magick $< -resize 800x -colors 16 PNG8:$@

runs/placement_units.png: $(BUILD)/place.def flow/unit_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $(BUILD))/placement_units.png \
	    openroad -exit -no_init -no_splash flow/unit_picture.tcl > $(BUILD)/picture_units.log
	magick $(BUILD)/placement_units.png -colors 16 PNG8:$@

runs/congestion.png: $(BUILD)/cts.def flow/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $(BUILD))/congestion.png \
	    openroad -exit -no_init -no_splash -threads 4 flow/congestion_picture.tcl > $(BUILD)/picture_congestion.log
	magick $(BUILD)/congestion.png -colors 16 PNG8:$@

$(BUILD)/route.odb $(BUILD)/route.spef $(BUILD)/route.rpt $(BUILD)/route_drc.rpt $(BUILD)/eco_function.rpt: $(BUILD)/route.def
$(BUILD)/eco.odb $(BUILD)/eco.rpt $(BUILD)/final.odb $(BUILD)/final.v: $(BUILD)/final.def
$(BUILD)/power_eco_changes.tsv: $(BUILD)/final.def

# Hand-off views
# One session a corner and mode, so that each timing model sees its own corner's libraries
# alone. The functional session extracts the corner, and the slow one also writes the abstract,
# the netlist and the functional SDC. Flat timing of the layout then gives each port bit's
# slack, and the margins bring each model down to it. A last session writes the shift SDC.
.NOTPARALLEL: views
MARGIN_RUN := sta -no_init -exit -threads 4
FLAT_RUN := openroad -exit -no_init -no_splash -threads $(THREADS)

define view_rules
$(VIEWS)/$(DESIGN)_$(1)_$(2)_unmargined.lib: $(BUILD)/views.stamp $(if $(filter shift,$(1)),$(VIEWS)/$(DESIGN)_func_$(2)_unmargined.lib)
	VIEW_CORNER=$(2) VIEW_MODE=$(1) VIEWS_DIR=$(VIEWS) VIEWS_SDC=constraints/views$(if $(filter shift,$(1)),_shift).sdc \
	    $$(call PNR_STAGE,views) > /dev/null
	mv $(BUILD)/views.log $(VIEWS)/views_$(1)_$(2).log

$(VIEWS)/flat_$(1)_$(2).tcl: $(VIEWS)/$(DESIGN)_$(1)_$(2)_unmargined.lib
	VIEW_CORNER=$(2) VIEW_MODE=$(1) VIEWS_DIR=$(VIEWS) VIEWS_SDC=constraints/views$(if $(filter shift,$(1)),_shift).sdc \
	    $(FLAT_RUN) flow/view_flat.tcl > $(VIEWS)/flat_$(1)_$(2).log 2>&1

$(VIEWS)/$(DESIGN)_$(1)_$(2).lib: $(VIEWS)/flat_$(1)_$(2).tcl
	VIEW_CORNER=$(2) VIEW_MODE=$(1) VIEWS_DIR=$(VIEWS) $(MARGIN_RUN) flow/view_margins.tcl > $(VIEWS)/margins_$(1)_$(2).log 2>&1

$(VIEWS)/$(DESIGN)_$(1)_$(2)_margins.rpt: $(VIEWS)/$(DESIGN)_$(1)_$(2).lib
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(mode),$(corner)))))

$(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/$(DESIGN)_func_ss_unmargined.lib
	VIEW_CORNER=ss VIEW_MODE=shift_sdc VIEWS_DIR=$(VIEWS) SHIFT_SDC=constraints/shift.sdc $(call PNR_STAGE,views) > /dev/null
	mv $(BUILD)/views.log $(VIEWS)/views_shift_sdc.log

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).sdc $(VIEWS)/$(DESIGN)_ss.spef: $(VIEWS)/$(DESIGN)_func_ss_unmargined.lib
$(VIEWS)/$(DESIGN)_ff.spef: $(VIEWS)/$(DESIGN)_func_ff_unmargined.lib

# Hand-off folder
# Copies of the GDS and the views in one place, with a manifest of each file's corner, mode,
# source and hash, and of the commit and run. Other targets may add files through HANDOFF_EXTRA,
# and files under power/ join the manifest.
HANDOFF := $(BUILD)/handoff
RUN ?= unlabelled

# The checkout whose commit the manifest names; an ECO build runs in a copy of it. A derivative
# names the patches of its copy in HANDOFF_PATCHES, and the manifest gives their hashes.
SOURCE_ROOT ?= .
HANDOFF_EXTRA ?= power-handoff
HANDOFF_PATCHES ?=

# File, corner, mode and source of each entry
HANDOFF_TABLE := \
    $(DESIGN).gds,all,all,$(BUILD)/final.gds \
    $(DESIGN).lef,all,all,$(VIEWS)/$(DESIGN).lef \
    $(DESIGN)_func_ss.lib,SS,func,$(VIEWS)/$(DESIGN)_func_ss.lib \
    $(DESIGN)_func_ff.lib,FF,func,$(VIEWS)/$(DESIGN)_func_ff.lib \
    $(DESIGN)_shift_ss.lib,SS,shift,$(VIEWS)/$(DESIGN)_shift_ss.lib \
    $(DESIGN)_shift_ff.lib,FF,shift,$(VIEWS)/$(DESIGN)_shift_ff.lib \
    $(DESIGN)_func_ss_margins.rpt,SS,func,$(VIEWS)/$(DESIGN)_func_ss_margins.rpt \
    $(DESIGN)_func_ff_margins.rpt,FF,func,$(VIEWS)/$(DESIGN)_func_ff_margins.rpt \
    $(DESIGN)_shift_ss_margins.rpt,SS,shift,$(VIEWS)/$(DESIGN)_shift_ss_margins.rpt \
    $(DESIGN)_shift_ff_margins.rpt,FF,shift,$(VIEWS)/$(DESIGN)_shift_ff_margins.rpt \
    $(DESIGN).v,all,all,$(VIEWS)/$(DESIGN).v \
    $(DESIGN)_ss.spef,SS,all,$(VIEWS)/$(DESIGN)_ss.spef \
    $(DESIGN)_ff.spef,FF,all,$(VIEWS)/$(DESIGN)_ff.spef \
    $(DESIGN)_func.sdc,all,func,$(VIEWS)/$(DESIGN).sdc \
    $(DESIGN)_shift.sdc,all,shift,$(VIEWS)/$(DESIGN)_shift.sdc

COMMA := ,
handoff_field = $(word $(2),$(subst $(COMMA), ,$(1)))

# A metal-only ECO hands off its change list and the layers that it changed. Its spare table
# marks each spare used or free.
ifneq ($(METAL_ECO_FROM),)
HANDOFF_TABLE += $(DESIGN)_metal_eco_nets.csv,all,all,$(BUILD)/metal_eco_nets.csv \
    $(DESIGN)_metal_eco_layers.txt,all,all,$(BUILD)/metal_eco_layers.txt \
    $(DESIGN)_spares_used.csv,all,all,$(BUILD)/spares_used.csv \
    $(DESIGN)_unscanned.csv,all,all,metal_eco/spare_flops.csv
export SPARES_USED := $(BUILD)/spares_used.csv
$(BUILD)/spares.csv: $(BUILD)/spares_used.csv
endif
HANDOFF_FILES := $(foreach entry,$(HANDOFF_TABLE),$(HANDOFF)/$(call handoff_field,$(entry),1))
$(foreach entry,$(HANDOFF_TABLE),$(eval $(HANDOFF)/$(call handoff_field,$(entry),1): $(call handoff_field,$(entry),4)))

.PHONY: handoff
handoff: $(HANDOFF_FILES) $(HANDOFF_EXTRA)
	@commit=$$(git -C $(SOURCE_ROOT) rev-parse HEAD); \
	tree=$$(if [ -z "$$(git -C $(SOURCE_ROOT) status --porcelain --untracked-files=no)" ]; then echo clean; else echo modified; fi); \
	{ echo 'design = "$(DESIGN)"'; \
	  echo 'run = "$(RUN)"'; \
	  echo "commit = \"$$commit\""; \
	  echo "tree = \"$$tree\""; \
	  echo "written = \"$$(date -u +%Y-%m-%dT%H:%M:%SZ)\""; \
	  echo "database_sha256 = \"$$(sha256sum < $(BUILD)/final.odb | cut -d' ' -f1)\""; \
	  $(if $(ECO_FROM),echo "eco_patch_sha256 = \"$$(sha256sum < $(ECO_PATCH) | cut -d' ' -f1)\""; \
	  echo "eco_start_database_sha256 = \"$$(sha256sum < $(ECO_FROM)/final.odb | cut -d' ' -f1)\""; )\
	  $(if $(RETIME_FROM),echo "constraints_patch_sha256 = \"$$(sha256sum < $(TIMING_PATCH) | cut -d' ' -f1)\""; \
	  echo "start_database_sha256 = \"$$(sha256sum < $(RETIME_FROM)/final.odb | cut -d' ' -f1)\""; )\
	  $(if $(POWER_FROM),echo "constraints_patch_sha256 = \"$$(sha256sum < $(TIMING_PATCH) | cut -d' ' -f1)\""; \
	  echo "start_database_sha256 = \"$$(sha256sum < $(POWER_FROM)/final.odb | cut -d' ' -f1)\""; )\
	  $(if $(METAL_ECO_FROM),echo "start_database_sha256 = \"$$(sha256sum < $(METAL_ECO_FROM)/final.odb | cut -d' ' -f1)\""; \
	  echo "connections_sha256 = \"$$(sha256sum < $(METAL_ECO_TABLE) | cut -d' ' -f1)\""; )\
	  $(foreach patch,$(HANDOFF_PATCHES),echo "patch_sha256.\"$(patch)\" = \"$$(sha256sum < $(patch) | cut -d' ' -f1)\""; )\
	  for entry in $(HANDOFF_TABLE); do \
	    IFS=, read -r name corner mode source <<< "$$entry"; \
	    printf '\n[[file]]\nname = "%s"\ncorner = "%s"\nmode = "%s"\nsource = "%s"\nsha256 = "%s"\n' \
	      "$$name" "$$corner" "$$mode" "$$source" "$$(sha256sum < $(HANDOFF)/$$name | cut -d' ' -f1)"; \
	  done; \
	  if [ -d $(HANDOFF)/power ]; then \
	    find $(HANDOFF)/power -type f | sort | while read -r path; do \
	      printf '\n[[file]]\nname = "%s"\ncorner = ""\nmode = ""\nsource = "power"\nsha256 = "%s"\n' \
	        "$${path#$(HANDOFF)/}" "$$(sha256sum < $$path | cut -d' ' -f1)"; \
	    done; \
	  fi; \
	} > $(HANDOFF)/manifest.toml
	@echo "handoff: $(HANDOFF), run $(RUN), commit $$(git -C $(SOURCE_ROOT) rev-parse --short HEAD)"

$(HANDOFF_FILES):
	@mkdir -p $(@D)
	cp $< $@

# View check
# The RTL top's ports from the front end, port timing of the routed netlist and of each Liberty
# view in each mode at SS and FF, then the agreement of the views with each other and with the
# RTL, and the slack of each port bit from the views against flat timing.
CHECK_VIEWS_DIR := $(BUILD)/check_views
CHECK_VIEWS_FROM ?= $(HANDOFF)

# Noise of the comparison, and the largest amount by which a view may read a port group worse
# than flat timing, as the integration notes derive them (section Timing views and their check)
VIEWS_NOISE_PS := 2
VIEWS_PESSIMISM_PS := tower 3 result 8 apb 19 scan 8 scan_en 3

CHECK_VIEWS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VT_FLAVORS="$(VT_FLAVORS)" FUNC_SDC=$(FUNC_SDC) \
    SHIFT_VIEWS_SDC=constraints/views_shift.sdc HANDOFF_DIR=$(CHECK_VIEWS_FROM) \
    CHECK_NOISE_PS=$(VIEWS_NOISE_PS) CHECK_PESSIMISM_PS="$(VIEWS_PESSIMISM_PS)"
STA_RUN := sta -no_init -exit
OPENROAD_RUN := openroad -exit -no_init -no_splash

.PHONY: check-views check-views-fault
$(CHECK_VIEWS_DIR)/rtl_top.v: $(RTL)
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(CHECK_VIEWS_DIR)/rtl_top.log -p "read_liberty -lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib; read_slang --top $(DESIGN) $(RTL); hierarchy -top $(DESIGN); \
	    rename -top $(DESIGN)_rtl; blackbox $(DESIGN)_rtl; hierarchy -top $(DESIGN)_rtl -purge_lib; write_verilog -blackboxes $@"

# Flat timing of both corners of a mode side by side, then the views
check_views_timing = $(CHECK_VIEWS_ENV) CHECK_SIDE=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) \
    CHECK_RTL_TOP=$(CHECK_VIEWS_DIR)/rtl_top.v CHECK_FACTS=$(CHECK_VIEWS_DIR)/$(1)_$(2)_$(3).tcl \
    CHECK_FLAT_FACTS=$(CHECK_VIEWS_DIR)/flat_$(2)_$(3).tcl \
    $(STA_RUN) scripts/check_views_timing.tcl > $(CHECK_VIEWS_DIR)/$(1)_$(2)_$(3).log 2>&1

check-views: handoff $(CHECK_VIEWS_DIR)/rtl_top.v scripts/check_views.tcl scripts/check_views_timing.tcl
	@rm -f $(CHECK_VIEWS_DIR)/flat_*.tcl $(CHECK_VIEWS_DIR)/model_*.tcl
	@for mode in func shift; do \
	  for corner in ss ff; do \
	    { $(call check_views_timing,flat,$${mode},$${corner}) || echo "check_views: flat $$mode $$corner failed"; } & \
	  done; \
	  wait; \
	done
	@failed=0; for mode in func shift; do \
	  for corner in ss ff; do \
	    if [ ! -s $(CHECK_VIEWS_DIR)/flat_$${mode}_$$corner.tcl ]; then \
	      grep -v "^Warning" $(CHECK_VIEWS_DIR)/flat_$${mode}_$$corner.log | tail -n 5; failed=1; continue; \
	    fi; \
	    grep "^check_views:" $(CHECK_VIEWS_DIR)/flat_$${mode}_$$corner.log; \
	    $(call check_views_timing,model,$${mode},$${corner}) \
	      || { grep -v "^Warning" $(CHECK_VIEWS_DIR)/model_$${mode}_$$corner.log | tail -n 5; failed=1; continue; }; \
	    grep "^check_views:" $(CHECK_VIEWS_DIR)/model_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$failed
	@status=0; $(CHECK_VIEWS_ENV) CHECK_FACTS_DIR=$(CHECK_VIEWS_DIR) $(OPENROAD_RUN) scripts/check_views.tcl \
	    > $(CHECK_VIEWS_DIR)/check.log 2>&1 || status=$$?; \
	grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^license\|^$$" $(CHECK_VIEWS_DIR)/check.log || true; \
	exit $$status

# Damaged copies of the views, each of which the check must refuse with its own message
check-views-fault: check-views tests/views_faults.sh
	$(CHECK_VIEWS_ENV) STA_RUN="$(STA_RUN)" OPENROAD_RUN="$(OPENROAD_RUN)" \
	    tests/views_faults.sh $(CHECK_VIEWS_FROM) $(CHECK_VIEWS_DIR) $(CHECK_VIEWS_DIR)/fault $(VIEWS)

clean:
	rm -rf $(BUILD)

include tools/xcheck.mk

# Continuous integration
# The functional checks of the sign-off command, the flow at full size through detailed routing
# with its own checks, the early sign-off run on the placed layout, equivalence of the routed
# netlist with the RTL, and the reset X check.
SIGNOFF_CONFIG := signoff/noise_cut_met.toml

.PHONY: ci ci-releases ci-model ci-function ci-flow ci-early ci-floorplan ci-eco ci-lanes8 ci-timing-eco ci-sram128 ci-fast

CI_LOGS := build/ci_logs

# The derivatives' checks run beside those of releases 1.1 and 1.2, each with a log of its own.
# The patched copies are made first, since the halves share release 1.2's.
ci:
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory eco-tree lanes8-tree sram128-tree fast-tree metal-eco-tree
	@failed=0; \
	$(MAKE) --no-print-directory ci-lanes8 > $(CI_LOGS)/lanes8.log 2>&1 & lanes8=$$!; \
	$(MAKE) --no-print-directory ci-sram128 > $(CI_LOGS)/sram128.log 2>&1 & sram128=$$!; \
	{ status=0; $(MAKE) --no-print-directory ci-fast > $(CI_LOGS)/fast.log 2>&1 || status=1; \
	  $(MAKE) --no-print-directory ci-metal-eco > $(CI_LOGS)/metal_eco.log 2>&1 || status=1; exit $$status; } & fast=$$!; \
	$(MAKE) --no-print-directory ci-metal-eco-function > $(CI_LOGS)/metal_eco_function.log 2>&1 & metal=$$!; \
	$(MAKE) --no-print-directory ci-releases || failed=1; \
	wait $$lanes8 || failed=1; \
	wait $$sram128 || failed=1; \
	wait $$fast || failed=1; \
	wait $$metal || failed=1; \
	echo "== release 1.3.2, eight-lane derivative"; cat $(CI_LOGS)/lanes8.log; \
	echo "== release 1.6.1, four 256x128 SRAMs"; cat $(CI_LOGS)/sram128.log; \
	echo "== release 1.7, speed grade at 623 ps"; cat $(CI_LOGS)/fast.log; \
	echo "== release 1.8.1, cut bypass by a metal-only ECO"; cat $(CI_LOGS)/metal_eco_function.log $(CI_LOGS)/metal_eco.log; \
	exit $$failed

ci-releases: ci-model ci-function bench-probes bench-probes-fault bench-lanes8 ci-flow ci-early ci-floorplan equiv scan-shift \
    xcheck xcheck-fault ci-eco ci-timing-eco

ci-model:
	python3 -m pytest -q model
	python3 rtl/coefficient_table.py --check

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-flow: final report
	python3 scripts/check_flow_result.py $(BUILD)/report_func.rpt $(BUILD)/report_shift.rpt $(BUILD)/route.rpt $(BUILD)/eco.rpt
	tests/flow_result_faults.sh $(BUILD)/route.rpt
	tests/flow_result_faults.sh $(BUILD)/eco.rpt
	LAYOUT=$(BUILD)/final.odb $(CHECK_RUN) scripts/check_vt_share.tcl
	CHECK_RUN='$(CHECK_RUN)' tests/vt_share_faults.sh $(BUILD)/final.odb

# Release 1.2: the patched bench with its mutants, and the ECO stage on the frozen layout through
# detailed route and repair, with the router and slack checks of its report
ci-eco: final eco-tree
	$(ECO_MAKE) ci-model
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco_function
	$(ECO_MAKE) final
	python3 scripts/check_flow_result.py $(ECO_BUILD)/eco.rpt
	$(ECO_MAKE) floorplan-final
	$(MAKE) --no-print-directory eco-fault

# Release 1.4: the ECO stage on release 1.2's final files under the corrected constraints, the
# sign-off command's slack check at every corner with its parasitics, and its frozen check against
# the frozen layout, then the SRAM paths at each corner with the faults that their table must
# refuse. The command's other timing checks take another quarter of an hour here and are left to
# make signoff, as are the goals, which need the figures of every check. Release 1.5's power
# recovery stage runs beside them on release 1.4's final files, with its log in the CI folder.
ci-timing-eco: ci-eco timing-eco-tree power-eco-tree
	$(TIMING_MAKE) synth final
	python3 scripts/check_flow_result.py $(TIMING_BUILD)/eco.rpt
	$(TIMING_MAKE) floorplan-final
	@mkdir -p $(CI_LOGS)
	@failed=0; \
	$(MAKE) --no-print-directory ci-power-eco > $(CI_LOGS)/power_eco.log 2>&1 & power=$$!; \
	signoff run $(TIMING_CONFIG) --only lock,corners,parasitics,slack,electrical,frozen --out build/signoff/ci_timing_eco -j 4 \
	  || failed=1; \
	$(MAKE) --no-print-directory sram-paths SRAM_PATHS_PARASITICS=build/signoff/ci_timing_eco/parasitics || failed=1; \
	tests/sram_paths_faults.sh build/sram_paths/sram_paths.csv || failed=1; \
	wait $$power || failed=1; \
	echo "== release 1.5, power recovery stage"; cat $(CI_LOGS)/power_eco.log; \
	exit $$failed

# Release 1.5: the power recovery stage on release 1.4's final files, with the router and slack
# checks of its report. The faults that need only the start (a faster clock, and a start whose
# extraction is optimistic, which runs a whole stage) run beside the stage, and those of the
# exception writer after it. Its GDS, views and sign-off run are left to make signoff.
.PHONY: ci-power-eco
ci-power-eco:
	$(POWER_ECO_MAKE) synth $(BUILD)/route.def
	@mkdir -p $(CI_LOGS)
	@failed=0; \
	$(POWER_ECO_MAKE) power-eco-fault POWER_ECO_FAULTS=stage > $(CI_LOGS)/power_eco_faults.log 2>&1 & faults=$$!; \
	$(POWER_ECO_MAKE) $(BUILD)/final.def || failed=1; \
	python3 scripts/check_flow_result.py $(POWER_ECO_BUILD)/eco.rpt || failed=1; \
	$(POWER_ECO_MAKE) floorplan-final || failed=1; \
	$(POWER_ECO_MAKE) power-eco-fault POWER_ECO_FAULTS=writer || failed=1; \
	wait $$faults || failed=1; \
	cat $(CI_LOGS)/power_eco_faults.log; \
	exit $$failed

# Damaged inputs that the exception writer and the stage must refuse (tests/power_eco_faults.sh).
# POWER_ECO_FAULTS picks the cases: all, writer (which need the stage's list of changes) or stage
# (which read only the start). The stage's cases name no target, since CI runs them beside the
# stage once the start is made, and a missing start fails them.
POWER_ECO_FAULTS ?= all
POWER_ECO_FAULT_NEEDS := $(if $(filter stage,$(POWER_ECO_FAULTS)),,$(BUILD)/final.def)

.PHONY: power-eco-fault
power-eco-fault: $(POWER_ECO_FAULT_NEEDS)
	THREADS=1 tests/power_eco_faults.sh $(POWER_ECO_FAULTS) $(BUILD)/power_eco_changes.tsv \
	    signoff/$(DESIGN)_power_eco.toml $(BUILD)/power_eco_faults_$(POWER_ECO_FAULTS) $(CHECK_RUN) flow/power_eco.tcl

# Release 1.3.2: the sign-off command's functional checks of the derivative, the faults that its
# probes must refuse, its flow at full size
# through detailed routing with the router and slack checks, the early check of its placed
# layout, and its floorplan and scan targets
ci-lanes8: lanes8-tree
	signoff run $(LANES8_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_lanes8_function
	$(LANES8_MAKE) bench-probes-fault
	$(LANES8_MAKE) ci-flow
	signoff run $(LANES8_CONFIG) --early $(LANES8_BUILD)/place.def --out build/signoff/ci_lanes8_early
	$(LANES8_MAKE) ci-floorplan
	python3 scripts/pin_table.py check $(LANES8_BUILD)/final.def --table $(LANES8_PIN_TABLE)

# Release 1.6.1: the sign-off command's functional checks of the derivative, its probes and their
# faults, its result stream against release 1.2's with the damaged logs, its flow at full size
# through detailed routing with the router and slack checks, the early check of its placed layout,
# its floorplan check, its pins against the table, and equivalence of its routed netlist
ci-sram128: sram128-tree
	signoff run $(SRAM128_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_sram128_function
	$(MAKE) --no-print-directory sram128-bench-probes-fault
	$(MAKE) --no-print-directory sram128-stream sram128-stream-fault SRAM128_STREAM_TREES=
	$(SRAM128_MAKE) ci-flow
	signoff run $(SRAM128_CONFIG) --early $(SRAM128_BUILD)/place.def --out build/signoff/ci_sram128_early
	$(SRAM128_MAKE) ci-floorplan
	python3 scripts/pin_table.py check $(SRAM128_BUILD)/final.def --table $(SRAM128_PIN_TABLE)
	$(SRAM128_MAKE) equiv

# Release 1.7: the sign-off command's functional checks at 623 ps, the result stream against
# release 1.2's, its flow at full size through detailed routing with the router, slack and SLVT
# checks, the early check of its placed layout, its floorplan check, its pins against the table,
# the spare cells with the damaged layouts that their check refuses, and equivalence
ci-fast: fast-tree
	signoff run $(FAST_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_fast_function
	$(MAKE) --no-print-directory fast-stream-fault FAST_STREAM_TREES=
	$(FAST_MAKE) ci-flow
	signoff run $(FAST_CONFIG) --early $(FAST_BUILD)/place.def --out build/signoff/ci_fast_early
	$(FAST_MAKE) ci-floorplan
	python3 scripts/pin_table.py check $(FAST_BUILD)/final.def --table $(SRAM128_PIN_TABLE)
	LAYOUT=$(FAST_BUILD)/final.odb $(CHECK_RUN) scripts/check_spares.tcl
	CHECK_RUN='$(CHECK_RUN)' tests/spare_faults.sh $(FAST_BUILD)/final.odb
	$(FAST_MAKE) equiv

# Release 1.8.1: the sign-off command's functional checks with the patched RTL and bench, from the
# start; then, on release 1.7's routed layout, the ECO stage with its change list, the spares
# against the ECO's table, the damaged tables, layouts and DEFs that those checks refuse, the
# frozen check, the floorplan check, equivalence with the patched RTL, pins against the table, and
# the result stream with the bit at 0 against release 1.7's
ci-metal-eco-function: metal-eco-tree
	$(METAL_MAKE) ci-model
	signoff run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_metal_eco_function

ci-metal-eco: metal-eco-tree
	$(METAL_MAKE) synth $(BUILD)/final.def $(BUILD)/final.gds
	cat $(METAL_BUILD)/metal_eco_layers.txt
	LAYOUT=$(METAL_BUILD)/final.odb SPARES_USED=$(METAL_BUILD)/spares_used.csv $(CHECK_RUN) scripts/check_spares.tcl
	CHECK_RUN='$(CHECK_RUN)' tests/spares_used_faults.sh $(METAL_BUILD)/final.odb $(METAL_BUILD)/spares_used.csv \
	    build/check/metal_eco_spares_faults
	tests/metal_eco_changes_faults.sh $(FAST_BUILD)/final.def $(METAL_BUILD)/final.def $(TECH_LEF) \
	    build/check/metal_eco_changes_faults
	signoff run $(METAL_CONFIG) --only lock,frozen --out build/signoff/ci_metal_eco_frozen
	$(METAL_MAKE) floorplan-final FLOORPLAN_NETLIST=$(abspath $(FAST_BUILD))/synth.v
	python3 scripts/pin_table.py check $(METAL_BUILD)/final.def --table $(SRAM128_PIN_TABLE)
	$(MAKE) --no-print-directory metal-eco-stream-fault METAL_STREAM_TREES=
	$(METAL_MAKE) equiv

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out build/signoff/ci_early

ci-floorplan: final
	LAYOUT=$(BUILD)/place.odb NETLIST=$(BUILD)/synth.v $(CHECK_RUN) scripts/check_floorplan.tcl
	LAYOUT=$(BUILD)/final.odb NETLIST=$(BUILD)/synth.v $(CHECK_RUN) scripts/check_floorplan.tcl
	CHECK_RUN='$(CHECK_RUN)' tests/floorplan_faults.sh $(BUILD)

# The floorplan check on the final layout as it stands, with no stage run before it, for a release
# whose final files come from a stage on another release's database
FLOORPLAN_NETLIST ?= $(BUILD)/synth.v

.PHONY: floorplan-final
floorplan-final:
	LAYOUT=$(BUILD)/final.odb NETLIST=$(FLOORPLAN_NETLIST) $(CHECK_RUN) scripts/check_floorplan.tcl

# Sign-off
# Release 1.1 is rebuilt from the frozen sources and signed off, and so is release 1.2, the
# functional ECO on its final database (section ECO below), the eight-lane derivative of release
# 1.3.2, laid out from its own RTL (section Release 1.3 below), and release 1.4, release 1.2's layout
# re-timed under the corrected SRAM derate (section Release 1.4 below), and release 1.5, the power
# recovery on release 1.4's layout (section Release 1.5 below), and release 1.6.1, the sixteen-lane
# block with four 256x128 SRAMs (section Release 1.6 below), and release 1.7, the speed grade at
# 623 ps (section Release 1.7 below), and release 1.8.1, the metal-only ECO on release 1.7's layout
# (section Release 1.8 below). The eight-lane derivative's half and release 1.7's flow
# start at once, beside the frozen flow. The halves of releases 1.1 and 1.2 run side by side once
# the frozen layout exists, that of release 1.4 once release 1.2's final files exist and the
# eight-lane derivative's half has ended, and those of releases 1.5 and 1.6 side by side once the
# halves of releases 1.2 and 1.4 have ended. Release 1.7's half follows release 1.5's, beside
# release 1.6.1's, so that at most three sign-off runs share the memory. Release 1.8.1's ECO, GDS
# and views are made beside release 1.7's half, and its own half follows that one.
# Each half has its log. Each runs the sign-off command and then our own checks of the targets that the
# command does not measure. Every check runs, and the target fails if any of them failed. The
# command runs a fixed four jobs at a time and writes its figures to runs/signoff.csv.
OWN_CHECKS := bench-probes bench-lanes8 scan-shift xcheck power-ratios clock-report check-views
SIGNOFF_JOBS := 4
SIGNOFF_LOGS := build/signoff_logs

.PHONY: signoff signoff-frozen own-checks eco-final-files
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	$(MAKE) --no-print-directory lanes8-signoff > $(SIGNOFF_LOGS)/lanes8.log 2>&1 & lanes8=$$!; \
	$(MAKE) --no-print-directory fast-final > $(SIGNOFF_LOGS)/fast_final.log 2>&1 & fast=$$!; \
	if $(MAKE) --no-print-directory final > $(SIGNOFF_LOGS)/final.log 2>&1; then \
	  $(MAKE) --no-print-directory signoff-frozen > $(SIGNOFF_LOGS)/frozen.log 2>&1 & frozen=$$!; \
	  if $(MAKE) --no-print-directory eco-final-files > $(SIGNOFF_LOGS)/eco_final.log 2>&1; then \
	    $(MAKE) --no-print-directory eco-signoff-on-final > $(SIGNOFF_LOGS)/eco.log 2>&1 & eco=$$!; \
	    wait $$lanes8 || failed=1; lanes8=; \
	    $(MAKE) --no-print-directory timing-eco-signoff-on-final > $(SIGNOFF_LOGS)/timing_eco.log 2>&1 || failed=1; \
	    wait $$eco || failed=1; \
	    $(MAKE) --no-print-directory sram128-signoff-on-final > $(SIGNOFF_LOGS)/sram128.log 2>&1 & sram128=$$!; \
	    $(MAKE) --no-print-directory power-eco-signoff-on-final > $(SIGNOFF_LOGS)/power_eco.log 2>&1 || failed=1; \
	    wait $$fast || failed=1; fast=; \
	    $(MAKE) --no-print-directory metal-eco-final-files > $(SIGNOFF_LOGS)/metal_eco_final.log 2>&1 & metal=$$!; \
	    $(MAKE) --no-print-directory fast-signoff-on-final > $(SIGNOFF_LOGS)/fast.log 2>&1 || failed=1; \
	    if wait $$metal; then \
	      $(MAKE) --no-print-directory metal-eco-signoff-on-final > $(SIGNOFF_LOGS)/metal_eco.log 2>&1 || failed=1; \
	    else \
	      failed=1; echo "release 1.8.1: the ECO failed ($(SIGNOFF_LOGS)/metal_eco_final.log)" > $(SIGNOFF_LOGS)/metal_eco.log; \
	    fi; \
	    wait $$sram128 || failed=1; \
	  else \
	    failed=1; echo "release 1.2: the ECO failed ($(SIGNOFF_LOGS)/eco_final.log)" > $(SIGNOFF_LOGS)/eco.log; \
	    echo "release 1.4: not run, since release 1.2's layout failed" > $(SIGNOFF_LOGS)/timing_eco.log; \
	    echo "release 1.5: not run, since release 1.2's layout failed" > $(SIGNOFF_LOGS)/power_eco.log; \
	    echo "release 1.6.1: not run, since release 1.2's layout failed" > $(SIGNOFF_LOGS)/sram128.log; \
	    echo "release 1.7: not run, since release 1.2's layout failed" > $(SIGNOFF_LOGS)/fast.log; \
	    echo "release 1.8.1: not run, since release 1.2's layout failed" > $(SIGNOFF_LOGS)/metal_eco.log; \
	  fi; \
	  wait $$frozen || failed=1; \
	else \
	  failed=1; echo "release 1.1: the frozen flow failed ($(SIGNOFF_LOGS)/final.log)" > $(SIGNOFF_LOGS)/frozen.log; \
	  echo "release 1.2: not run, since release 1.1's layout failed" > $(SIGNOFF_LOGS)/eco.log; \
	  echo "release 1.4: not run, since release 1.1's layout failed" > $(SIGNOFF_LOGS)/timing_eco.log; \
	  echo "release 1.5: not run, since release 1.1's layout failed" > $(SIGNOFF_LOGS)/power_eco.log; \
	  echo "release 1.6.1: not run, since release 1.1's layout failed" > $(SIGNOFF_LOGS)/sram128.log; \
	  echo "release 1.7: not run, since release 1.1's layout failed" > $(SIGNOFF_LOGS)/fast.log; \
	  echo "release 1.8.1: not run, since release 1.1's layout failed" > $(SIGNOFF_LOGS)/metal_eco.log; \
	fi; \
	if [ -n "$$lanes8" ]; then wait $$lanes8 || failed=1; fi; \
	if [ -n "$$fast" ]; then wait $$fast || failed=1; fi; \
	echo "== release 1.1, frozen sources"; cat $(SIGNOFF_LOGS)/frozen.log; \
	echo "== release 1.2, functional ECO"; cat $(SIGNOFF_LOGS)/eco.log; \
	echo "== release 1.3.2, eight-lane derivative"; cat $(SIGNOFF_LOGS)/lanes8.log; \
	echo "== release 1.4, re-timed with the SRAM at its corner ratios"; cat $(SIGNOFF_LOGS)/timing_eco.log; \
	echo "== release 1.5, power recovery on release 1.4's layout"; cat $(SIGNOFF_LOGS)/power_eco.log; \
	echo "== release 1.6.1, four 256x128 SRAMs"; cat $(SIGNOFF_LOGS)/sram128.log; \
	echo "== release 1.7, speed grade at 623 ps"; cat $(SIGNOFF_LOGS)/fast_final.log $(SIGNOFF_LOGS)/fast.log; \
	echo "== release 1.8.1, cut bypass by a metal-only ECO"; cat $(SIGNOFF_LOGS)/metal_eco.log; \
	exit $$failed

# Release 1.2's final files, made by its ECO on release 1.1's
eco-final-files: eco-tree
	$(ECO_MAKE) final

# Release 1.1's final DEF, as runs 9 and 11 built it. The frozen sources must rebuild it byte
# for byte, since the ECO of release 1.2 starts from it.
RELEASE_1_1_FINAL_DEF_SHA256 := 1e437ee74fee0949bb4fb6991883c8f06e5bd9aafcfc3fc428cf0e4790fed550

.PHONY: release-1.1-rebuilt
release-1.1-rebuilt: final
	@digest=$$(sha256sum < $(BUILD)/final.def | cut -d' ' -f1); \
	if [ "$$digest" = "$(RELEASE_1_1_FINAL_DEF_SHA256)" ]; then \
	  echo "release 1.1: $(BUILD)/final.def rebuilt byte for byte"; \
	else \
	  echo "release 1.1: $(BUILD)/final.def differs from the release (sha256 $$digest)"; exit 1; \
	fi

signoff-frozen: final views
	@failed=0; \
	$(MAKE) --no-print-directory release-1.1-rebuilt || failed=1; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(DESIGN) -j $(SIGNOFF_JOBS) --record || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	exit $$failed

own-checks: final views
	@failed=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed=1; done; \
	python3 scripts/check_flow_result.py $(BUILD)/route.rpt $(BUILD)/eco.rpt || failed=1; \
	LAYOUT=$(BUILD)/final.odb $(CHECK_RUN) scripts/check_vt_share.tcl || failed=1; \
	LAYOUT=$(BUILD)/final.odb NETLIST=$(BUILD)/synth.v $(CHECK_RUN) scripts/check_floorplan.tcl || failed=1; \
	exit $$failed

# ECO
# Release 1.2 is the frozen release with one functional change, made as an ECO on its final
# database. The patch under eco/ holds every change of the RTL, model and testbench. It is
# applied to a copy of the tree, where the usual targets run with ECO_FROM set: synthesis with
# the frozen settings, then the ECO stage in place of placement, clock tree and routing, and the
# same repair, GDS and views as the frozen flow.
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_TREE) ECO_FROM=$(abspath $(BUILD)) SOURCE_ROOT=$(CURDIR)

.PHONY: eco-tree eco-route eco-final eco-signoff eco-signoff-on-final eco-bench eco-handoff eco-check-views eco-fault eco-except
eco-tree: $(ECO_TREE)/tree.stamp

# The copy is made again only when a tracked file or the patch changes in content.
$(ECO_TREE)/tree.stamp: FORCE
	@mkdir -p $(@D)
	@{ git ls-files -z | xargs -0 sha256sum; sha256sum $(ECO_PATCH); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  find $(ECO_TREE) -mindepth 1 -maxdepth 1 ! -name build ! -name tree.stamp.new -exec rm -rf {} +; \
	  git ls-files -z | xargs -0 cp --parents -t $(ECO_TREE); \
	  patch -p1 -s -d $(ECO_TREE) --no-backup-if-mismatch < $(ECO_PATCH); \
	  mv $@.new $@; echo "eco: $(ECO_TREE) patched with $(ECO_PATCH)"; fi

eco-route: final eco-tree
	$(ECO_MAKE) route

eco-final: final eco-tree
	$(ECO_MAKE) final views

define ECO_SIGNOFF
	@failed=0; \
	signoff run $(ECO_CONFIG) --out build/signoff/$(DESIGN)_eco -j $(SIGNOFF_JOBS) --record || failed=1; \
	$(ECO_MAKE) own-checks || failed=1; \
	exit $$failed
endef

eco-signoff: eco-final
	$(ECO_SIGNOFF)

# Within make signoff, which has built the frozen layout already. The frozen half checks the
# frozen stages' stamps at the same time, so this half leaves them alone.
eco-signoff-on-final: eco-tree
	$(ECO_MAKE) final views
	$(ECO_SIGNOFF)

eco-bench: eco-tree
	$(ECO_MAKE) bench-probes

# The [frozen] exceptions of the ECO's configuration, from the ECO stage's report
eco-except: eco-route
	python3 scripts/eco_except.py $(ECO_BUILD)/eco_function.rpt $(ECO_CONFIG)

# Picture of the cells that the ECO added, for its run record
runs/power_eco_cells.png: $(POWER_ECO_BUILD)/final.def $(POWER_ECO_BUILD)/power_eco_changes.tsv flow/power_eco_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< CHANGES=$(POWER_ECO_BUILD)/power_eco_changes.tsv \
	    IMAGE=$(abspath $(POWER_ECO_BUILD))/power_eco_cells.png \
	    openroad -exit -no_init -no_splash flow/power_eco_picture.tcl > $(POWER_ECO_BUILD)/picture_power_eco_cells.log
	magick $(POWER_ECO_BUILD)/power_eco_cells.png -colors 16 PNG8:$@

runs/eco_cells.png: $(ECO_BUILD)/final.def $(ECO_BUILD)/eco_function.rpt flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< ECO_REPORT=$(ECO_BUILD)/eco_function.rpt IMAGE=$(abspath $(ECO_BUILD))/eco_cells.png \
	    openroad -exit -no_init -no_splash flow/eco_picture.tcl > $(ECO_BUILD)/picture_eco_cells.log
	magick $(ECO_BUILD)/eco_cells.png -colors 16 PNG8:$@

# Damaged inputs that the cone copy must refuse
eco-fault: eco-route
	tests/eco_faults.sh $(BUILD)/synth.v $(ECO_BUILD)/synth.v $(BUILD)/final.v $(ECO_BUILD)/faults $(ECO_LIBERTY)

eco-handoff: eco-final
	$(ECO_MAKE) handoff RUN=$(RUN)

eco-check-views: eco-final
	$(ECO_MAKE) check-views RUN=$(RUN)

# Release 1.3.2: the eight-lane derivative
# Release 1.2's sources at L = 8, laid out from their RTL in an outline of their own. The
# derivative's patch, applied after release 1.2's, sets the top's default lane count to 8. The pin
# patch places every pin from the committed table of release 1.3.1's pins, and the crossing's
# patches follow. The patches go into a copy of the tree, where the usual targets run
# with LANES = 8 in a build folder of their own, so that the builds of releases 1.1 and 1.2 stay as
# they are.
LANES8_PATCH := derivative/lanes8.patch derivative/lanes8_pins.patch $(CROSSING_PATCH) crossing_fix/bench_lanes8.patch
LANES8_TREE := build/lanes8/tree
LANES8_BUILD := $(LANES8_TREE)/$(BUILD)
LANES8_CONFIG := signoff/$(DESIGN)_lanes8.toml
LANES8_MAKE = $(MAKE) --no-print-directory -C $(LANES8_TREE) LANES=8 SOURCE_ROOT=$(CURDIR) \
    HANDOFF_PATCHES="$(ECO_PATCH) $(LANES8_PATCH)"

.PHONY: lanes8-tree lanes8-synth lanes8-place lanes8-route lanes8-final lanes8-signoff lanes8-handoff \
    lanes8-check-views lanes8-feed-points lanes8-outline
lanes8-tree: $(LANES8_TREE)/tree.stamp

# The copy is made again only when a tracked file or a patch changes in content.
$(LANES8_TREE)/tree.stamp: FORCE
	@mkdir -p $(@D)
	@{ git ls-files -z | xargs -0 sha256sum; sha256sum $(ECO_PATCH) $(LANES8_PATCH); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  find $(LANES8_TREE) -mindepth 1 -maxdepth 1 ! -name build ! -name tree.stamp.new -exec rm -rf {} +; \
	  git ls-files -z | xargs -0 cp --parents -t $(LANES8_TREE); \
	  patch -p1 -s -d $(LANES8_TREE) --no-backup-if-mismatch < $(ECO_PATCH); \
	  for patch in $(LANES8_PATCH); do \
	    patch -p1 -s -d $(LANES8_TREE) --no-backup-if-mismatch < $$patch; \
	  done; \
	  mv $@.new $@; echo "lanes8: $(LANES8_TREE) patched with $(ECO_PATCH) $(LANES8_PATCH)"; fi

lanes8-synth: lanes8-tree
	$(LANES8_MAKE) synth

lanes8-place: lanes8-tree
	$(LANES8_MAKE) place

lanes8-route: lanes8-tree
	$(LANES8_MAKE) route

lanes8-final: lanes8-tree
	$(LANES8_MAKE) final views

# The sign-off command on the derivative's configuration, then our own checks of its layout
lanes8-signoff: lanes8-final
	@failed=0; \
	signoff run $(LANES8_CONFIG) --out build/signoff/$(DESIGN)_lanes8 -j $(SIGNOFF_JOBS) --record || failed=1; \
	$(LANES8_MAKE) own-checks || failed=1; \
	$(MAKE) --no-print-directory lanes8-pins || failed=1; \
	exit $$failed

lanes8-handoff: lanes8-final
	$(LANES8_MAKE) handoff RUN=$(RUN)

lanes8-check-views: lanes8-final
	$(LANES8_MAKE) check-views RUN=$(RUN)

# The derivative's pin table: every pin of release 1.3.1's final layout with its direction, layer
# and shape, the die and the keep-out's blockages, committed. LANES8_PINS_FROM must name release
# 1.3.1's final DEF, which make lanes8-final builds in a checkout of commit 40a1b20.
LANES8_PIN_TABLE := flow/outlines/$(DESIGN)_lanes8_pins.csv
LANES8_PINS_FROM ?=

.PHONY: lanes8-pin-table lanes8-pins
lanes8-pin-table:
	@test -n "$(LANES8_PINS_FROM)" || { echo "lanes8-pin-table: LANES8_PINS_FROM must name release 1.3.1's final DEF"; exit 1; }
	python3 scripts/pin_table.py write $(LANES8_PINS_FROM) --output $(LANES8_PIN_TABLE) \
	    --source "release 1.3.1's final DEF (make lanes8-pin-table)"

# The derivative's final DEF and abstract against the table
lanes8-pins: lanes8-final
	python3 scripts/pin_table.py check $(LANES8_BUILD)/final.def --table $(LANES8_PIN_TABLE)
	python3 scripts/pin_table.py check $(LANES8_BUILD)/views/$(DESIGN).lef --table $(LANES8_PIN_TABLE)

# The derivative's outline, written from its first synthesis and committed; the floorplan and its
# check then read it as they read release 1.1's
LANES8_OUTLINE := flow/outlines/$(DESIGN)_lanes8_R_L.tcl
LANES8_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef

lanes8-outline: lanes8-synth
	python3 scripts/derive_outline.py $(LANES8_BUILD)/synth.v --lef $(LANES8_LEF) --output $(LANES8_OUTLINE) \
	    --source "the first synthesis at L = 8 of release 1.2's RTL"

# Pictures of the derivative's layout and of its placement by unit, for its run record
runs/lanes8_layout.png: $(LANES8_BUILD)/final.png
	magick $< -resize 800x -colors 16 PNG8:$@

runs/lanes8_placement_units.png: $(LANES8_BUILD)/place.def flow/unit_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $(LANES8_BUILD))/placement_units.png \
	    openroad -exit -no_init -no_splash flow/unit_picture.tcl > $(LANES8_BUILD)/picture_units.log
	magick $(LANES8_BUILD)/placement_units.png -colors 16 PNG8:$@

# IR feed points of the derivative's grid, at the same 30 um M8 pitch
lanes8-feed-points: lanes8-tree
	$(LANES8_MAKE) build/noise_cut_met/pdn.odb
	python3 scripts/feed_points.py $(LANES8_BUILD)/pdn.def --pitch 30 --output signoff/feed_points_lanes8.toml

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

# Release 1.4: release 1.2's layout re-timed
# The SRAM's typical view is derated by the corner ratios of the kit's cells, as at L = 8. The
# patch under timing_eco/ holds the corrected derate of both modes' constraints. It goes into a
# copy of the tree after release 1.2's patch, where the usual targets run with RETIME_FROM naming
# release 1.2's build folder: its netlist and final files stand for synthesis and routing, and the
# post-route repair then times them under the corrected constraints and fixes what fails.
TIMING_PATCH := timing_eco/sram_derate.patch
TIMING_TREE := build/timing_eco/tree
TIMING_BUILD := $(TIMING_TREE)/$(BUILD)
TIMING_CONFIG := signoff/$(DESIGN)_timing_eco.toml
TIMING_MAKE = $(MAKE) --no-print-directory -C $(TIMING_TREE) RETIME_FROM=$(abspath $(ECO_BUILD)) \
    TIMING_PATCH=$(abspath $(TIMING_PATCH)) SOURCE_ROOT=$(CURDIR)

.PHONY: timing-eco-tree timing-eco-final timing-eco-signoff timing-eco-signoff-on-final timing-eco-handoff \
    timing-eco-check-views timing-eco-except sram-paths
timing-eco-tree: $(TIMING_TREE)/tree.stamp

# The copy is made again only when a tracked file or a patch changes in content.
$(TIMING_TREE)/tree.stamp: FORCE
	@mkdir -p $(@D)
	@{ git ls-files -z | xargs -0 sha256sum; sha256sum $(ECO_PATCH) $(TIMING_PATCH); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  find $(TIMING_TREE) -mindepth 1 -maxdepth 1 ! -name build ! -name tree.stamp.new -exec rm -rf {} +; \
	  git ls-files -z | xargs -0 cp --parents -t $(TIMING_TREE); \
	  patch -p1 -s -d $(TIMING_TREE) --no-backup-if-mismatch < $(ECO_PATCH); \
	  patch -p1 -s -d $(TIMING_TREE) --no-backup-if-mismatch < $(TIMING_PATCH); \
	  mv $@.new $@; echo "timing_eco: $(TIMING_TREE) patched with $(ECO_PATCH) and $(TIMING_PATCH)"; fi

timing-eco-final: eco-final timing-eco-tree
	$(TIMING_MAKE) synth final views

define TIMING_SIGNOFF
	@failed=0; \
	signoff run $(TIMING_CONFIG) --out build/signoff/$(DESIGN)_timing_eco -j $(SIGNOFF_JOBS) --record || failed=1; \
	$(TIMING_MAKE) own-checks || failed=1; \
	exit $$failed
endef

timing-eco-signoff: timing-eco-final
	$(TIMING_SIGNOFF)

# Within make signoff, which has built release 1.2's final files already
timing-eco-signoff-on-final: timing-eco-tree
	$(TIMING_MAKE) synth final views
	$(TIMING_SIGNOFF)

timing-eco-handoff: timing-eco-final
	$(TIMING_MAKE) handoff RUN=$(RUN)

timing-eco-check-views: timing-eco-final
	$(TIMING_MAKE) check-views RUN=$(RUN)

# The [frozen] exceptions of release 1.4's configuration, from the frozen layout's final DEF and its own
timing-eco-except: timing-eco-final
	python3 scripts/frozen_except.py $(BUILD)/final.def $(TIMING_BUILD)/final.def $(TIMING_CONFIG)

# Release 1.5: power recovery on release 1.4's layout
# A copy of the tree with release 1.4's patches, where the usual targets run with POWER_FROM
# naming release 1.4's build folder: its netlist and final files stand for synthesis and routing,
# and the power recovery stage (flow/power_eco.tcl) takes the place of the post-route repair.
# Constraints, RTL and bench are release 1.4's.
POWER_ECO_CONFIG := signoff/$(DESIGN)_power_eco.toml
POWER_ECO_MAKE = $(MAKE) --no-print-directory -C $(POWER_ECO_TREE) POWER_FROM=$(abspath $(TIMING_BUILD)) \
    TIMING_PATCH=$(abspath $(TIMING_PATCH)) SOURCE_ROOT=$(CURDIR)

.PHONY: power-eco-tree power-eco-final power-eco-signoff power-eco-signoff-on-final power-eco-handoff \
    power-eco-check-views power-eco-except
power-eco-tree: $(POWER_ECO_TREE)/tree.stamp

# The copy is made again only when a tracked file or a patch changes in content.
$(POWER_ECO_TREE)/tree.stamp: FORCE
	@mkdir -p $(@D)
	@{ git ls-files -z | xargs -0 sha256sum; sha256sum $(ECO_PATCH) $(TIMING_PATCH); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  find $(POWER_ECO_TREE) -mindepth 1 -maxdepth 1 ! -name build ! -name tree.stamp.new -exec rm -rf {} +; \
	  git ls-files -z | xargs -0 cp --parents -t $(POWER_ECO_TREE); \
	  patch -p1 -s -d $(POWER_ECO_TREE) --no-backup-if-mismatch < $(ECO_PATCH); \
	  patch -p1 -s -d $(POWER_ECO_TREE) --no-backup-if-mismatch < $(TIMING_PATCH); \
	  mv $@.new $@; echo "power_eco: $(POWER_ECO_TREE) patched with $(ECO_PATCH) and $(TIMING_PATCH)"; fi

power-eco-final: timing-eco-final power-eco-tree
	$(POWER_ECO_MAKE) synth final views

define POWER_ECO_SIGNOFF
	@failed=0; \
	signoff run $(POWER_ECO_CONFIG) --out build/signoff/$(DESIGN)_power_eco -j $(SIGNOFF_JOBS) --record || failed=1; \
	$(POWER_ECO_MAKE) own-checks || failed=1; \
	exit $$failed
endef

power-eco-signoff: power-eco-final
	$(POWER_ECO_SIGNOFF)

# Within make signoff, which has built release 1.4's final files already
power-eco-signoff-on-final: power-eco-tree
	$(POWER_ECO_MAKE) synth final views
	$(POWER_ECO_SIGNOFF)

power-eco-handoff: power-eco-final
	$(POWER_ECO_MAKE) handoff RUN=$(RUN)

power-eco-check-views: power-eco-final
	$(POWER_ECO_MAKE) check-views RUN=$(RUN)

# The [frozen] exceptions of release 1.5's configuration, from the stage's list of changes
power-eco-except: power-eco-final
	python3 scripts/power_except.py $(POWER_ECO_BUILD)/power_eco_changes.tsv $(POWER_ECO_CONFIG)

# Paths into and out of the SRAMs
# Every SRAM pin group with its worst setup and hold slack, in both modes at SS, TT and FF, on a
# routed database with the sign-off command's parasitics of each corner. A third pass times the
# paths from scan_en to the chip enables, which either mode holds constant. By default the
# database is release 1.4's, timed under the constraints of its tree. Nine sessions of one
# thread each run side by side.
SRAM_PATHS_FROM ?= $(TIMING_BUILD)
SRAM_PATHS_PARASITICS ?= build/signoff/$(DESIGN)_timing_eco/parasitics
SRAM_PATHS_CONSTRAINTS ?= $(TIMING_TREE)/constraints
SRAM_PATHS_REPORT ?= build/sram_paths/sram_paths.csv

sram-paths: override THREADS := 1
sram-paths:
	@mkdir -p $(dir $(SRAM_PATHS_REPORT))
	@rm -f $(SRAM_PATHS_REPORT) $(SRAM_PATHS_REPORT).*
	@failed=0; \
	for corner in SS TT FF; do \
	  for mode in func shift scan_en; do \
	    { SRAM_CORNER=$$corner SRAM_MODE=$$mode SRAM_DATABASE=$(SRAM_PATHS_FROM)/final.odb \
	      SRAM_SPEF=$(SRAM_PATHS_PARASITICS)/$$corner.spef SRAM_SDC=$(SRAM_PATHS_CONSTRAINTS)/$${mode/scan_en/func}.sdc \
	      SRAM_REPORT=$(SRAM_PATHS_REPORT).$${corner}_$$mode $(CHECK_RUN) flow/sram_paths.tcl \
	      > $(SRAM_PATHS_REPORT).$${corner}_$$mode.log 2>&1 || echo "sram paths: $$corner $$mode failed" >> $(SRAM_PATHS_REPORT).failed; } & \
	  done; \
	done; \
	wait; \
	if [ -e $(SRAM_PATHS_REPORT).failed ]; then \
	  cat $(SRAM_PATHS_REPORT).failed; grep -h "^sram paths:" $(SRAM_PATHS_REPORT).*.log; exit 1; fi
	@{ echo "# written by make sram-paths (flow/sram_paths.tcl) from $(SRAM_PATHS_FROM)/final.odb, $(SRAM_PATHS_PARASITICS) and $(SRAM_PATHS_CONSTRAINTS)"; \
	  echo "corner,mode,macro,pins,check,slack_ps,paths,failing,macro_clock_ps,register_clock_ps,startpoint,endpoint"; \
	  for corner in SS TT FF; do for mode in func shift scan_en; do cat $(SRAM_PATHS_REPORT).$${corner}_$$mode; done; done; } \
	  > $(SRAM_PATHS_REPORT)
	python3 scripts/sram_paths_table.py $(SRAM_PATHS_REPORT)

# Setup paths by group
# Every clk_core endpoint under PATH_GROUPS_CUT_PS of setup slack at SS, with its worst path's
# startpoint, logic depth and group (flow/path_groups.tcl), and the groups summed up. By default
# the layout is release 1.4's, timed under the constraints of its tree with its sign-off run's
# SS parasitics, as the plan of release 1.7 starts from it.
PATH_GROUPS_FROM ?= $(TIMING_BUILD)
PATH_GROUPS_PARASITICS ?= build/signoff/$(DESIGN)_timing_eco/parasitics
PATH_GROUPS_CONSTRAINTS ?= $(TIMING_TREE)/constraints
PATH_GROUPS_CUT_PS ?= 51
PATH_GROUPS_OUT ?= build/path_groups/release_1_4

.PHONY: path-groups
path-groups: override THREADS := 4
path-groups:
	@mkdir -p $(dir $(PATH_GROUPS_OUT))
	GROUPS_CORNER=SS GROUPS_CUT_PS=$(PATH_GROUPS_CUT_PS) GROUPS_OUT=$(PATH_GROUPS_OUT) \
	    GROUPS_DATABASE=$(PATH_GROUPS_FROM)/final.odb GROUPS_SPEF=$(PATH_GROUPS_PARASITICS)/SS.spef \
	    GROUPS_SDC=$(PATH_GROUPS_CONSTRAINTS)/func.sdc $(CHECK_RUN) flow/path_groups.tcl > $(PATH_GROUPS_OUT).log 2>&1 \
	    || { tail -n 5 $(PATH_GROUPS_OUT).log; exit 1; }
	@{ echo "# written by make path-groups (flow/path_groups.tcl) from $(PATH_GROUPS_FROM)/final.odb,"; \
	  echo "# $(PATH_GROUPS_PARASITICS)/SS.spef and $(PATH_GROUPS_CONSTRAINTS)/func.sdc"; \
	  cat $(PATH_GROUPS_OUT).summary.txt; } > $(PATH_GROUPS_OUT).txt
	@cat $(PATH_GROUPS_OUT).txt

# Power of each cell
# The full-load run's standard-cell power, cell by cell, measured as the power method does on
# release 1.4's layout, constraints, parasitics and dump, with each cell's connections. The totals
# must agree with the method's figures within 0.1 %. The breakdown then gives the power by group,
# unit, origin, cell function, drive and Vt flavor. One thread.
POWER_CELLS_TREE ?= $(TIMING_TREE)
POWER_CELLS_RUN ?= sustained
POWER_CELLS_DIR ?= build/power_cells
POWER_CELLS_LAYOUT ?= $(POWER_CELLS_TREE)/$(BUILD)/final.odb
POWER_CELLS_SPEF ?= $(POWER_CELLS_TREE)/$(BUILD)/final.spef
POWER_CELLS_SDC ?= $(POWER_CELLS_TREE)/constraints/func.sdc
POWER_CELLS_DUMPS ?= $(POWER_CELLS_TREE)/build/power
POWER_CELLS_SCOPE ?= $(POWER_SCOPE)
POWER_CELLS_UNATTRIBUTED_PCT ?= 1.0

POWER_CELLS_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VT_FLAVORS="$(VT_FLAVORS)" FUNC_SDC=$(POWER_CELLS_SDC) \
    POWER_LAYOUT=$(POWER_CELLS_LAYOUT) POWER_SPEF=$(POWER_CELLS_SPEF)
POWER_CELLS_TABLES = --cells $(1).tsv --groups $(1).groups.tsv --nets $(1).nets.tsv

.PHONY: power-cells power-cells-fault
power-cells: $(POWER_CELLS_DIR)/breakdown/summary.txt

$(POWER_CELLS_DIR)/cells.tsv: flow/power_cells.tcl $(POWER_CELLS_LAYOUT) $(POWER_CELLS_SPEF) $(POWER_CELLS_SDC) \
    $(POWER_CELLS_DUMPS)/$(POWER_CELLS_RUN).vcd $(POWER_CELLS_DUMPS)/$(POWER_CELLS_RUN).figures
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(POWER_CELLS_ENV) POWER_ACTIVITY=$(POWER_CELLS_DUMPS)/$(POWER_CELLS_RUN).vcd POWER_SCOPE=$(POWER_CELLS_SCOPE) \
	    POWER_FIGURES=$(POWER_CELLS_DUMPS)/$(POWER_CELLS_RUN).figures POWER_CELLS_OUT=$(@D)/cells \
	    $(CHECK_RUN) flow/power_cells.tcl > $(@D)/cells.log 2>&1 \
	    || { grep "power_cells:" $(@D)/cells.log || tail -n 5 $(@D)/cells.log; exit 1; }; \
	echo "$$(grep "^power_cells: standard" $(@D)/cells.log) in $$(( $$(date +%s) - start )) s"

$(POWER_CELLS_DIR)/breakdown/summary.txt: $(POWER_CELLS_DIR)/cells.tsv scripts/power_breakdown.py
	python3 scripts/power_breakdown.py $(call POWER_CELLS_TABLES,$(POWER_CELLS_DIR)/cells) \
	    --out $(@D) --unattributed-limit $(POWER_CELLS_UNATTRIBUTED_PCT)

# Doctored inputs
# Each must stop its script with its own message. The measurement's cases use the idle run's dump,
# which reads in seconds: a dump that is absent, the right dump under the testbench's scope, which
# holds no cell of the block, and the idle figures with their total raised by 0.2 %. The breakdown's cases use
# the full-load tables: a connection table that is absent, a cell table without its last thousand
# rows, a cell table with one register's power raised tenfold, and a connection table cut to its
# first tenth, which leaves cells without a unit.
POWER_CELLS_FAULT_DIR := $(POWER_CELLS_DIR)/fault
POWER_CELLS_FAULTS := absent scope total tables rows value unattributed

power-cells-fault: $(POWER_CELLS_DIR)/cells.tsv flow/power_cells.tcl scripts/power_breakdown.py \
    $(POWER_CELLS_DUMPS)/idle.vcd $(POWER_CELLS_DUMPS)/idle.figures
	@mkdir -p $(POWER_CELLS_FAULT_DIR)/rows $(POWER_CELLS_FAULT_DIR)/value
	@awk '$$1 == "cell_mw" { $$2 = $$2 * 1.002 } { print }' $(POWER_CELLS_DUMPS)/idle.figures \
	    > $(POWER_CELLS_FAULT_DIR)/idle.figures
	@head -n -1000 $(POWER_CELLS_DIR)/cells.tsv > $(POWER_CELLS_FAULT_DIR)/rows/cells.tsv
	@awk -F '\t' -v OFS='\t' -v CONVFMT=%.9g -v OFMT=%.9g 'NR > 1 && $$3 == "sequential" && $$7 > 0 && !done { for (i = 4; i <= 8; i++) $$i *= 10; done = 1 } \
	    { print }' $(POWER_CELLS_DIR)/cells.tsv > $(POWER_CELLS_FAULT_DIR)/value/cells.tsv
	@head -n $$(( $$(wc -l < $(POWER_CELLS_DIR)/cells.nets.tsv) / 10 )) $(POWER_CELLS_DIR)/cells.nets.tsv \
	    > $(POWER_CELLS_FAULT_DIR)/cells.nets.tsv
	@for pair in $(POWER_CELLS_DUMPS)/idle.figures:idle.figures $(POWER_CELLS_DIR)/cells.tsv:rows/cells.tsv \
	    $(POWER_CELLS_DIR)/cells.tsv:value/cells.tsv $(POWER_CELLS_DIR)/cells.nets.tsv:cells.nets.tsv; do \
	  ! cmp -s $${pair%%:*} $(POWER_CELLS_FAULT_DIR)/$${pair#*:} \
	      || { echo "power-cells-fault: doctoring $${pair%%:*} changed nothing"; exit 1; }; \
	done
	@failed=0; \
	for fault in $(POWER_CELLS_FAULTS); do \
	  activity=$(POWER_CELLS_DUMPS)/idle.vcd; scope=$(POWER_CELLS_SCOPE); figures=$(POWER_CELLS_DUMPS)/idle.figures; \
	  cells=$(POWER_CELLS_DIR)/cells.tsv; nets=$(POWER_CELLS_DIR)/cells.nets.tsv; \
	  case $$fault in \
	    absent) activity=$(POWER_CELLS_FAULT_DIR)/absent.vcd; message="power_cells: POWER_ACTIVITY: no file";; \
	    scope) scope=$(patsubst %/,%,$(dir $(POWER_CELLS_SCOPE))); message="power_cells: only";; \
	    total) figures=$(POWER_CELLS_FAULT_DIR)/idle.figures; message="power_cells: total power is";; \
	    tables) nets=$(POWER_CELLS_FAULT_DIR)/absent.nets.tsv; message="power_breakdown: $$nets is missing";; \
	    rows) cells=$(POWER_CELLS_FAULT_DIR)/rows/cells.tsv; message="power_breakdown: $$cells holds";; \
	    value) cells=$(POWER_CELLS_FAULT_DIR)/value/cells.tsv; message="cells of $$cells add up to";; \
	    unattributed) nets=$(POWER_CELLS_FAULT_DIR)/cells.nets.tsv; message="of the standard-cell power has no unit";; \
	  esac; \
	  log=$(POWER_CELLS_FAULT_DIR)/$$fault.log; \
	  case $$fault in \
	    absent|scope|total) \
	      $(POWER_CELLS_ENV) POWER_ACTIVITY=$$activity POWER_SCOPE=$$scope POWER_FIGURES=$$figures \
	          POWER_CELLS_OUT=$(POWER_CELLS_FAULT_DIR)/$$fault $(CHECK_RUN) flow/power_cells.tcl > $$log 2>&1 \
	          && status=0 || status=$$?;; \
	    *) \
	      python3 scripts/power_breakdown.py --cells $$cells --groups $(POWER_CELLS_DIR)/cells.groups.tsv --nets $$nets \
	          --out $(POWER_CELLS_FAULT_DIR)/$$fault --unattributed-limit $(POWER_CELLS_UNATTRIBUTED_PCT) > $$log 2>&1 \
	          && status=0 || status=$$?;; \
	  esac; \
	  if [ $$status = 0 ]; then \
	    echo "power-cells-fault, $$fault: FAIL, the doctored input passed ($$log)"; failed=1; \
	  elif grep -qF "$$message" $$log; then \
	    echo "power-cells-fault, $$fault: pass, refused with exit $$status:"; grep -m 1 -F "$$message" $$log; \
	  else \
	    echo "power-cells-fault, $$fault: FAIL, refused without the expected message ($$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Margins of every cell
# The setup and hold slack of every standard cell, its output slews and loads against their limits
# and its input pin capacitances, in both modes at SS, TT and FF, with the sign-off command's
# parasitics of each corner, and the clock pins of every register and SRAM. The table that joins
# them is the input of a power-recovery ECO. By default the database is release 1.4's, timed under
# the constraints of its tree. Six sessions of one thread each run four at a time.
CELL_MARGINS_FROM ?= $(TIMING_BUILD)
CELL_MARGINS_PARASITICS ?= build/signoff/$(DESIGN)_timing_eco/parasitics
CELL_MARGINS_CONSTRAINTS ?= $(TIMING_TREE)/constraints
CELL_MARGINS_DIR ?= build/cell_margins
CELL_MARGINS_SESSIONS := SS_func SS_shift TT_func TT_shift FF_func FF_shift
CELL_MARGINS_JOBS := 4

cell_margins_env = PLATFORM_DIR=$(PLATFORM_DIR) VT_FLAVORS="$(VT_FLAVORS)" THREADS=1 \
    MARGIN_CORNER=$(firstword $(subst _, ,$(1))) MARGIN_MODE=$(lastword $(subst _, ,$(1))) \
    MARGIN_DATABASE=$(CELL_MARGINS_FROM)/final.odb \
    MARGIN_SPEF=$(CELL_MARGINS_PARASITICS)/$(firstword $(subst _, ,$(1))).spef \
    MARGIN_CONSTRAINTS=$(CELL_MARGINS_CONSTRAINTS)

.PHONY: cell-margins cell-margins-sessions cell-margins-fault
cell-margins:
	@$(MAKE) --no-print-directory -j $(CELL_MARGINS_JOBS) cell-margins-sessions
	python3 scripts/cell_margins.py $(CELL_MARGINS_DIR)

cell-margins-sessions: $(CELL_MARGINS_SESSIONS:%=$(CELL_MARGINS_DIR)/%.figures.tsv)

$(CELL_MARGINS_DIR)/%.figures.tsv: flow/cell_margins.tcl FORCE
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(call cell_margins_env,$*) MARGIN_OUT=$(CELL_MARGINS_DIR)/$* $(CHECK_RUN) flow/cell_margins.tcl \
	    > $(CELL_MARGINS_DIR)/$*.log 2>&1 || { grep "^cell margins:" $(CELL_MARGINS_DIR)/$*.log || tail -n 5 $(CELL_MARGINS_DIR)/$*.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(CELL_MARGINS_DIR)/$*.seconds
	@echo "cell margins: $$(grep "^$(subst _, ,$*): [0-9]* cells" $(CELL_MARGINS_DIR)/$*.log) in $$(cat $(CELL_MARGINS_DIR)/$*.seconds) s"

# Doctored inputs, each of which a session or the join must refuse with its own message, on the
# folder of a passing run
cell-margins-fault:
	$(call cell_margins_env,SS_func) CHECK_RUN='$(CHECK_RUN)' tests/cell_margins_faults.sh $(CELL_MARGINS_DIR)

# Release 1.6.1: the sixteen-lane block with its tower buffer in four fakeram_256x128 macros
# (specification, section Release 1.6). The copy takes release 1.2's patch and release 1.4's SRAM
# derate, then names the 256x128 macro wherever its flow, constraints, scripts, tool settings and
# Makefile name the 256x64 one, and then takes the derivative's RTL and bench patch, its flow
# patch and the crossing's patches. The usual targets run there at L = 16 in a build folder of their own, on the four threads
# that the flow patch sets.
SRAM128_PATCH := derivative/sram128.patch
SRAM128_FLOW_PATCH := derivative/sram128_flow.patch $(CROSSING_PATCH) crossing_fix/bench_sram128.patch
SRAM128_TREE := build/sram128/tree
SRAM128_BUILD := $(SRAM128_TREE)/$(BUILD)
SRAM128_CONFIG := signoff/$(DESIGN)_sram128.toml
SRAM128_MAKE = $(MAKE) --no-print-directory -C $(SRAM128_TREE) SOURCE_ROOT=$(CURDIR) \
    HANDOFF_PATCHES="$(ECO_PATCH) $(TIMING_PATCH) $(SRAM128_PATCH) $(SRAM128_FLOW_PATCH)"
SRAM128_RENAMED := flow constraints scripts tools Makefile
SRAM128_PIN_TABLE := flow/outlines/$(DESIGN)_sram128_pins.csv
SRAM128_STREAM_DIR := build/sram128/stream
# CI makes the patched copies before its halves start, and names none here, so that no two halves
# check the same copy at once.
SRAM128_STREAM_TREES ?= eco-tree sram128-tree

.PHONY: sram128-tree sram128-bench-probes sram128-bench-probes-fault sram128-stream sram128-stream-fault \
    sram128-synth sram128-place sram128-route sram128-final sram128-signoff sram128-handoff sram128-check-views \
    sram128-feed-points sram128-sram-paths sram128-early sram128-timing sram128-floorplan sram128-pins \
    sram128-pins-fault sram128-pin-table sram128-abstract sram128-abstract-fault sram128-signoff-on-final
sram128-tree: $(SRAM128_TREE)/tree.stamp

# The copy is made again only when a tracked file or a patch changes in content.
$(SRAM128_TREE)/tree.stamp: FORCE
	@mkdir -p $(@D)
	@{ git ls-files -z | xargs -0 sha256sum; sha256sum $(ECO_PATCH) $(TIMING_PATCH) $(SRAM128_PATCH) \
	    $(SRAM128_FLOW_PATCH); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  find $(SRAM128_TREE) -mindepth 1 -maxdepth 1 ! -name build ! -name tree.stamp.new -exec rm -rf {} +; \
	  git ls-files -z | xargs -0 cp --parents -t $(SRAM128_TREE); \
	  patch -p1 -s -d $(SRAM128_TREE) --no-backup-if-mismatch < $(ECO_PATCH); \
	  patch -p1 -s -d $(SRAM128_TREE) --no-backup-if-mismatch < $(TIMING_PATCH); \
	  grep -rlZ fakeram_256x64 $(addprefix $(SRAM128_TREE)/,$(SRAM128_RENAMED)) \
	    | xargs -0 sed -i 's/fakeram_256x64/fakeram_256x128/g'; \
	  for patch in $(SRAM128_PATCH) $(SRAM128_FLOW_PATCH); do \
	    patch -p1 -s -d $(SRAM128_TREE) --no-backup-if-mismatch < $$patch; \
	  done; \
	  mv $@.new $@; echo "sram128: $(SRAM128_TREE) patched and renamed"; fi

sram128-synth: sram128-tree
	$(SRAM128_MAKE) synth

sram128-place: sram128-tree
	$(SRAM128_MAKE) place

sram128-route: sram128-tree
	$(SRAM128_MAKE) route

sram128-final: sram128-tree
	$(SRAM128_MAKE) final views

# The sign-off command on the derivative's configuration, then our own checks: those of release
# 1.2 in the derivative's tree, its pins against the committed table, its boundary against
# release 1.2's abstract, and its result stream against release 1.2's. The derivative has sixteen
# lanes only, so the bench at L = 8 is left out.
SRAM128_OWN_CHECKS := bench-probes scan-shift xcheck power-ratios clock-report check-views
SRAM128_RELEASE_1_2 ?= eco-final

define SRAM128_SIGNOFF
	@failed=0; \
	signoff run $(SRAM128_CONFIG) --out build/signoff/$(DESIGN)_sram128 -j $(SIGNOFF_JOBS) --record || failed=1; \
	$(SRAM128_MAKE) own-checks OWN_CHECKS="$(SRAM128_OWN_CHECKS)" XCHECK_LANES=16 || failed=1; \
	$(MAKE) --no-print-directory sram128-pins || failed=1; \
	$(MAKE) --no-print-directory sram128-abstract $(1) || failed=1; \
	$(MAKE) --no-print-directory sram128-stream $(1) || failed=1; \
	exit $$failed
endef

sram128-signoff: sram128-final $(SRAM128_RELEASE_1_2)
	$(call SRAM128_SIGNOFF)

# Within make signoff, which has built release 1.2's final files and views already and is checking
# its copy at the same time, so that no target here names it
sram128-signoff-on-final: sram128-tree
	$(SRAM128_MAKE) final views
	$(call SRAM128_SIGNOFF,SRAM128_STREAM_TREES= SRAM128_RELEASE_1_2=)

# The derivative's boundary against release 1.2's: the abstract's size and pins, the die area and
# the keep-out's blockages
sram128-abstract: $(SRAM128_RELEASE_1_2) sram128-final
	python3 scripts/compare_abstracts.py $(ECO_BUILD)/views/$(DESIGN).lef $(SRAM128_BUILD)/views/$(DESIGN).lef \
	    --reference-def $(ECO_BUILD)/final.def --derivative-def $(SRAM128_BUILD)/final.def \
	    --names "release 1.2" "release 1.6.1"

# Damaged copies of release 1.2's abstract and final DEF, each of which the comparison must refuse
sram128-abstract-fault: eco-final
	tests/abstract_faults.sh $(ECO_BUILD)/views/$(DESIGN).lef $(ECO_BUILD)/final.def build/check/abstract_faults

# While the layout is worked on: the early run on the placed layout, and the timing groups on the
# routed one
sram128-early: sram128-place
	signoff run $(SRAM128_CONFIG) --early $(SRAM128_BUILD)/place.def --out build/signoff/sram128_early

sram128-timing: sram128-final
	signoff run $(SRAM128_CONFIG) --only lock,corners,parasitics,slack,electrical,clocks \
	    --out build/signoff/sram128_timing -j $(SIGNOFF_JOBS)

sram128-handoff: sram128-final
	$(SRAM128_MAKE) handoff RUN=$(RUN)

sram128-check-views: sram128-final
	$(SRAM128_MAKE) check-views RUN=$(RUN)

# The floorplan check on the placed and final layouts, with its damaged layouts
sram128-floorplan: sram128-final
	$(SRAM128_MAKE) ci-floorplan

# IR feed points of the derivative's grid, at the same 30 um M8 pitch
sram128-feed-points: sram128-tree
	$(SRAM128_MAKE) $(BUILD)/pdn.odb
	python3 scripts/feed_points.py $(SRAM128_BUILD)/pdn.def --pitch 30 --output signoff/feed_points_sram128.toml

# SRAM paths of the derivative at SS, TT and FF, with the parasitics of its sign-off run
SRAM128_PARASITICS ?= build/signoff/$(DESIGN)_sram128/parasitics

sram128-sram-paths: sram128-final
	$(SRAM128_MAKE) sram-paths SRAM_PATHS_FROM=$(abspath $(SRAM128_BUILD)) \
	    SRAM_PATHS_PARASITICS=$(abspath $(SRAM128_PARASITICS)) SRAM_PATHS_CONSTRAINTS=constraints \
	    SRAM_PATHS_REPORT=build/sram_paths/sram_paths.csv

# Pin table
# Every pin of release 1.2's final layout with its direction, layer and shape, the die and the
# keep-out's blockages. The floorplan of the derivative places its pins from it, and the table is
# committed. SRAM128_PINS_FROM names release 1.2's final DEF, which make eco-final builds.
SRAM128_PINS_FROM ?= $(ECO_BUILD)/final.def

sram128-pin-table:
	python3 scripts/pin_table.py write $(SRAM128_PINS_FROM) --output $(SRAM128_PIN_TABLE) \
	    --source "release 1.2's final DEF (make sram128-pin-table)"

# The derivative's final DEF and abstract against the table
sram128-pins: sram128-final
	python3 scripts/pin_table.py check $(SRAM128_BUILD)/final.def --table $(SRAM128_PIN_TABLE)
	python3 scripts/pin_table.py check $(SRAM128_BUILD)/views/$(DESIGN).lef --table $(SRAM128_PIN_TABLE)

# Damaged copies of the final DEF and abstract, each of which the pin check must refuse
sram128-pins-fault: sram128-final
	tests/pin_table_faults.sh $(SRAM128_BUILD)/final.def $(SRAM128_BUILD)/views/$(DESIGN).lef $(SRAM128_PIN_TABLE) \
	    build/check/pin_table_faults

# Pictures of the derivative for its run record: the routed layout, the placement by unit and the
# global routes' congestion after the clock tree
SRAM128_PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

runs/sram128_layout.png: sram128-tree
	$(SRAM128_MAKE) $(BUILD)/final.png
	magick $(SRAM128_BUILD)/final.png -resize 800x -colors 16 PNG8:$@

runs/sram128_placement_units.png: sram128-tree
	$(SRAM128_MAKE) $(BUILD)/place.odb
	DEF=$(SRAM128_BUILD)/place.def IMAGE=$(abspath $(SRAM128_BUILD))/placement_units.png \
	    $(SRAM128_PICTURE) $(SRAM128_TREE)/flow/unit_picture.tcl > $(SRAM128_BUILD)/picture_units.log
	magick $(SRAM128_BUILD)/placement_units.png -colors 16 PNG8:$@

runs/sram128_congestion.png: sram128-tree
	$(SRAM128_MAKE) $(BUILD)/cts.odb
	DEF=$(SRAM128_BUILD)/cts.def IMAGE=$(abspath $(SRAM128_BUILD))/congestion.png \
	    $(SRAM128_PICTURE) -threads 4 $(SRAM128_TREE)/flow/congestion_picture.tcl > $(SRAM128_BUILD)/picture_congestion.log
	magick $(SRAM128_BUILD)/congestion.png -colors 16 PNG8:$@

# The bench with its probes, and the faults that only the probes can see
sram128-bench-probes: sram128-tree
	$(SRAM128_MAKE) bench-probes

sram128-bench-probes-fault: sram128-tree
	$(SRAM128_MAKE) bench-probes-fault

# Result streams
# The bench's runs on release 1.2's RTL and on the derivative's, each with every result word and
# its clk_core cycle logged. Every run of release 1.2 must pass its bench, and the two logs of
# each run must hold the same words in the same cycles. The resets run is left out, since release
# 1.6.1's bench adds writes during a core reset to it, and checks their results itself.
SRAM128_STREAM_RUNS = $(filter-out resets,$(STREAM_RUNS))

sram128-stream: $(SRAM128_STREAM_TREES)
	$(call STREAM_LOGS,$(ECO_TREE),$(SRAM128_STREAM_DIR)/release_1.2,$(SRAM128_STREAM_RUNS))
	$(call STREAM_LOGS,$(SRAM128_TREE),$(SRAM128_STREAM_DIR)/release_1.6.1,$(SRAM128_STREAM_RUNS))
	@failed=0; \
	for run in $(SRAM128_STREAM_RUNS); do \
	  if [ "$$(tail -n 1 $(SRAM128_STREAM_DIR)/release_1.2/$$run.log)" != "BENCH PASS" ]; then \
	    echo "stream $$run: release 1.2's run failed its bench ($(SRAM128_STREAM_DIR)/release_1.2/$$run.log)"; failed=1; \
	  fi; \
	  python3 scripts/compare_result_streams.py $(SRAM128_STREAM_DIR)/release_1.2/$$run.stream \
	      $(SRAM128_STREAM_DIR)/release_1.6.1/$$run.stream --run $$run --names "release 1.2" "release 1.6.1" || failed=1; \
	done; \
	exit $$failed

# Damaged copies of release 1.2's sustained log, which the comparison must refuse
sram128-stream-fault: $(SRAM128_STREAM_TREES)
	$(call STREAM_LOGS,$(ECO_TREE),$(SRAM128_STREAM_DIR)/fault,sustained)
	tests/stream_faults.sh $(SRAM128_STREAM_DIR)/fault/sustained.stream $(SRAM128_STREAM_DIR)/fault/damaged

include tools/stream.mk

# Release 1.7: the speed grade at 623 ps
# Release 1.2's sixteen-lane block laid out from its RTL at 623 ps, in release 1.2's die and pins,
# with spare cells. The copy takes release 1.2's patch and release 1.4's SRAM derate, then the
# flow patch, which holds the 623 ps constraints, SLVT for setup repair, the spare-cell stage and
# the pin table. The bench and power runs of the copy take the faster clock.
FAST_TREE := build/fast/tree
FAST_BUILD := $(FAST_TREE)/$(BUILD)
FAST_CONFIG := signoff/$(DESIGN)_fast.toml
FAST_FLOW_PATCH := derivative/fast_flow.patch
FAST_PERIOD_NS := 0.623
FAST_MAKE = $(MAKE) --no-print-directory -C $(FAST_TREE) SOURCE_ROOT=$(CURDIR) POWER_PERIOD_NS=$(FAST_PERIOD_NS) \
    HANDOFF_PATCHES="$(ECO_PATCH) $(TIMING_PATCH) $(FAST_FLOW_PATCH)"
FAST_STREAM_DIR := build/fast/stream
FAST_STREAM_TREES ?= eco-tree fast-tree
FAST_RELEASE_1_2 ?= eco-final

.PHONY: fast-tree fast-synth fast-place fast-route fast-final fast-signoff fast-signoff-on-final fast-early \
    fast-timing fast-handoff fast-check-views fast-floorplan fast-pins fast-pins-fault fast-abstract \
    fast-stream fast-stream-fault fast-sram-paths fast-power-ratios fast-power-cells fast-path-groups fast-spares \
    fast-spares-fault fast-vt-share
fast-tree: $(FAST_TREE)/tree.stamp

# The copy is made again only when a tracked file or a patch changes in content.
$(FAST_TREE)/tree.stamp: FORCE
	@mkdir -p $(@D)
	@{ git ls-files -z | xargs -0 sha256sum; sha256sum $(ECO_PATCH) $(TIMING_PATCH) $(FAST_FLOW_PATCH); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  find $(FAST_TREE) -mindepth 1 -maxdepth 1 ! -name build ! -name tree.stamp.new -exec rm -rf {} +; \
	  git ls-files -z | xargs -0 cp --parents -t $(FAST_TREE); \
	  for patch in $(ECO_PATCH) $(TIMING_PATCH) $(FAST_FLOW_PATCH); do \
	    patch -p1 -s -d $(FAST_TREE) --no-backup-if-mismatch < $$patch; \
	  done; \
	  mv $@.new $@; echo "fast: $(FAST_TREE) patched"; fi

fast-synth: fast-tree
	$(FAST_MAKE) synth

fast-place: fast-tree
	$(FAST_MAKE) place

fast-route: fast-tree
	$(FAST_MAKE) route

fast-final: fast-tree
	$(FAST_MAKE) final views

# The sign-off command on the speed grade's configuration, then our own checks: those of release
# 1.2 in the copy (the copy's own-checks add the SLVT share and the spare cells), its pins against
# the committed table, its boundary against release 1.2's abstract, and its result stream against
# release 1.2's. The speed grade has sixteen lanes only, so the bench at L = 8 is left out.
FAST_OWN_CHECKS := bench-probes scan-shift xcheck power-ratios clock-report check-views

define FAST_SIGNOFF
	@failed=0; \
	signoff run $(FAST_CONFIG) --out build/signoff/$(DESIGN)_fast -j $(SIGNOFF_JOBS) --record || failed=1; \
	$(FAST_MAKE) own-checks OWN_CHECKS="$(FAST_OWN_CHECKS)" XCHECK_LANES=16 || failed=1; \
	$(MAKE) --no-print-directory fast-pins || failed=1; \
	$(MAKE) --no-print-directory fast-abstract $(1) || failed=1; \
	$(MAKE) --no-print-directory fast-stream $(1) || failed=1; \
	exit $$failed
endef

fast-signoff: fast-final $(FAST_RELEASE_1_2)
	$(call FAST_SIGNOFF)

# Within make signoff, which has built release 1.2's final files and views already and is checking
# its copy at the same time, so that no target here names it
fast-signoff-on-final: fast-tree
	$(FAST_MAKE) final views
	$(call FAST_SIGNOFF,FAST_STREAM_TREES= FAST_RELEASE_1_2=)

# While the layout is worked on: the early run on the placed layout, and the timing groups on the
# routed one
fast-early: fast-place
	signoff run $(FAST_CONFIG) --early $(FAST_BUILD)/place.def --out build/signoff/fast_early

fast-timing: fast-final
	signoff run $(FAST_CONFIG) --only lock,corners,parasitics,slack,electrical,clocks \
	    --out build/signoff/fast_timing -j $(SIGNOFF_JOBS)

fast-handoff: fast-final
	$(FAST_MAKE) handoff RUN=$(RUN)

fast-check-views: fast-final
	$(FAST_MAKE) check-views RUN=$(RUN)

# The floorplan check on the placed and final layouts, with its damaged layouts
fast-floorplan: fast-final
	$(FAST_MAKE) ci-floorplan

# Pins, outline and keep-out against release 1.2's: the final DEF and abstract against the pin
# table, and the abstract and DEF against release 1.2's own
fast-pins: fast-final
	python3 scripts/pin_table.py check $(FAST_BUILD)/final.def --table $(SRAM128_PIN_TABLE)
	python3 scripts/pin_table.py check $(FAST_BUILD)/views/$(DESIGN).lef --table $(SRAM128_PIN_TABLE)

fast-pins-fault: fast-final
	tests/pin_table_faults.sh $(FAST_BUILD)/final.def $(FAST_BUILD)/views/$(DESIGN).lef $(SRAM128_PIN_TABLE) \
	    build/check/fast_pin_table_faults

fast-abstract: $(FAST_RELEASE_1_2) fast-final
	python3 scripts/compare_abstracts.py $(ECO_BUILD)/views/$(DESIGN).lef $(FAST_BUILD)/views/$(DESIGN).lef \
	    --reference-def $(ECO_BUILD)/final.def --derivative-def $(FAST_BUILD)/final.def \
	    --names "release 1.2" "release 1.7"

# Result streams of the bench's runs on release 1.2's RTL and on the speed grade's, word for word
# and cycle for cycle
fast-stream: $(FAST_STREAM_TREES)
	$(call STREAM_LOGS,$(ECO_TREE),$(FAST_STREAM_DIR)/release_1.2,$(STREAM_RUNS))
	$(call STREAM_LOGS,$(FAST_TREE),$(FAST_STREAM_DIR)/release_1.7,$(STREAM_RUNS))
	@failed=0; \
	for run in $(STREAM_RUNS); do \
	  if [ "$$(tail -n 1 $(FAST_STREAM_DIR)/release_1.2/$$run.log)" != "BENCH PASS" ]; then \
	    echo "stream $$run: release 1.2's run failed its bench ($(FAST_STREAM_DIR)/release_1.2/$$run.log)"; failed=1; \
	  fi; \
	  python3 scripts/compare_result_streams.py $(FAST_STREAM_DIR)/release_1.2/$$run.stream \
	      $(FAST_STREAM_DIR)/release_1.7/$$run.stream --run $$run --names "release 1.2" "release 1.7" || failed=1; \
	done; \
	exit $$failed

# Damaged copies of the speed grade's sustained log, which the comparison must refuse
fast-stream-fault: fast-stream
	tests/stream_faults.sh $(FAST_STREAM_DIR)/release_1.7/sustained.stream $(FAST_STREAM_DIR)/damaged

# Measurements beside release 1.4's, with the speed grade's sign-off parasitics
FAST_PARASITICS ?= build/signoff/$(DESIGN)_fast/parasitics

fast-sram-paths: fast-final
	$(FAST_MAKE) sram-paths SRAM_PATHS_FROM=$(abspath $(FAST_BUILD)) \
	    SRAM_PATHS_PARASITICS=$(abspath $(FAST_PARASITICS)) SRAM_PATHS_CONSTRAINTS=constraints \
	    SRAM_PATHS_REPORT=build/sram_paths/sram_paths.csv

fast-power-ratios: fast-final
	$(FAST_MAKE) power-ratios

fast-power-cells: fast-final
	$(FAST_MAKE) power-cells POWER_CELLS_TREE=. POWER_CELLS_DIR=build/power_cells

fast-path-groups: fast-final
	$(MAKE) --no-print-directory path-groups PATH_GROUPS_FROM=$(FAST_BUILD) PATH_GROUPS_PARASITICS=$(FAST_PARASITICS) \
	    PATH_GROUPS_CONSTRAINTS=$(FAST_TREE)/constraints PATH_GROUPS_CUT_PS=$(or $(FAST_GROUPS_CUT_PS),30) \
	    PATH_GROUPS_OUT=build/path_groups/release_1_7 VT_FLAVORS="R L SL"

# SLVT share of the placed, clock-tree and final layouts
fast-vt-share: fast-tree
	for stage in place cts final; do \
	  if [ -e $(FAST_BUILD)/$$stage.odb ]; then echo "$$stage:"; LAYOUT=$(FAST_BUILD)/$$stage.odb $(CHECK_RUN) scripts/check_vt_share.tcl | tail -n 2; fi; \
	done

# Spare cells of the final layout, with their table, and the damaged layouts that the check refuses
fast-spares: fast-final
	LAYOUT=$(FAST_BUILD)/final.odb SPARE_TABLE=$(FAST_BUILD)/spares.csv $(CHECK_RUN) scripts/check_spares.tcl

fast-spares-fault: fast-final
	CHECK_RUN='$(CHECK_RUN)' tests/spare_faults.sh $(FAST_BUILD)/final.odb

# Pictures of the speed grade for its run record: the routed layout, the cells by threshold
# flavor and the spare cells
FAST_PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

runs/fast_layout.png: fast-tree
	$(FAST_MAKE) $(BUILD)/final.png
	magick $(FAST_BUILD)/final.png -resize 800x -colors 16 PNG8:$@

runs/fast_vt.png: fast-tree
	$(FAST_MAKE) $(BUILD)/final.def
	DEF=$(FAST_BUILD)/final.def IMAGE=$(abspath $(FAST_BUILD))/vt.png $(FAST_PICTURE) flow/vt_picture.tcl \
	    > $(FAST_BUILD)/picture_vt.log
	magick $(FAST_BUILD)/vt.png -colors 16 PNG8:$@

runs/fast_spares.png: fast-tree
	$(FAST_MAKE) $(BUILD)/final.def
	DEF=$(FAST_BUILD)/final.def IMAGE=$(abspath $(FAST_BUILD))/spares.png $(FAST_PICTURE) flow/spare_picture.tcl \
	    > $(FAST_BUILD)/picture_spares.log
	magick $(FAST_BUILD)/spares.png -colors 16 PNG8:$@

# Release 1.8.1
# Release 1.7's layout with CONTROL.cut_bypass and the crossing's sender held idle through a core
# reset, made from its spare cells by a metal-only ECO (sections Release 1.8 and Configuration after
# a core reset). The copy takes release 1.7's patches and then the patches of the RTL, the model
# and the bench. Its synthesis gives the netlist that equivalence compares with,
# and its final files come from the ECO stage on release 1.7's final database, followed by the
# usual GDS and views.
METAL_TREE := build/metal_eco/tree
METAL_BUILD := $(METAL_TREE)/$(BUILD)
METAL_CONFIG := signoff/$(DESIGN)_metal_eco.toml
METAL_PATCHES := metal_eco/cut_bypass.patch metal_eco/model.patch metal_eco/bench.patch $(CROSSING_METAL_PATCH) \
    crossing_fix/bench_metal.patch
METAL_MAKE = $(MAKE) --no-print-directory -C $(METAL_TREE) SOURCE_ROOT=$(CURDIR) POWER_PERIOD_NS=$(FAST_PERIOD_NS) \
    METAL_ECO_FROM=$(abspath $(FAST_BUILD)) HANDOFF_PATCHES="$(ECO_PATCH) $(TIMING_PATCH) $(FAST_FLOW_PATCH) $(METAL_PATCHES)"
METAL_STREAM_DIR := build/metal_eco/stream
METAL_STREAM_TREES ?= fast-tree

.PHONY: metal-eco-tree metal-eco-synth metal-eco-final metal-eco-final-files metal-eco-signoff metal-eco-signoff-on-final metal-eco-timing \
    metal-eco-handoff metal-eco-check-views metal-eco-spares metal-eco-spares-fault metal-eco-changes-fault \
    metal-eco-pins metal-eco-abstract metal-eco-stream metal-eco-stream-fault metal-eco-power-ratios metal-eco-clock-leaves
metal-eco-tree: $(METAL_TREE)/tree.stamp

# The copy is made again only when a tracked file or a patch changes in content.
$(METAL_TREE)/tree.stamp: FORCE
	@mkdir -p $(@D)
	@{ git ls-files -z | xargs -0 sha256sum; sha256sum $(ECO_PATCH) $(TIMING_PATCH) $(FAST_FLOW_PATCH) $(METAL_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  find $(METAL_TREE) -mindepth 1 -maxdepth 1 ! -name build ! -name tree.stamp.new -exec rm -rf {} +; \
	  git ls-files -z | xargs -0 cp --parents -t $(METAL_TREE); \
	  for patch in $(ECO_PATCH) $(TIMING_PATCH) $(FAST_FLOW_PATCH) $(METAL_PATCHES); do \
	    patch -p1 -s -d $(METAL_TREE) --no-backup-if-mismatch < $$patch; \
	  done; \
	  mv $@.new $@; echo "metal eco: $(METAL_TREE) patched"; fi

metal-eco-synth: metal-eco-tree
	$(METAL_MAKE) synth

# The ECO stage needs release 1.7's final files only, so within make signoff and CI it follows
# release 1.7's flow.
metal-eco-final: fast-final metal-eco-tree
	$(METAL_MAKE) synth final views $(BUILD)/spares.csv

# The sign-off command on release 1.8's configuration, then our own checks: the bench with its
# probes, the scan shift, the reset check, the power ratios, the clock report and the views in
# the copy, the SLVT share, the spares against the ECO's table, the change list, the pins and
# boundary against release 1.7's, and the result stream with the bit at 0 against release 1.7's.
METAL_OWN_CHECKS := bench-probes scan-shift xcheck power-ratios clock-report check-views

define METAL_SIGNOFF
	@failed=0; \
	signoff run $(METAL_CONFIG) --out build/signoff/$(DESIGN)_metal_eco -j $(SIGNOFF_JOBS) --record || failed=1; \
	for check in $(METAL_OWN_CHECKS); do $(METAL_MAKE) $$check XCHECK_LANES=16 || failed=1; done; \
	LAYOUT=$(METAL_BUILD)/final.odb $(CHECK_RUN) scripts/check_vt_share.tcl || failed=1; \
	$(METAL_MAKE) floorplan-final FLOORPLAN_NETLIST=$(abspath $(FAST_BUILD))/synth.v || failed=1; \
	$(MAKE) --no-print-directory metal-eco-spares || failed=1; \
	$(MAKE) --no-print-directory metal-eco-pins || failed=1; \
	$(MAKE) --no-print-directory metal-eco-abstract || failed=1; \
	$(MAKE) --no-print-directory metal-eco-stream $(1) || failed=1; \
	exit $$failed
endef

metal-eco-signoff: metal-eco-final
	$(call METAL_SIGNOFF)

# Within make signoff, which has built release 1.7's final files and views already, so that no
# target here names them
metal-eco-final-files: metal-eco-tree
	$(METAL_MAKE) synth final views $(BUILD)/spares.csv

metal-eco-signoff-on-final: metal-eco-final-files
	$(call METAL_SIGNOFF,METAL_STREAM_TREES=)

metal-eco-timing: metal-eco-final
	signoff run $(METAL_CONFIG) --only lock,corners,parasitics,slack,electrical,clocks,frozen \
	    --out build/signoff/metal_eco_timing -j $(SIGNOFF_JOBS)

metal-eco-handoff: metal-eco-final
	$(METAL_MAKE) handoff RUN=$(RUN)

metal-eco-check-views: metal-eco-final
	$(METAL_MAKE) check-views RUN=$(RUN)

# Spares against the ECO's table of those it used, and the damaged tables that the check refuses
metal-eco-spares: metal-eco-final
	LAYOUT=$(METAL_BUILD)/final.odb SPARES_USED=$(METAL_BUILD)/spares_used.csv $(CHECK_RUN) scripts/check_spares.tcl

metal-eco-spares-fault: metal-eco-final
	CHECK_RUN='$(CHECK_RUN)' tests/spares_used_faults.sh $(METAL_BUILD)/final.odb $(METAL_BUILD)/spares_used.csv \
	    build/check/metal_eco_spares_faults

# The change list, again from the two final DEFs, and damaged DEFs that it must refuse or count
metal-eco-changes-fault: metal-eco-final
	tests/metal_eco_changes_faults.sh $(FAST_BUILD)/final.def $(METAL_BUILD)/final.def $(TECH_LEF) \
	    build/check/metal_eco_changes_faults

# Pins and boundary against release 1.7's: the final DEF and abstract against the pin table, and
# the abstract and DEF against release 1.7's own
metal-eco-pins: metal-eco-final
	python3 scripts/pin_table.py check $(METAL_BUILD)/final.def --table $(SRAM128_PIN_TABLE)
	python3 scripts/pin_table.py check $(METAL_BUILD)/views/$(DESIGN).lef --table $(SRAM128_PIN_TABLE)

metal-eco-abstract: metal-eco-final
	python3 scripts/compare_abstracts.py $(FAST_BUILD)/views/$(DESIGN).lef $(METAL_BUILD)/views/$(DESIGN).lef \
	    --reference-def $(FAST_BUILD)/final.def --derivative-def $(METAL_BUILD)/final.def \
	    --names "release 1.7" "release 1.8.1"

metal-eco-power-ratios: metal-eco-final
	$(METAL_MAKE) power-ratios

# Clock leaf nets that took a spare flop, with their skew in release 1.7 and release 1.8
# Both layouts with their own extraction of the flow, at SS and FF
LEAVES_DIR := build/metal_eco/clock_leaves

metal-eco-clock-leaves: metal-eco-final
	@mkdir -p $(LEAVES_DIR)
	for corner in ss ff; do \
	  for side in before after; do \
	    build=$$([ $$side = before ] && echo $(FAST_BUILD) || echo $(METAL_BUILD)); \
	    LEAVES_CORNER=$$corner LEAVES_DATABASE=$$build/final.odb LEAVES_SPEF=$$build/final.spef \
	        LEAVES_TABLE=$(METAL_BUILD)/spares_used.csv LEAVES_OUT=$(LEAVES_DIR)/$${side}_$$corner.csv \
	        VT_FLAVORS="R L SL" FUNC_SDC=$(FAST_TREE)/constraints/func.sdc \
	        $(CHECK_RUN) flow/clock_leaves.tcl > $(LEAVES_DIR)/$${side}_$$corner.log 2>&1 \
	        || { tail -n 3 $(LEAVES_DIR)/$${side}_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 scripts/clock_leaves.py SS $(LEAVES_DIR)/before_ss.csv $(LEAVES_DIR)/after_ss.csv \
	    FF $(LEAVES_DIR)/before_ff.csv $(LEAVES_DIR)/after_ff.csv | tee $(LEAVES_DIR)/clock_leaves.txt

# Result streams of release 1.7's RTL and bench and of release 1.8.1's, word for word and cycle for
# cycle, on the bench's seven runs that keep cut_bypass at 0 throughout and make no write during a
# core reset. The review, apb and crossing runs set the bit during events, and the resets run writes
# during a core reset, so the bench checks them against the model instead.
METAL_STREAM_RUNS ?= sustained partial random,seed=1 random,seed=2 malformed gate overrun

metal-eco-stream: $(METAL_STREAM_TREES) metal-eco-tree
	$(call STREAM_LOGS,$(FAST_TREE),$(METAL_STREAM_DIR)/release_1.7,$(METAL_STREAM_RUNS))
	$(call STREAM_LOGS,$(METAL_TREE),$(METAL_STREAM_DIR)/release_1.8.1,$(METAL_STREAM_RUNS))
	@failed=0; \
	for run in $(METAL_STREAM_RUNS); do \
	  for release in 1.7 1.8.1; do \
	    if [ "$$(tail -n 1 $(METAL_STREAM_DIR)/release_$$release/$$run.log)" != "BENCH PASS" ]; then \
	      echo "stream $$run: release $$release's run failed its bench ($(METAL_STREAM_DIR)/release_$$release/$$run.log)"; failed=1; \
	    fi; \
	  done; \
	  python3 scripts/compare_result_streams.py $(METAL_STREAM_DIR)/release_1.7/$$run.stream \
	      $(METAL_STREAM_DIR)/release_1.8.1/$$run.stream --run $$run --names "release 1.7" "release 1.8.1" || failed=1; \
	done; \
	exit $$failed

# Damaged copies of release 1.8.1's sustained log, which the comparison must refuse
metal-eco-stream-fault: metal-eco-stream
	tests/stream_faults.sh $(METAL_STREAM_DIR)/release_1.8.1/sustained.stream $(METAL_STREAM_DIR)/damaged

# Picture of release 1.8 for its run record: the changed nets and the used spares over the macros
runs/metal_eco_changes.png: metal-eco-tree
	$(METAL_MAKE) $(BUILD)/final.def
	DEF=$(METAL_BUILD)/final.def CHANGES=$(METAL_BUILD)/metal_eco_nets.csv SPARES_USED=$(METAL_BUILD)/spares_used.csv \
	    IMAGE=$(abspath $(METAL_BUILD))/metal_eco_changes.png $(FAST_PICTURE) flow/metal_eco_picture.tcl \
	    > $(METAL_BUILD)/picture_metal_eco.log
	magick $(METAL_BUILD)/metal_eco_changes.png -colors 16 PNG8:$@
