# Top-level make: lint, tests, models, synthesis and the full-size run.
SHELL := /bin/bash
export TMPDIR := /tmp
BUILD := build

-include $(sort $(wildcard mk/*.mk))

.PHONY: test lint model synth pnr full clean-build

test:
	bash scripts/run_tests.sh

clean-build:
	rm -rf $(BUILD)/*

# TOOLS
.PHONY: check-tools
check-tools:
	@for tool in python3 verilator iverilog yosys nextpnr-ecp5 ecppack sta; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@yosys -p 'help read_slang' >/dev/null 2>&1 || { echo "yosys has no read_slang"; exit 1; }
	@test -f /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json || test -f /usr/share/trellis/database/ECP5/LFE5U-85F/iodb.json || { echo "missing Trellis database"; exit 1; }
	@echo "tools present"

# PLANTED FAULTS
# Each row of tests/mutations.tsv plants one fault in a copy of the tree; its check must fail.
.PHONY: test-mutations
test-mutations:
	python3 scripts/mutate.py run
