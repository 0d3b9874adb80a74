# equivalence of the last netlist of the flow against the RTL
EQUIVALENCE ?= eqcheck
EQUIV_STAGE ?= 6_final
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_PINNED = taskset -c 0-$$(($(EQUIV_THREADS) - 1))

EQUIV_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(*[c["port"] for c in json.load(open("design.json"))["clocks"]])')

# libraries of the synthesis run
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                 $(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
                                 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120, \
                     $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)) \
             $(foreach memory,fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64, \
                 $(EQUIV_LIB_DIR)/$(memory).lib)

# Scan shift is not compared. scan_en is held at 0, and the scan outputs, which the RTL ties
# to 0 and the stitched chains drive, are left out of the reference and of the netlist copy.
SCAN_ENABLE = scan_en
SCAN_OUTPUTS = scan_out

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(1)))]

# With two clocks the control rule must be off, so glitches on clocks and resets and the
# clock-domain crossings are left unchecked here. $(1) is the folder of the netlist.
define equiv_job
input_paths:
  - [equiv/reference.v, equiv/reference.v.boxes]
  - [$(1)/netlist.v, equiv/reference.v.boxes]
verilog_design1_top: $(EQUIV_TOP)
verilog_design2_top: $(EQUIV_TOP)
liberty_files: $(call yaml_list,$(EQUIV_LIBS))
mode: replace
golden_x: free
coarse_cells: true
clock: $(call yaml_list,$(EQUIV_CLOCKS))
control_rule: off
constants: {$(SCAN_ENABLE): 0}
hints: [stages]
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: $(1)/report.json
log_file: $(1)/eqcheck.log
endef

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs
# in the real build folder, with the job's inputs in equiv/ and stages/ below it.
define run_equivalence
	cd "$$(readlink -f $(BUILD_DIR))" && $(EQUIV_PINNED) $(EQUIVALENCE) --config $(1)/job.yaml > $(1)/run.log 2>&1; \
	status=$$?; grep -E 'Found difference|Verdict' $(1)/run.log || tail -n 5 $(1)/run.log; \
	echo "equivalence: exit $$status"
endef

.PHONY: equivalence equivalence-fault

$(EQUIV_DIR) $(EQUIV_DIR)/fault:
	mkdir -p $@

# the netlist of the last stage, and a copy without the scan outputs
$(BUILD_DIR)/$(EQUIV_STAGE).v $(EQUIV_DIR)/netlist.v &: $(BUILD_DIR)/$(EQUIV_STAGE).odb flow/write_netlist.tcl | $(EQUIV_DIR)
	NETLIST_STAGE=$(EQUIV_STAGE) NETLIST_COPY=$(EQUIV_DIR)/netlist.v NETLIST_COPY_WITHOUT='$(SCAN_OUTPUTS)*' \
	    $(EQUIV_PINNED) $(ROUTER) -threads $(EQUIV_THREADS) -exit flow/write_netlist.tcl \
	    > $(EQUIV_DIR)/write_netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/write_netlist.log; false)

$(EQUIV_DIR)/reference.v: $(RTL_FILES) $(BUILD_DIR)/lanes tools/equiv.mk | $(EQUIV_DIR)
	$(EQUIV_PINNED) $(SYNTHESIS) ref --top $(EQUIV_TOP) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port $(SCAN_OUTPUTS) --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/findings.txt -o $@ \
	    $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; false)

# synthesis writes its inner stages, which guide the search
$(BUILD_DIR)/stages/hints.lec: $(SYNTH_NETLIST)
	@test -f $@ || { echo "no synthesis stages in $(BUILD_DIR)/stages"; false; }

# Only exit 0 passes. A real difference can also end as 2 (no answer) once the budget is spent.
equivalence: export EQUIV_JOB = $(call equiv_job,equiv)
equivalence: $(EQUIV_DIR)/netlist.v $(EQUIV_DIR)/reference.v $(BUILD_DIR)/stages/hints.lec
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	$(call run_equivalence,equiv); exit $$status

# The same check on a copy with one gate changed must find the difference (exit 1).
equivalence-fault: export EQUIV_JOB = $(call equiv_job,equiv/fault)
equivalence-fault: $(EQUIV_DIR)/netlist.v $(EQUIV_DIR)/reference.v $(BUILD_DIR)/stages/hints.lec | $(EQUIV_DIR)/fault
	sed -f tests/cases/netlist_fault.sed $(EQUIV_DIR)/netlist.v > $(EQUIV_DIR)/fault/netlist.v
	if diff $(EQUIV_DIR)/netlist.v $(EQUIV_DIR)/fault/netlist.v > $(EQUIV_DIR)/fault/change.diff; then \
	    echo "equivalence-fault: the netlist was not changed"; false; fi
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/fault/job.yaml
	$(call run_equivalence,equiv/fault); test $$status -eq 1
