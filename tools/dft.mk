# scan flush and four-state reset check on the netlist of a layout stage
SIMULATOR ?= poppy
DFT_STAGE ?= 6_final
DFT_THREADS ?= 4
DFT_DIR ?= build/dft
DFT_PINNED = taskset -c 0-$$(($(DFT_THREADS) - 1))
DFT_NETLIST = $(BUILD_DIR)/$(DFT_STAGE).v

# Cell models come from the kit's Liberty functions, whose registers update after every
# clock edge of the time step, gated ones too, so the chains shift without races at zero
# delay. Liberty leaves the clock gate out, and tb/models has it.
DFT_CELL_LIBS = $(filter $(EQUIV_LIB_DIR)/asap7sc7p5t_%,$(EQUIV_LIBS))
DFT_MODELS = $(DFT_DIR)/cells.v $(DFT_DIR)/clock_gates.v $(wildcard rtl/models/*.v) $(wildcard tb/models/*.v)
DFT_SIM = $(DFT_PINNED) $(SIMULATOR) sim --timescale 1ns/1ps --threads $(DFT_THREADS) \
    --build-threads $(DFT_THREADS) --cache $(DFT_DIR)/cache --seed 1

.PHONY: scan-flush scan-flush-fault xcheck xcheck-fault

$(DFT_DIR) $(DFT_DIR)/fault:
	mkdir -p $@

# netlists of the later stages, written as for equivalence
$(BUILD_DIR)/%.v: $(BUILD_DIR)/%.odb flow/write_netlist.tcl
	NETLIST_STAGE=$* $(DFT_PINNED) $(ROUTER) -threads $(DFT_THREADS) -exit flow/write_netlist.tcl \
	    > $(LOG_DIR)/$*_netlist.log 2>&1 || (tail -20 $(LOG_DIR)/$*_netlist.log; false)

$(DFT_DIR)/cells.v: $(DFT_CELL_LIBS) tools/dft.mk | $(DFT_DIR)
	@echo "cell models from $(words $(DFT_CELL_LIBS)) Liberty files: $@"
	@yosys -q -l $(DFT_DIR)/cells.log \
	    -p '$(foreach lib,$(DFT_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# Repair resizes the clock gates and changes their Vt. Every size and Vt in Liberty gets the
# one model of tb/models under its own name.
$(DFT_DIR)/clock_gates.v: $(DFT_CELL_LIBS) tb/models/ICGx1_ASAP7_75t_R.v tools/dft.mk | $(DFT_DIR)
	zcat -f $(foreach lib,$(DFT_CELL_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib))) | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p' | sort -u | \
	    grep -v -x ICGx1_ASAP7_75t_R | while read cell; do \
	        sed "s/ICGx1_ASAP7_75t_R/$$cell/" tb/models/ICGx1_ASAP7_75t_R.v; done > $@
	@echo "clock gate models: $$(grep -c '^module' $@) in $@"

# The chain lengths as the floorplan check traces them in the database. Its verdict on the
# outline and pins is not this check's concern, and a chain that it can't trace gives no
# line, which fails the flush.
$(DFT_DIR)/$(DFT_STAGE)_chains.txt: $(BUILD_DIR)/$(DFT_STAGE).odb flow/check_floorplan.tcl | $(DFT_DIR)
	CHECK_DB=$< $(DFT_PINNED) $(ROUTER) -threads $(DFT_THREADS) -exit flow/check_floorplan.tcl \
	    > $(DFT_DIR)/$(DFT_STAGE)_check_floorplan.log 2>&1 || true
	sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops on .*/\1 \2/p' $(DFT_DIR)/$(DFT_STAGE)_check_floorplan.log > $@

# Runs testbench $(1) on netlist $(2) with plusargs $(3), logs to $(4) and leaves the
# simulator's exit status in $$status and the verdict line in $$verdict.
define dft_run
	start=$$(date +%s.%N); \
	$(DFT_SIM) --top $(1) $(DFT_MODELS) $(2) tb/$(1).sv $(3) > $(4) 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -v -E '^\s*$$' $(4) | tail -n 40; \
	verdict=$$(grep -m 1 -E '^(SCAN|XCHECK) (PASS|FAIL)$$' $(4)); \
	printf '%s: exit %d, %.1f s\n' $(1) $$status $$seconds
endef

DFT_SCAN_DEPENDS = $(DFT_MODELS) tb/vrp_scan_tb.sv $(DFT_DIR)/$(DFT_STAGE)_chains.txt
DFT_XCHECK_DEPENDS = $(DFT_MODELS) tb/vrp_xcheck_tb.sv

scan-flush: $(DFT_NETLIST) $(DFT_SCAN_DEPENDS)
	@$(call dft_run,vrp_scan_tb,$(DFT_NETLIST),+lengths=$(DFT_DIR)/$(DFT_STAGE)_chains.txt,$(DFT_DIR)/scan_flush.log); \
	test $$status -eq 0 && test "$$verdict" = "SCAN PASS"

# A copy with one chain cut must fail the flush on its own verdict.
scan-flush-fault: $(DFT_NETLIST) $(DFT_SCAN_DEPENDS) tests/cases/scan_cut.sed | $(DFT_DIR)/fault
	sed -f tests/cases/scan_cut.sed $(DFT_NETLIST) > $(DFT_DIR)/fault/scan_cut.v
	@if diff $(DFT_NETLIST) $(DFT_DIR)/fault/scan_cut.v > $(DFT_DIR)/fault/scan_cut.diff; then \
	    echo "scan-flush-fault: the netlist was not changed"; false; fi
	@$(call dft_run,vrp_scan_tb,$(DFT_DIR)/fault/scan_cut.v,+lengths=$(DFT_DIR)/$(DFT_STAGE)_chains.txt,$(DFT_DIR)/fault/scan_flush.log); \
	test $$status -ne 0 && test "$$verdict" = "SCAN FAIL"

xcheck: $(DFT_NETLIST) $(DFT_XCHECK_DEPENDS)
	@$(call dft_run,vrp_xcheck_tb,$(DFT_NETLIST),+period_ns=$(SIM_PERIOD),$(DFT_DIR)/xcheck.log); \
	test $$status -eq 0 && test "$$verdict" = "XCHECK PASS"

# A copy with a reset synchronizer stage left without its input must fail the check.
xcheck-fault: $(DFT_NETLIST) $(DFT_XCHECK_DEPENDS) tests/cases/xcheck_fault.sed | $(DFT_DIR)/fault
	sed -f tests/cases/xcheck_fault.sed $(DFT_NETLIST) > $(DFT_DIR)/fault/xcheck.v
	@if diff $(DFT_NETLIST) $(DFT_DIR)/fault/xcheck.v > $(DFT_DIR)/fault/xcheck.diff; then \
	    echo "xcheck-fault: the netlist was not changed"; false; fi
	@$(call dft_run,vrp_xcheck_tb,$(DFT_DIR)/fault/xcheck.v,+period_ns=$(SIM_PERIOD),$(DFT_DIR)/fault/xcheck.log); \
	test $$status -ne 0 && test "$$verdict" = "XCHECK FAIL"
