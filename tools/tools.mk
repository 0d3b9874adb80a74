# synthesis and layout tools
SYNTHESIS ?= gatesyn
ROUTER ?= laypnr

LANES ?= 8
BUILD_DIR ?= build/vrp
LOG_DIR = $(BUILD_DIR)/logs
REPORT_DIR = $(BUILD_DIR)/reports
FLOW_THREADS ?= 6

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST ?= $(BUILD_DIR)/synth.v

export FLOW_HOME BUILD_DIR SYNTH_NETLIST FLOW_THREADS

# Every run is pinned to the same cores, with as many threads, so that it repeats exactly.
PINNED = taskset -c 0-$$(($(FLOW_THREADS) - 1))
ROUTER_RUN = $(PINNED) $(ROUTER) -threads $(FLOW_THREADS) -exit

.PHONY: synth floorplan place early check-floorplan check-floorplan-fault picture FORCE

$(LOG_DIR) $(REPORT_DIR):
	mkdir -p $@

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb

# the netlist is made again whenever LANES changes
$(BUILD_DIR)/lanes: FORCE | $(LOG_DIR)
	@echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

$(SYNTH_NETLIST): $(RTL_FILES) $(BUILD_DIR)/lanes constraints/vrp_func.sdc constraints/vrp_common.sdc tools/synth.tcl | $(LOG_DIR)
	$(PINNED) $(SYNTHESIS) tools/synth.tcl $(BUILD_DIR) $(LANES) \
	    constraints/vrp_func.sdc $(RTL_FILES) > $(LOG_DIR)/1_synth.log 2>&1 || (tail -20 $(LOG_DIR)/1_synth.log; false)
	@cat $(BUILD_DIR)/synth_vt.txt

$(BUILD_DIR)/2_1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl flow/libraries.tcl constraints/vrp_func.sdc \
                                 constraints/vrp_common.sdc | $(LOG_DIR)
	$(ROUTER_RUN) flow/floorplan.tcl > $(LOG_DIR)/2_1_floorplan.log 2>&1 || (tail -20 $(LOG_DIR)/2_1_floorplan.log; false)

$(BUILD_DIR)/2_2_scan.odb: $(BUILD_DIR)/2_1_floorplan.odb flow/scan.tcl
	$(ROUTER_RUN) flow/scan.tcl > $(LOG_DIR)/2_2_scan.log 2>&1 || (tail -20 $(LOG_DIR)/2_2_scan.log; false)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_2_scan.odb flow/pdn.tcl | $(REPORT_DIR)
	$(ROUTER_RUN) flow/pdn.tcl > $(LOG_DIR)/2_3_pdn.log 2>&1 || (tail -20 $(LOG_DIR)/2_3_pdn.log; false)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl constraints/vrp_func.sdc \
                          constraints/vrp_common.sdc | $(REPORT_DIR)
	$(ROUTER_RUN) flow/place.tcl > $(LOG_DIR)/3_place.log 2>&1 || (tail -20 $(LOG_DIR)/3_place.log; false)

# sign-off's early check of constraints and taps on the placed layout
early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/vrp.toml --early $(BUILD_DIR)/3_place.def --out build/signoff/vrp.early -j $(FLOW_THREADS)

check-floorplan: $(BUILD_DIR)/3_place.odb
	$(ROUTER_RUN) flow/check_floorplan.tcl

# The same check on a placement with planted faults must fail.
check-floorplan-fault: $(BUILD_DIR)/3_place.odb
	$(ROUTER_RUN) tests/cases/floorplan_faults.tcl
	! CHECK_DB=$(BUILD_DIR)/floorplan_faults.odb $(ROUTER_RUN) flow/check_floorplan.tcl

picture: $(BUILD_DIR)/3_place.odb | $(REPORT_DIR)
	PICTURE_STAGE=3_place QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/picture.tcl > $(LOG_DIR)/3_picture.log 2>&1
