OVERFLOW_DIR = build/overflow
OVERFLOW_TOP = vrp_overflow_tb
OVERFLOW_BENCH = model/vrp_ref.sv tb/vrp_overflow_tb.sv
OVERFLOW_TESTS = limit

# Verilator as for the SRAM clock tests, with this testbench as the top
OVERFLOW_VERILATOR = $(SRAM_CLOCK_PIN) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique -j $(SRAM_CLOCK_THREADS) \
  --top-module $(OVERFLOW_TOP) -o $(OVERFLOW_TOP) $(SRAM_CLOCK_MODELS) $(OVERFLOW_BENCH)

# each fault edits a copy of this file and is caught by the test of the same name
OVERFLOW_FAULT_RTL = rtl/vrp_filter.v

$(OVERFLOW_DIR)/obj/$(OVERFLOW_TOP): $(SIM_RTL) $(SRAM_CLOCK_MODELS) $(OVERFLOW_BENCH)
	mkdir -p $(OVERFLOW_DIR)/obj
	$(OVERFLOW_VERILATOR) -Mdir $(OVERFLOW_DIR)/obj $(SIM_RTL) > $(OVERFLOW_DIR)/build.log 2>&1 || \
	  (tail -20 $(OVERFLOW_DIR)/build.log; false)

.PHONY: overflow overflow-4state overflow-fault

# Runs every test with the command in $(1) and logs to $(2)/TEST.log. A run passes when its
# last line of its own is BENCH PASS and nothing reports a failure.
define overflow_runs
	@mkdir -p $(2); failed=0; \
	for test in $(OVERFLOW_TESTS); do \
	  log=$(2)/$$test.log; start=$$(date +%s.%N); \
	  $(1) +test=$$test +period_ns=$(SIM_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -E '^- |^FIGURE |^\s*$$' $$log | tail -n 1); \
	  figures=$$(grep '^FIGURE ' $$log | sed 's/^FIGURE //' | tr '\n' ' '); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|CHECK FAIL|%Error|%Fatal|^ERROR' $$log; then \
	    printf '%-6s pass %6.2f s  %s\n' $$test $$seconds "$$figures"; \
	  else \
	    failed=$$((failed + 1)); \
	    printf '%-6s FAIL %6.2f s  %s\n' $$test $$seconds "$$(grep -m 1 'CHECK FAIL\|%Error\|^ERROR' $$log)"; \
	  fi; \
	done; \
	test $$failed -eq 0
endef

overflow: SHELL := /bin/bash
overflow: $(OVERFLOW_DIR)/obj/$(OVERFLOW_TOP)
	$(call overflow_runs,$(SRAM_CLOCK_PIN) $< $(SRAM_CLOCK_ERROR_LIMIT),$(OVERFLOW_DIR))

# the same runs in four states
overflow-4state: SHELL := /bin/bash
overflow-4state: $(SIM_RTL) $(SRAM_CLOCK_MODELS) $(OVERFLOW_BENCH)
	$(call overflow_runs,$(SRAM_CLOCK_PIN) poppy sim --top $(OVERFLOW_TOP) --timescale 1ns/1ps --threads 1 \
	  --build-threads $(SRAM_CLOCK_THREADS) --cache $(OVERFLOW_DIR)/poppy/cache --seed 1 $(SIM_RTL) $(SRAM_CLOCK_MODELS) \
	  $(OVERFLOW_BENCH),$(OVERFLOW_DIR)/poppy)

# Each fault must change its copy of the RTL, build, and make its own test report BENCH FAIL.
overflow-fault: SHELL := /bin/bash
overflow-fault: $(SIM_RTL) $(SRAM_CLOCK_MODELS) $(OVERFLOW_BENCH)
	@failed=0; \
	for test in $(OVERFLOW_TESTS); do \
	  dir=$(OVERFLOW_DIR)/fault_$$test; script=tests/cases/overflow_fault_$$test.sed; \
	  rm -rf $$dir; mkdir -p $$dir/rtl $$dir/obj; cp $(SIM_RTL) $$dir/rtl/; \
	  if ! sed -f $$script $(OVERFLOW_FAULT_RTL) > $$dir/$(OVERFLOW_FAULT_RTL); then \
	    printf '%-6s FAIL  %s does not run\n' $$test $$script; failed=$$((failed + 1)); continue; \
	  fi; \
	  if cmp -s $(OVERFLOW_FAULT_RTL) $$dir/$(OVERFLOW_FAULT_RTL); then \
	    printf '%-6s FAIL  %s changes nothing\n' $$test $$script; failed=$$((failed + 1)); continue; \
	  fi; \
	  if ! $(OVERFLOW_VERILATOR) -Mdir $$dir/obj $(patsubst rtl/%,$$dir/rtl/%,$(SIM_RTL)) > $$dir/build.log 2>&1; then \
	    printf '%-6s FAIL  the faulty copy does not build\n' $$test; tail -20 $$dir/build.log; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  log=$$dir/$$test.log; \
	  $(SRAM_CLOCK_PIN) $$dir/obj/$(OVERFLOW_TOP) +test=$$test +period_ns=$(SIM_PERIOD) $(SRAM_CLOCK_ERROR_LIMIT) \
	    > $$log 2>&1; \
	  if grep -q '^BENCH FAIL' $$log; then \
	    printf '%-6s caught  %s\n' $$test "$$(grep -m 1 'CHECK FAIL' $$log)"; \
	  else \
	    printf '%-6s FAIL  fault not caught: %s\n' $$test "$$(tail -n 1 $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
