# synthesis and layout tools
SYNTHESIS ?= gatesyn
ROUTER ?= laypnr

LANES ?= 8
BUILD_DIR ?= build/vrp
LOG_DIR = $(BUILD_DIR)/logs
REPORT_DIR = $(BUILD_DIR)/reports
FLOW_THREADS ?= 6
ROUTE_THREADS ?= 8

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST ?= $(BUILD_DIR)/synth.v

export FLOW_HOME BUILD_DIR SYNTH_NETLIST FLOW_THREADS

# Every run is pinned to the same cores, with as many threads, so that it repeats exactly.
# Routing takes more threads; ROUTE_CORES may move it off cores that other work holds.
PINNED = taskset -c 0-$$(($(FLOW_THREADS) - 1))
ROUTER_RUN = $(PINNED) $(ROUTER) -threads $(FLOW_THREADS) -exit
ROUTE_CORES ?= 0-$$(($(ROUTE_THREADS) - 1))
ROUTE_RUN = taskset -c $(ROUTE_CORES) $(ROUTER) -threads $(ROUTE_THREADS) -exit

.PHONY: synth floorplan place cts route final gds congestion early check-floorplan check-floorplan-fault picture FORCE

$(LOG_DIR) $(REPORT_DIR):
	mkdir -p $@

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
final: $(BUILD_DIR)/6_final.odb $(REPORT_DIR)/6_final.png
gds: $(BUILD_DIR)/6_final.gds
congestion: $(REPORT_DIR)/5_1_grt_congestion.png

# A stage reruns when the content of its inputs changes, whatever their dates. Its stamp
# holds their sha256 and is written again only when that changes.
$(BUILD_DIR)/%.inputs: FORCE | $(LOG_DIR)
	@sha256sum $(filter-out FORCE,$^) | cmp -s - $@ || sha256sum $(filter-out FORCE,$^) > $@

LAYOUT_COMMON = flow/libraries.tcl constraints/vrp_func.sdc constraints/vrp_common.sdc constraints/vrp_update.sdc
ROUTE_COMMON = $(LAYOUT_COMMON) flow/stage.tcl flow/clock_measure.tcl flow/clock_report.tcl

# the netlist is made again whenever LANES changes
$(BUILD_DIR)/lanes: FORCE | $(LOG_DIR)
	@echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

$(BUILD_DIR)/synth.inputs: $(RTL_FILES) $(BUILD_DIR)/lanes constraints/vrp_func.sdc constraints/vrp_common.sdc \
                           tools/synth.tcl
$(SYNTH_NETLIST): $(BUILD_DIR)/synth.inputs
	$(PINNED) $(SYNTHESIS) tools/synth.tcl $(BUILD_DIR) $(LANES) \
	    constraints/vrp_func.sdc $(RTL_FILES) > $(LOG_DIR)/1_synth.log 2>&1 || (tail -20 $(LOG_DIR)/1_synth.log; false)
	@cat $(BUILD_DIR)/synth_vt.txt

$(BUILD_DIR)/2_1_floorplan.inputs: $(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_COMMON)
$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/2_1_floorplan.inputs
	$(ROUTER_RUN) flow/floorplan.tcl > $(LOG_DIR)/2_1_floorplan.log 2>&1 || (tail -20 $(LOG_DIR)/2_1_floorplan.log; false)

$(BUILD_DIR)/2_2_scan.inputs: $(BUILD_DIR)/2_1_floorplan.odb flow/scan.tcl flow/libraries.tcl
$(BUILD_DIR)/2_2_scan.odb: $(BUILD_DIR)/2_2_scan.inputs
	$(ROUTER_RUN) flow/scan.tcl > $(LOG_DIR)/2_2_scan.log 2>&1 || (tail -20 $(LOG_DIR)/2_2_scan.log; false)

$(BUILD_DIR)/2_floorplan.inputs: $(BUILD_DIR)/2_2_scan.odb flow/pdn.tcl flow/libraries.tcl
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.inputs | $(REPORT_DIR)
	$(ROUTER_RUN) flow/pdn.tcl > $(LOG_DIR)/2_3_pdn.log 2>&1 || (tail -20 $(LOG_DIR)/2_3_pdn.log; false)

$(BUILD_DIR)/3_place.inputs: $(BUILD_DIR)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON)
$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.inputs | $(REPORT_DIR)
	$(ROUTER_RUN) flow/place.tcl > $(LOG_DIR)/3_place.log 2>&1 || (tail -20 $(LOG_DIR)/3_place.log; false)

$(BUILD_DIR)/4_cts.inputs: $(BUILD_DIR)/3_place.odb flow/cts.tcl $(ROUTE_COMMON)
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.inputs | $(REPORT_DIR)
	$(ROUTER_RUN) flow/cts.tcl > $(LOG_DIR)/4_cts.log 2>&1 || (tail -20 $(LOG_DIR)/4_cts.log; false)

$(BUILD_DIR)/5_1_grt.inputs: $(BUILD_DIR)/4_cts.odb flow/global_route.tcl $(ROUTE_COMMON)
$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/5_1_grt.inputs | $(REPORT_DIR)
	$(ROUTE_RUN) flow/global_route.tcl > $(LOG_DIR)/5_1_grt.log 2>&1 || (tail -20 $(LOG_DIR)/5_1_grt.log; false)

$(BUILD_DIR)/5_route.inputs: $(BUILD_DIR)/5_1_grt.odb flow/route.tcl flow/route_markers.tcl $(ROUTE_COMMON)
$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.inputs | $(REPORT_DIR)
	$(ROUTE_RUN) flow/route.tcl > $(LOG_DIR)/5_route.log 2>&1 || (tail -20 $(LOG_DIR)/5_route.log; false)

# the routing demand over the placement, to read before detailed routing
$(BUILD_DIR)/5_1_grt_picture.inputs: $(BUILD_DIR)/5_1_grt.odb flow/congestion_picture.tcl
$(REPORT_DIR)/5_1_grt_congestion.png: $(BUILD_DIR)/5_1_grt_picture.inputs
	PICTURE_STAGE=5_1_grt QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/congestion_picture.tcl \
	    > $(LOG_DIR)/5_1_grt_picture.log 2>&1 || (tail -20 $(LOG_DIR)/5_1_grt_picture.log; false)

# the routed layout extracted, and its last transition and hold misses mended
$(BUILD_DIR)/5_2_eco.inputs: $(BUILD_DIR)/5_route.odb flow/route_eco.tcl flow/route_markers.tcl $(ROUTE_COMMON)
$(BUILD_DIR)/5_2_eco.odb: $(BUILD_DIR)/5_2_eco.inputs | $(REPORT_DIR)
	$(ROUTE_RUN) flow/route_eco.tcl > $(LOG_DIR)/5_2_eco.log 2>&1 || (tail -20 $(LOG_DIR)/5_2_eco.log; false)

$(BUILD_DIR)/6_final.inputs: $(BUILD_DIR)/5_2_eco.odb flow/final.tcl $(ROUTE_COMMON)
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.inputs | $(REPORT_DIR)
	$(ROUTE_RUN) flow/final.tcl > $(LOG_DIR)/6_final.log 2>&1 || (tail -20 $(LOG_DIR)/6_final.log; false)

# the GDS, merged with the cells' layouts by KLayout
$(BUILD_DIR)/6_final_gds.inputs: $(BUILD_DIR)/6_final.odb flow/merge_gds.py
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final_gds.inputs
	klayout -b -r flow/merge_gds.py -rd def_file=$(BUILD_DIR)/6_final.def -rd out=$@ \
	    > $(LOG_DIR)/6_final_gds.log 2>&1 || (tail -20 $(LOG_DIR)/6_final_gds.log; false)

$(BUILD_DIR)/6_final_picture.inputs: $(BUILD_DIR)/6_final.odb flow/picture.tcl
$(REPORT_DIR)/6_final.png: $(BUILD_DIR)/6_final_picture.inputs
	PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/picture.tcl \
	    > $(LOG_DIR)/6_picture.log 2>&1 || (tail -20 $(LOG_DIR)/6_picture.log; false)

# sign-off's early check of constraints and taps on the placed layout
early: $(BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out build/signoff/$(SIGNOFF_NAME).early -j $(FLOW_THREADS)

check-floorplan: $(BUILD_DIR)/3_place.odb
	$(ROUTER_RUN) flow/check_floorplan.tcl

# The same check on a placement with planted faults must fail.
check-floorplan-fault: $(BUILD_DIR)/3_place.odb
	$(ROUTER_RUN) tests/cases/floorplan_faults.tcl
	! CHECK_DB=$(BUILD_DIR)/floorplan_faults.odb $(ROUTER_RUN) flow/check_floorplan.tcl

picture: $(BUILD_DIR)/3_place.odb | $(REPORT_DIR)
	PICTURE_STAGE=3_place QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/picture.tcl > $(LOG_DIR)/3_picture.log 2>&1
