SIM_DIR ?= build/bench
SIM_THREADS ?= 4

design_json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')

SIM_RTL := $(call design_json,*d["files"])
SIM_BENCH := $(call design_json,*d["bench"]["files"])
SIM_TOP := $(call design_json,d["bench"]["top"])
SIM_INC := $(addprefix -I,$(call design_json,*d["bench"]["inc"]))
SIM_PERIOD := $(call design_json,d["clocks"][0]["period_ns"])
SIM_MODELS := $(wildcard rtl/models/*.v) $(wildcard tb/models/*.v) $(SIM_DIR)/sram_clock_gate.v
SIM_SOURCES := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
SIM_DEPENDS := $(SIM_SOURCES) $(wildcard tb/*.svh) design.json

# one plusargs entry a line
SIM_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# Runs every entry with the command in $(1), logs to $(2)/NAME.log and prints one line a run.
# A run passes when its last line of its own is BENCH PASS and nothing reports a failure.
define sim_each_run
	@mkdir -p $(2); failed=0; total_start=$$(date +%s.%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); log=$(2)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -E '^- |^FIGURE |^\s*$$' $$log | tail -n 1); \
	  figures=$$(grep '^FIGURE ' $$log | sed 's/^FIGURE //' | tr '\n' ' '); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
	    printf '%-28s pass %6.2f s  %s\n' "$$name" $$seconds "$$figures"; \
	  else \
	    failed=$$((failed + 1)); \
	    printf '%-28s FAIL %6.2f s  %s\n' "$$name" $$seconds "$$(grep -m 1 'CHECK FAIL\|%Error' $$log)"; \
	  fi; \
	done < <($(SIM_RUNS)); \
	printf 'all runs %.2f s, %d failed\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$failed; \
	test $$failed -eq 0
endef

# The SRAM clock gate is a larger cell of the same function as the model in tb/models.
SRAM_GATE_CELL := $(shell sed -n 's/^ *\(ICG[A-Za-z0-9_]*\) u_icg.*/\1/p' rtl/vrp_sram_clock_gate.v)

$(SIM_DIR)/sram_clock_gate.v: tb/models/ICGx1_ASAP7_75t_R.v rtl/vrp_sram_clock_gate.v
	mkdir -p $(SIM_DIR)
	sed "s/ICGx1_ASAP7_75t_R/$(SRAM_GATE_CELL)/" $< > $@

$(SIM_DIR)/verilator/obj/$(SIM_TOP): $(SIM_DEPENDS)
	mkdir -p $(SIM_DIR)/verilator/obj
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	  --x-initial unique --x-assign unique -j $(SIM_THREADS) $(SIM_INC) --top-module $(SIM_TOP) \
	  -Mdir $(SIM_DIR)/verilator/obj -o $(SIM_TOP) $(SIM_SOURCES)

.PHONY: bench bench-4state

bench: SHELL := /bin/bash
bench: $(SIM_DIR)/verilator/obj/$(SIM_TOP)
	$(call sim_each_run,$(SIM_DIR)/verilator/obj/$(SIM_TOP),$(SIM_DIR)/verilator)

# Poppy compiles and runs in one call; its cache keeps the compiled design between runs.
bench-4state: SHELL := /bin/bash
bench-4state: $(SIM_DEPENDS)
	$(call sim_each_run,poppy sim --top $(SIM_TOP) --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS) \
	  --cache $(SIM_DIR)/poppy/cache --seed 1 $(SIM_INC) $(SIM_SOURCES),$(SIM_DIR)/poppy)
