# Equivalence of the last netlist of the flow with the RTL, and a damaged copy that must fail

EQUIV_DIR := build/equiv

# Netlist under check: the routed one where the flow has a routing stage, else the placed one
EQUIV_NETLIST ?= $(BUILD)/$(if $(wildcard flow/route.tcl),final,place).v
EQUIV_NAME = $(notdir $(EQUIV_NETLIST))

# A metal-only ECO's flops are spare cells by name. EQUIV_REGISTER_NAMES names a table of each
# one's register in the RTL, and the copy under check takes those names, so that the registers
# pair up as they do after synthesis.
EQUIV_REGISTER_NAMES ?=

EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 600
EQUIV_MEMORY_GB ?= 12

EQUIV_CLOCKS := clk_core pclk
EQUIV_SCAN_ENABLE := scan_en
EQUIV_SCAN_OUTPUTS := scan_out

# Slow-corner libraries of the flavors that synthesis reads, and the macro
EQUIV_GROUPS := INVBUF SIMPLE AO OA SEQ
EQUIV_LIBERTY = $(foreach flavor,$(VT_FLAVORS),$(foreach group,$(EQUIV_GROUPS),$(wildcard \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)VT_SS_nldm_*.lib*))) \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib)
EQUIV_LIBRARY_COUNT = $$(( $(words $(VT_FLAVORS)) * $(words $(EQUIV_GROUPS)) + 1 ))

# Reference: the RTL as word-level cells, the scan outputs left out
EQUIV_REFERENCE = gatesyn ref --top $(DESIGN) -G LANES=$(LANES) --threads $(EQUIV_THREADS) \
    $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS))

# Job file from tools/equiv.yaml: $(call equiv_job,NETLIST,RESULTS,JOB), paths from EQUIV_DIR
EQUIV_COMMA := ,
equiv_list = [$(subst ' ','$(EQUIV_COMMA) ',$(strip $(patsubst %,'%',$(1))))]
equiv_job = sed -e 's|@REFERENCE@|ref/$(DESIGN).v|g' -e 's|@NETLIST@|$(1)|' -e 's|@TOP@|$(DESIGN)|g' \
    -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBERTY))|" -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" \
    -e 's|@STAGES@|stages|' -e 's|@SCAN_ENABLE@|$(EQUIV_SCAN_ENABLE)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
    -e 's|@WALL_S@|$(EQUIV_WALL_S)|' -e 's|@MEMORY_GB@|$(EQUIV_MEMORY_GB)|' \
    -e 's|@REPORT@|$(2)report.json|' -e 's|@LOG@|$(2)eqcheck.log|' tools/equiv.yaml > $(EQUIV_DIR)/$(3)

# The hints of synthesis name the keys that a job of its netlist needs.
equiv_needs = sed -n 's/^\# the job needs //p' $(EQUIV_DIR)/stages/hints.lec | while read -r key; do \
      grep -qxF "$$key" $(EQUIV_DIR)/$(1) || { echo "equiv: the synthesis hints ask for '$$key', which $(1) lacks"; exit 1; }; \
    done

# eqcheck refuses a path through a link (build is one) and inputs in its own folder, so it
# runs in the real folder with every input one level below. Its exit code is left in status.
equiv_run = status=5 && cd "$$(realpath $(EQUIV_DIR))" && start=$$(date +%s) && \
    { status=0; $(EQUIV_RUN) $(1) > $(2)eqcheck.out 2>&1 || status=$$?; } && \
    echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s ($(EQUIV_DIR)/$(2)eqcheck.out)" && \
    { grep -h -e 'Found difference for' -e 'Verdict:' $(2)eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || true; }

.PHONY: equiv equiv-fault equiv-inputs

# Placed netlist
$(BUILD)/netlist.stamp: $(BUILD)/place.odb flow/netlist.tcl

$(BUILD)/place.v: $(BUILD)/netlist.stamp
	$(call PNR_STAGE,netlist) > /dev/null

# Reference, synthesis stages and the netlist without its scan outputs
equiv-inputs: $(EQUIV_NETLIST) $(BUILD)/synth.v
	@test "$(words $(EQUIV_LIBERTY))" -eq "$(EQUIV_LIBRARY_COUNT)" \
	    || { echo "equiv: $(words $(EQUIV_LIBERTY)) of $(EQUIV_LIBRARY_COUNT) libraries found in $(PLATFORM_DIR)"; exit 1; }
	@rm -rf $(EQUIV_DIR)/ref $(EQUIV_DIR)/stages $(EQUIV_DIR)/netlist
	@mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/netlist
	$(EQUIV_REFERENCE) --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/$(DESIGN).v $(RTL) \
	    > $(EQUIV_DIR)/ref/reference.log 2>&1
	cp -r $(BUILD)/synth_stages $(EQUIV_DIR)/stages
	tclsh tools/remove_ports.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/netlist/$(EQUIV_NAME) $(DESIGN) $(EQUIV_SCAN_OUTPUTS)
	$(if $(EQUIV_REGISTER_NAMES),python3 scripts/rename_cells.py $(EQUIV_DIR)/netlist/$(EQUIV_NAME) \
	    $(EQUIV_DIR)/netlist/$(EQUIV_NAME) $(EQUIV_REGISTER_NAMES))

# Check; only exit 0 passes, and 2 (no answer) fails like 1
equiv: equiv-inputs
	$(call equiv_job,netlist/$(EQUIV_NAME),,job.yaml)
	@$(call equiv_needs,job.yaml)
	@$(call equiv_run,job.yaml,); \
	if [ $$status -eq 0 ]; then echo "equiv: pass, $(EQUIV_NETLIST) is equivalent to the RTL"; \
	else echo "equiv: FAIL, $(EQUIV_NETLIST) is not proved equivalent to the RTL"; exit 1; fi

# Damaged copy
# The nearest AND gate in front of result_data[40] (bit 0 of MET) joins the last root bit
# with the synchronous clear. As an OR it holds the bit at 1 after reset, which eqcheck shows
# at the port within a few clocks. A gate in front of a lane's product register, or in the
# compare of the square root, ended as exit 2 (no answer) within the budget instead.
EQUIV_FAULT_REGISTER := u_result.result_data[40]

equiv-fault: equiv-inputs
	@rm -rf $(EQUIV_DIR)/fault
	@mkdir -p $(EQUIV_DIR)/fault
	tclsh tools/swap_gate.tcl $(EQUIV_DIR)/netlist/$(EQUIV_NAME) $(EQUIV_DIR)/fault/$(EQUIV_NAME) '$(EQUIV_FAULT_REGISTER)'
	@! cmp -s $(EQUIV_DIR)/netlist/$(EQUIV_NAME) $(EQUIV_DIR)/fault/$(EQUIV_NAME) \
	    || { echo "equiv-fault: the damaged copy equals the netlist"; exit 1; }
	$(call equiv_job,fault/$(EQUIV_NAME),fault/,fault/job.yaml)
	@$(call equiv_needs,fault/job.yaml)
	@$(call equiv_run,fault/job.yaml,fault/); \
	if [ $$status -eq 1 ]; then echo "equiv-fault: pass, the damaged copy was found not equivalent"; \
	else echo "equiv-fault: FAIL, eqcheck gave exit $$status on the damaged copy, not 1"; exit 1; fi
