SRAM_CLOCK_DIR = build/sram_clock
SRAM_CLOCK_TOP = vrp_sram_clock_tb
SRAM_CLOCK_BENCH = model/vrp_ref.sv tb/vrp_sram_clock_tb.sv
SRAM_CLOCK_MODELS = $(wildcard rtl/models/*.v) $(wildcard tb/models/*.v) $(SIM_DIR)/sram_clock_gate.v
SRAM_CLOCK_TESTS = sweep reuse edges
SRAM_CLOCK_THREADS ?= 3

# prefix for the simulator commands, such as "taskset -c 12-14"
SRAM_CLOCK_PIN ?=

# Verilator as make bench calls it; the RTL files, -Mdir and the log follow
SRAM_CLOCK_VERILATOR = $(SRAM_CLOCK_PIN) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique -j $(SRAM_CLOCK_THREADS) \
  --top-module $(SRAM_CLOCK_TOP) -o $(SRAM_CLOCK_TOP) $(SRAM_CLOCK_MODELS) $(SRAM_CLOCK_BENCH)

# The error limit lets the testbench give its own verdict after an assertion of the RTL fails.
SRAM_CLOCK_ERROR_LIMIT = +verilator+error+limit+1000

# each fault edits a copy of this file and is caught by the test of the same name
SRAM_CLOCK_FAULT_RTL = rtl/vrp_filter.v

$(SRAM_CLOCK_DIR)/obj/$(SRAM_CLOCK_TOP): $(SIM_RTL) $(SRAM_CLOCK_MODELS) $(SRAM_CLOCK_BENCH)
	mkdir -p $(SRAM_CLOCK_DIR)/obj
	$(SRAM_CLOCK_VERILATOR) -Mdir $(SRAM_CLOCK_DIR)/obj $(SIM_RTL) > $(SRAM_CLOCK_DIR)/build.log 2>&1 || \
	  (tail -20 $(SRAM_CLOCK_DIR)/build.log; false)

.PHONY: sram-clock sram-clock-4state sram-clock-fault

# Runs every test with the command in $(1) and logs to $(2)/TEST.log. A run passes when its
# last line of its own is BENCH PASS and nothing reports a failure.
define sram_clock_runs
	@mkdir -p $(2); failed=0; \
	for test in $(SRAM_CLOCK_TESTS); do \
	  log=$(2)/$$test.log; start=$$(date +%s.%N); \
	  $(1) +test=$$test +period_ns=$(SIM_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -E '^- |^FIGURE |^\s*$$' $$log | tail -n 1); \
	  figures=$$(grep '^FIGURE ' $$log | sed 's/^FIGURE //' | tr '\n' ' '); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|^ERROR' $$log; then \
	    printf '%-6s pass %6.2f s  %s\n' $$test $$seconds "$$figures"; \
	  else \
	    failed=$$((failed + 1)); \
	    printf '%-6s FAIL %6.2f s  %s\n' $$test $$seconds "$$(grep -m 1 'CHECK FAIL\|%Error\|^ERROR' $$log)"; \
	  fi; \
	done; \
	test $$failed -eq 0
endef

sram-clock: SHELL := /bin/bash
sram-clock: $(SRAM_CLOCK_DIR)/obj/$(SRAM_CLOCK_TOP)
	$(call sram_clock_runs,$(SRAM_CLOCK_PIN) $< $(SRAM_CLOCK_ERROR_LIMIT),$(SRAM_CLOCK_DIR))

# the same runs in four states; Poppy's cache keeps the compiled design between runs
sram-clock-4state: SHELL := /bin/bash
sram-clock-4state: $(SIM_RTL) $(SRAM_CLOCK_MODELS) $(SRAM_CLOCK_BENCH)
	$(call sram_clock_runs,$(SRAM_CLOCK_PIN) poppy sim --top $(SRAM_CLOCK_TOP) --timescale 1ns/1ps --threads 1 \
	  --build-threads $(SRAM_CLOCK_THREADS) --cache $(SRAM_CLOCK_DIR)/poppy/cache --seed 1 $(SIM_RTL) $(SRAM_CLOCK_MODELS) \
	  $(SRAM_CLOCK_BENCH),$(SRAM_CLOCK_DIR)/poppy)

# Each fault must change its copy of the RTL, build, and make its own test report BENCH FAIL.
sram-clock-fault: SHELL := /bin/bash
sram-clock-fault: $(SIM_RTL) $(SRAM_CLOCK_MODELS) $(SRAM_CLOCK_BENCH)
	@failed=0; \
	for test in $(SRAM_CLOCK_TESTS); do \
	  dir=$(SRAM_CLOCK_DIR)/fault_$$test; script=tests/cases/sram_clock_fault_$$test.sed; \
	  rm -rf $$dir; mkdir -p $$dir/rtl $$dir/obj; cp $(SIM_RTL) $$dir/rtl/; \
	  sed -f $$script $(SRAM_CLOCK_FAULT_RTL) > $$dir/$(SRAM_CLOCK_FAULT_RTL); \
	  if cmp -s $(SRAM_CLOCK_FAULT_RTL) $$dir/$(SRAM_CLOCK_FAULT_RTL); then \
	    printf '%-6s FAIL  %s changes nothing\n' $$test $$script; failed=$$((failed + 1)); continue; \
	  fi; \
	  if ! $(SRAM_CLOCK_VERILATOR) -Mdir $$dir/obj $(patsubst rtl/%,$$dir/rtl/%,$(SIM_RTL)) > $$dir/build.log 2>&1; then \
	    printf '%-6s FAIL  the faulty copy does not build\n' $$test; tail -20 $$dir/build.log; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  log=$$dir/$$test.log; \
	  $(SRAM_CLOCK_PIN) $$dir/obj/$(SRAM_CLOCK_TOP) +test=$$test +period_ns=$(SIM_PERIOD) $(SRAM_CLOCK_ERROR_LIMIT) > $$log 2>&1; \
	  if grep -q '^BENCH FAIL' $$log; then \
	    printf '%-6s caught  %s\n' $$test "$$(grep -m 1 'CHECK FAIL' $$log)"; \
	  else \
	    printf '%-6s FAIL  fault not caught: %s\n' $$test "$$(tail -n 1 $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
