SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/sim.mk
include tools/equiv.mk
include tools/dft.mk
include tools/sram_clock.mk
include tb/reset_outputs.mk
include tools/overflow.mk
include model/model.mk

# the stepping that the sign-off targets build and judge
SIGNOFF_NAME = vrp_c1
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
SIGNOFF_OUT = build/signoff

.PHONY: all ci function flow-checks routed route-check route-check-fault signoff measures measures-fault cell-account path-report \
        handoff handoff-sdc handoff-sdc-fault view-ranges enables power-groups doc-picture clean

all: gds check-floorplan picture

# lock, design, testbench, coverage and mutants, as CI runs them
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j $(FLOW_THREADS)

# the flow checks run beside the function checks (make -j2 ci)
ci: function flow-checks

flow-checks: early check-floorplan check-floorplan-fault routed route-check route-check-fault measures measures-fault \
             handoff-sdc handoff-sdc-fault \
             equivalence equivalence-fault scan-flush scan-flush-fault xcheck xcheck-fault \
             sram-clock sram-clock-4state sram-clock-fault reset-outputs reset-outputs-fault \
             overflow overflow-4state overflow-fault

# Sign-off's placement, macro, grid, routing and slack checks on the routed layout. Negative
# slack, an unrouted net, an illegal macro or an unconnected supply fails it, unless
# signoff/pending lists it.
routed: $(BUILD_DIR)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,slack --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME).routed \
	    -j $(FLOW_THREADS)

# the router's own markers, against those that signoff/pending lists at the notch
route-check: $(BUILD_DIR)/5_2_eco.odb
	tclsh flow/check_route.tcl $(REPORT_DIR)/5_route_markers.txt signoff/pending
	tclsh flow/check_route.tcl $(REPORT_DIR)/5_2_eco_markers.txt signoff/pending

route-check-fault:
	! tclsh flow/check_route.tcl tests/cases/route_markers_fault.txt signoff/pending

# The project's own scripts for what sign-off does not cover, then the whole sign-off of the stepping
# against the release bars. A run with --record renews runs/signoff.csv instead
# (make signoff SIGNOFF_BARS=--record), which a release run only compares with.
SIGNOFF_BARS ?= --release
SIGNOFF_JOBS ?= 8

signoff: gds check-floorplan scan-flush xcheck sram-clock measures enables handoff-sdc
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_BARS) -j $(SIGNOFF_JOBS)

# Vt mix, hold buffers and utilization over the L on the final layout; the clock figures
# are in $(REPORT_DIR)/6_final_clocks.txt. It fails over the SLVT or hold-buffer target.
measures: $(BUILD_DIR)/6_final.odb
	$(ROUTER_RUN) flow/measure.tcl > $(LOG_DIR)/6_measures.log 2>&1 || (tail -20 $(LOG_DIR)/6_measures.log; false)
	@cat $(REPORT_DIR)/6_final_measures.txt $(REPORT_DIR)/6_final_clocks.txt
	tclsh flow/check_measures.tcl $(REPORT_DIR)/6_final_measures.txt

measures-fault:
	! tclsh flow/check_measures.tcl tests/cases/measures_fault.txt

# setup slack at the SRAM enables and at their clock gates, slow corner, extracted
enables: $(BUILD_DIR)/6_final.odb
	$(ROUTER_RUN) flow/enable_screen.tcl > $(LOG_DIR)/6_enables.log 2>&1 || (tail -20 $(LOG_DIR)/6_enables.log; false)
	@head -12 $(REPORT_DIR)/6_final_enables.txt

# power of the last whole sign-off run by group and by unit, the SRAMs' fixed power included
power-groups:
	tclsh flow/power_groups.tcl $(PATH_RUN)/power/instances.tsv signoff/vrp.limits.toml

# where the placed cells come from, by kind and by stage, against the synthesized netlist
cell-account: $(BUILD_DIR)/6_final.odb
	tclsh flow/cell_account.tcl $(BUILD_DIR) > $(REPORT_DIR)/6_final_cell_account.txt
	@cat $(REPORT_DIR)/6_final_cell_account.txt

# The worst setup, hold and crossing paths of the last whole sign-off run of the stepping, from its
# own database and parasitics, one corner and mode a session, for the run records.
PATH_RUN = $(SIGNOFF_OUT)/$(SIGNOFF_NAME)
PATH_UNITS = u_uop_queue u_idx_buffer u_extract u_agu u_coalesce u_filter u_miss_table u_complete u_csr
# registered way-hit to the miss table, allocation, and the coalescer's compares
PATH_PAIRS = u_filter.lk_* u_miss_table.* u_miss_table.* u_miss_table.allocated* u_agu.a1_* u_coalesce.c1_*
path-report:
	rm -f $(PATH_RUN)/paths_*.txt
	for job in "SS func" "FF func" "SS shift" "FF shift"; do \
	    set -- $$job; \
	    units=$$([ "$$job" = "SS func" ] && echo "$(PATH_UNITS)"); \
	    pairs=$$([ "$$job" = "SS func" ] && echo "$(PATH_PAIRS)"); \
	    SIGNOFF_RUN=$(PATH_RUN) CORNER=$$1 MODE_SDC="constraints/vrp_$$2.sdc constraints/vrp_update.sdc" PATH_REPORT=$(PATH_RUN)/paths_$$1_$$2.txt \
	        PATH_UNITS="$$units" PATH_PAIRS="$$pairs" openroad -no_splash -threads 2 -exit flow/path_report.tcl > $(PATH_RUN)/paths_$$1_$$2.log 2>&1 || \
	        { tail -20 $(PATH_RUN)/paths_$$1_$$2.log; exit 1; }; \
	done

# hand-off views of a build folder ($(1)) in $(1)/handoff: LEF, Liberty for each corner,
# netlist, SPEF and GDS; $(2) are the constraints that time the views
define handoff_views
	mkdir -p $(1)/handoff
	for corner in slow fast; do \
	    BUILD_DIR=$(1) VIEW_CORNER=$$corner VIEW_SDC="$(2)" $(ROUTER_RUN) flow/handoff.tcl \
	        > $(1)/logs/handoff_$$corner.log 2>&1 || { tail -20 $(1)/logs/handoff_$$corner.log; exit 1; }; \
	done
	cp $(1)/6_final.v $(1)/handoff/vrp.v
	cp $(1)/6_final.spef $(1)/handoff/vrp.spef
	cp $(1)/6_final.gds $(1)/handoff/vrp.gds
	ls -l $(1)/handoff
endef

# Hand-off SDC of a build folder ($(1)), one for each mode and corner, written from the final
# layout's timing with $(2) read after the mode's own file. Each is then read once into a
# fresh timing run of the final netlist.
define handoff_sdc
	mkdir -p $(1)/handoff
	for mode in func shift; do \
	    for corner in slow fast; do \
	        sdc=$(1)/handoff/vrp_$${mode}_$$corner.sdc; log=$(1)/logs/handoff_sdc_$${mode}_$$corner.log; \
	        BUILD_DIR=$(1) VIEW_CORNER=$$corner MODE_SDC="constraints/vrp_$$mode.sdc $(2)" SDC_OUT=$$sdc \
	            $(ROUTER_RUN) flow/handoff_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	        $(call load_sdc,$(1),$$corner,$$sdc,$(1)/logs/load_sdc_$${mode}_$$corner.log) \
	    done; \
	done
endef

# One SDC ($(3)) read into a fresh timing run of the final netlist of $(1) at corner $(2), from
# the hand-off folder, so that nothing of the repository is at hand; logged to $(4). It fails
# on an error, or on any warning between the markers.
define load_sdc
	( cd $(1)/handoff && NETLIST=$(abspath $(1))/6_final.v SPEF=$(abspath $(1))/6_final.spef VIEW_CORNER=$(2) \
	    HANDOFF_SDC=$(abspath $(3)) $(ROUTER_RUN) $(CURDIR)/flow/load_sdc.tcl ) > $(4) 2>&1 || \
	    { tail -20 $(4); exit 1; }; \
	sed -n '/^sdc begin/,/^sdc end/p' $(4) | grep -i -E 'warning|error' && { echo "$(3) does not load cleanly"; exit 1; }; \
	grep -q '^sdc end' $(4) || { echo "$(3) was not read"; exit 1; };
endef

handoff-sdc: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.v
	$(call handoff_sdc,$(BUILD_DIR),constraints/vrp_update.sdc)

# The functional SDC as kept in the repository sources other files, so read from the
# hand-off folder it must fail.
handoff-sdc-fault: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.v
	mkdir -p $(BUILD_DIR)/handoff
	! ( $(call load_sdc,$(BUILD_DIR),slow,constraints/vrp_func.sdc,$(LOG_DIR)/load_sdc_fault.log) )

handoff: handoff-sdc $(BUILD_DIR)/6_final.gds
	$(call handoff_views,$(BUILD_DIR),constraints/vrp_func.sdc constraints/vrp_update.sdc)

# ranges of clock-to-output, setup and hold in the hand-off views, for each corner
view-ranges: handoff
	python3 flow/view_ranges.py $(BUILD_DIR)/handoff/vrp_slow.lib $(BUILD_DIR)/handoff/vrp_fast.lib \
	    > $(REPORT_DIR)/view_ranges.txt && cat $(REPORT_DIR)/view_ranges.txt

# the small picture in the README, from the final layout
doc-picture: final
	magick $(REPORT_DIR)/6_final.png -resize 800x -colors 64 doc/layout_final.png

clean:
	rm -rf build/vrp build/signoff build/bench build/sram_clock build/dft
