RESET_OUTPUTS_DIR = build/reset_outputs
RESET_OUTPUTS_TOP = vrp_reset_outputs_tb
RESET_OUTPUTS_BENCH = tb/vrp_reset_outputs_tb.sv
RESET_OUTPUTS_TESTS = bresp rresp core

# Verilator as for the SRAM clock tests, with this testbench as the top
RESET_OUTPUTS_VERILATOR = $(SRAM_CLOCK_PIN) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique -j $(SRAM_CLOCK_THREADS) \
  --top-module $(RESET_OUTPUTS_TOP) -o $(RESET_OUTPUTS_TOP) $(SRAM_CLOCK_MODELS) $(RESET_OUTPUTS_BENCH)

# each fault edits a copy of this file and is caught by the test of the same name
RESET_OUTPUTS_FAULT_RTL = rtl/vrp.v

$(RESET_OUTPUTS_DIR)/obj/$(RESET_OUTPUTS_TOP): $(SIM_RTL) $(SRAM_CLOCK_MODELS) $(RESET_OUTPUTS_BENCH)
	mkdir -p $(RESET_OUTPUTS_DIR)/obj
	$(RESET_OUTPUTS_VERILATOR) -Mdir $(RESET_OUTPUTS_DIR)/obj $(SIM_RTL) > $(RESET_OUTPUTS_DIR)/build.log 2>&1 || \
	  (tail -20 $(RESET_OUTPUTS_DIR)/build.log; false)

.PHONY: reset-outputs reset-outputs-fault

reset-outputs: SHELL := /bin/bash
reset-outputs: $(RESET_OUTPUTS_DIR)/obj/$(RESET_OUTPUTS_TOP)
	@failed=0; \
	for test in $(RESET_OUTPUTS_TESTS); do \
	  log=$(RESET_OUTPUTS_DIR)/$$test.log; start=$$(date +%s.%N); \
	  $(SRAM_CLOCK_PIN) $< +test=$$test +period_ns=$(SIM_PERIOD) $(SRAM_CLOCK_ERROR_LIMIT) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -E '^- |^\s*$$' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|CHECK FAIL|%Error|%Fatal' $$log; then \
	    printf '%-6s pass %6.2f s  %s\n' $$test $$seconds "$$(grep -m 1 '^judged' $$log)"; \
	  else \
	    failed=$$((failed + 1)); \
	    printf '%-6s FAIL %6.2f s  %s\n' $$test $$seconds "$$(grep -m 1 'CHECK FAIL\|%Error' $$log)"; \
	  fi; \
	done; \
	test $$failed -eq 0

# Each fault removes the reset mask from one output. It must change its copy of the RTL,
# build, and make its own test report BENCH FAIL.
reset-outputs-fault: SHELL := /bin/bash
reset-outputs-fault: $(SIM_RTL) $(SRAM_CLOCK_MODELS) $(RESET_OUTPUTS_BENCH)
	@failed=0; \
	for test in $(RESET_OUTPUTS_TESTS); do \
	  dir=$(RESET_OUTPUTS_DIR)/fault_$$test; script=tests/cases/reset_outputs_fault_$$test.sed; \
	  rm -rf $$dir; mkdir -p $$dir/rtl $$dir/obj; cp $(SIM_RTL) $$dir/rtl/; \
	  if ! sed -f $$script $(RESET_OUTPUTS_FAULT_RTL) > $$dir/$(RESET_OUTPUTS_FAULT_RTL); then \
	    printf '%-6s FAIL  %s does not run\n' $$test $$script; failed=$$((failed + 1)); continue; \
	  fi; \
	  if cmp -s $(RESET_OUTPUTS_FAULT_RTL) $$dir/$(RESET_OUTPUTS_FAULT_RTL); then \
	    printf '%-6s FAIL  %s changes nothing\n' $$test $$script; failed=$$((failed + 1)); continue; \
	  fi; \
	  if ! $(RESET_OUTPUTS_VERILATOR) -Mdir $$dir/obj $(patsubst rtl/%,$$dir/rtl/%,$(SIM_RTL)) > $$dir/build.log 2>&1; then \
	    printf '%-6s FAIL  the faulty copy does not build\n' $$test; tail -20 $$dir/build.log; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  log=$$dir/$$test.log; \
	  $(SRAM_CLOCK_PIN) $$dir/obj/$(RESET_OUTPUTS_TOP) +test=$$test +period_ns=$(SIM_PERIOD) $(SRAM_CLOCK_ERROR_LIMIT) \
	    > $$log 2>&1; \
	  if grep -q '^BENCH FAIL' $$log; then \
	    printf '%-6s caught  %s\n' $$test "$$(grep -m 1 'CHECK FAIL' $$log)"; \
	  else \
	    printf '%-6s FAIL  fault not caught: %s\n' $$test "$$(tail -n 1 $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
