SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/sim.mk
include tools/equiv.mk
include tools/dft.mk
include model/model.mk

SIGNOFF_OUT = build/signoff

.PHONY: all ci function flow-checks routed route-check route-check-fault signoff measures handoff doc-picture clean

all: gds check-floorplan picture

# lock, design, testbench, coverage and mutants, as CI runs them
function:
	signoff run signoff/vrp.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j $(FLOW_THREADS)

# the flow checks run beside the function checks (make -j2 ci)
ci: function flow-checks

flow-checks: early check-floorplan check-floorplan-fault routed route-check route-check-fault \
             equivalence equivalence-fault scan-flush scan-flush-fault xcheck xcheck-fault

# Sign-off's placement, macro, grid, routing and slack checks on the routed layout. Negative
# slack, an unrouted net, an illegal macro or an unconnected supply fails it, unless
# signoff/pending lists it.
routed: $(BUILD_DIR)/6_final.odb
	signoff run signoff/vrp.toml --only placement,macros,grid,routing,slack --out $(SIGNOFF_OUT)/vrp.routed \
	    -j $(FLOW_THREADS)

# the router's own markers, against those that signoff/pending lists at the notch
route-check: $(BUILD_DIR)/5_route.odb
	tclsh flow/check_route.tcl $(REPORT_DIR)/5_route_markers.txt signoff/pending

route-check-fault:
	! tclsh flow/check_route.tcl tests/cases/route_markers_fault.txt signoff/pending

# the project's own scripts for what sign-off does not cover, then the whole sign-off
signoff: gds check-floorplan scan-flush xcheck measures
	signoff run signoff/vrp.toml -j $(FLOW_THREADS)

# Vt mix, hold buffers and utilization over the L on the final layout; the clock figures
# are in $(REPORT_DIR)/6_final_clocks.txt
measures: $(BUILD_DIR)/6_final.odb
	$(ROUTER_RUN) flow/measure.tcl > $(LOG_DIR)/6_measures.log 2>&1 || (tail -20 $(LOG_DIR)/6_measures.log; false)
	@cat $(REPORT_DIR)/6_final_measures.txt $(REPORT_DIR)/6_final_clocks.txt

# hand-off views in $(BUILD_DIR)/handoff: LEF, Liberty for each corner, netlist, SPEF, SDC and GDS
HANDOFF_DIR = $(BUILD_DIR)/handoff
handoff: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	for corner in slow fast; do \
	    VIEW_CORNER=$$corner $(ROUTER_RUN) flow/handoff.tcl > $(LOG_DIR)/handoff_$$corner.log 2>&1 || \
	        { tail -20 $(LOG_DIR)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(BUILD_DIR)/6_final.v $(HANDOFF_DIR)/vrp.v
	cp $(BUILD_DIR)/6_final.spef $(HANDOFF_DIR)/vrp.spef
	cp $(BUILD_DIR)/6_final.gds $(HANDOFF_DIR)/vrp.gds
	cp constraints/*.sdc $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

# the small picture in the README, from the final layout
doc-picture: final
	magick $(REPORT_DIR)/6_final.png -resize 800x -colors 64 doc/layout_final.png

clean:
	rm -rf build/vrp build/signoff build/bench
