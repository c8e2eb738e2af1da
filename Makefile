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
