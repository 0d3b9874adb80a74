SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/sim.mk
include tools/equiv.mk
include tools/dft.mk
include model/model.mk

SIGNOFF_OUT = build/signoff

.PHONY: all ci function flow-checks signoff doc-picture clean

all: place check-floorplan picture

# lock, design, testbench and mutants, as CI runs them
function:
	signoff run signoff/vrp.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function -j $(FLOW_THREADS)

# the flow checks run beside the function checks (make -j2 ci)
ci: function flow-checks

flow-checks: early check-floorplan check-floorplan-fault equivalence equivalence-fault \
             scan-flush scan-flush-fault xcheck xcheck-fault

signoff:
	signoff run signoff/vrp.toml -j $(FLOW_THREADS)

# the small picture in the README, from the final layout
doc-picture: final
	magick $(REPORT_DIR)/6_final.png -resize 800x -colors 64 doc/layout_final.png

clean:
	rm -rf build/vrp build/signoff build/bench
