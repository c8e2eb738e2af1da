# Lint, synthesis, packing, place and route of the whole design, run records and the flow settings check

FLOW_BUILD := build/flow
FLOW_STAGE := python3 scripts/staged.py

# SOURCES
# FLOW_TOP=io_ring_top runs the flow on the I/O ring stand-in instead of the adapter.
FLOW_TOP ?= adapter_top
FLOW_RTL := $(sort $(shell find rtl -name '*.sv' 2>/dev/null))
FLOW_SOURCES := $(filter rtl/pkg/%_pkg.sv,$(FLOW_RTL)) \
                $(filter-out rtl/pkg/%_pkg.sv,$(filter %_pkg.sv,$(FLOW_RTL))) \
                $(filter-out %_pkg.sv,$(FLOW_RTL))
FLOW_WAIVERS := flow/lint.vlt $(sort $(shell find rtl -name '*.vlt' 2>/dev/null))
ifeq ($(FLOW_TOP),io_ring_top)
FLOW_SOURCES += tests/io/io_ring_top.sv
endif

# DEVICE
FLOW_DEVICE := --85k --package CABGA756 --speed 8
FLOW_LPF := constraints/adapter.lpf

# PLACE AND ROUTE
# EXPLORE=1 lets a first run finish with failing timing. Its results go to their own folders.
FLOW_PLACER := --placer static
# Region constraints, applied before placement when set (see doc/flow.rst, floorplan).
FLOW_FLOORPLAN ?= flow/floorplan.py
FLOW_PREPLACE := $(if $(FLOW_FLOORPLAN),--pre-place $(FLOW_FLOORPLAN))
SEED ?= 1
SEEDS ?= 1 2 3 4
FLOW_JOBS ?= $(words $(SEEDS))
EXPLORE ?= 0
FLOW_EXPLORE := $(if $(filter 1,$(EXPLORE)),--timing-allow-fail)
flow_run = $(FLOW_BUILD)/seed$(1)$(if $(filter 1,$(EXPLORE)),-explore)

.PHONY: lint lint-plant synth synth-pack area pnr pnr-seeds record flow-full check-flow check-flow-plant clean-flow

# LINT
# Lint takes the vendor cells as the synthesis tool declares them. Only the I/O buffers, which it
# declares as mapping rules, come from the simulation models.
FLOW_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
lint: lint-plant
	python3 scripts/flow_lint.py --units doc/microarchitecture.rst --full-top rtl/top/adapter_top.sv \
	    --cells $(FLOW_CELLS) --models sim/primitives $(addprefix --waiver ,$(FLOW_WAIVERS)) $(addprefix --source ,$(FLOW_SOURCES))

# A width mismatch in a scratch unit must be reported.
lint-plant:
	@mkdir -p $(FLOW_BUILD)/lint
	@if python3 scripts/flow_lint.py --top lint_width --source tests/cases/flow/lint_width.sv > $(FLOW_BUILD)/lint/plant.log 2>&1; then \
	    cat $(FLOW_BUILD)/lint/plant.log; echo "lint-plant: FAIL: the planted width mismatch passed lint"; exit 1; \
	fi
	@grep -q 'Warning-WIDTH' $(FLOW_BUILD)/lint/plant.log || { cat $(FLOW_BUILD)/lint/plant.log; \
	    echo "lint-plant: FAIL: lint failed without a WIDTH warning"; exit 1; }
	@echo "lint-plant: planted width mismatch rejected"

# SYNTHESIS
synth:
	@test "$(FLOW_TOP)" != adapter_top -o -f rtl/top/adapter_top.sv || \
	    { echo "FAIL: rtl/top/adapter_top.sv does not exist"; exit 1; }
	@mkdir -p $(FLOW_BUILD)
	@printf '%s\n' $(FLOW_SOURCES) > $(FLOW_BUILD)/sources.f
	@yosys -V > $(FLOW_BUILD)/yosys.version
	$(FLOW_STAGE) --stamp $(FLOW_BUILD)/synth.stamp \
	    --inputs $(FLOW_SOURCES) flow/synth.tcl $(FLOW_BUILD)/yosys.version \
	    --outputs $(FLOW_BUILD)/adapter.json $(FLOW_BUILD)/synth_stat.json -- \
	    "FLOW_BUILD=$(FLOW_BUILD) FLOW_TOP=$(FLOW_TOP) yosys -q -l $(FLOW_BUILD)/synth.log -c flow/synth.tcl"
	python3 scripts/flow_summary.py synth --stat $(FLOW_BUILD)/synth_stat.json --log $(FLOW_BUILD)/synth.log \
	    --out $(FLOW_BUILD)/synth_summary.json

# PACKING
synth-pack: synth
	@nextpnr-ecp5 --version > $(FLOW_BUILD)/nextpnr.version 2>&1
	$(FLOW_STAGE) --stamp $(FLOW_BUILD)/pack.stamp \
	    --inputs $(FLOW_BUILD)/adapter.json $(FLOW_LPF) $(FLOW_BUILD)/nextpnr.version \
	    --outputs $(FLOW_BUILD)/pack_report.json $(FLOW_BUILD)/pack.log -- \
	    "nextpnr-ecp5 $(FLOW_DEVICE) --lpf $(FLOW_LPF) --json $(FLOW_BUILD)/adapter.json --pack-only \
	    --report $(FLOW_BUILD)/pack_report.json -q -l $(FLOW_BUILD)/pack.log"
	python3 scripts/flow_summary.py pack --report $(FLOW_BUILD)/pack_report.json --log $(FLOW_BUILD)/pack.log \
	    --out $(FLOW_BUILD)/pack_summary.json

# AREA BY UNIT
# The packed netlist is written only here, because it is large. The table goes into doc/microarchitecture.rst by hand.
area: synth
	@nextpnr-ecp5 --version > $(FLOW_BUILD)/nextpnr.version 2>&1
	$(FLOW_STAGE) --stamp $(FLOW_BUILD)/area.stamp \
	    --inputs $(FLOW_BUILD)/adapter.json $(FLOW_LPF) $(FLOW_BUILD)/nextpnr.version \
	    --outputs $(FLOW_BUILD)/packed.json -- \
	    "nextpnr-ecp5 $(FLOW_DEVICE) --lpf $(FLOW_LPF) --json $(FLOW_BUILD)/adapter.json --pack-only \
	    --write $(FLOW_BUILD)/packed.json -q -l $(FLOW_BUILD)/area_pack.log"
	python3 scripts/area_table.py --packed $(FLOW_BUILD)/packed.json --out $(FLOW_BUILD)/area.rst \
	    --label "commit $$(git rev-parse --short=7 HEAD)$$(git diff --quiet HEAD -- rtl || echo ' with local changes')"

# PLACE AND ROUTE
pnr: pnr-seed-$(SEED)

pnr-seeds: synth
	$(MAKE) --no-print-directory -k -j$(FLOW_JOBS) $(addprefix pnr-seed-,$(SEEDS))

# nextpnr stops with an error when a clock misses its target, unless EXPLORE=1.
pnr-seed-%: synth
	@mkdir -p $(call flow_run,$*)
	@nextpnr-ecp5 --version > $(call flow_run,$*)/nextpnr.version 2>&1
	@cp $(FLOW_BUILD)/synth.stamp $(FLOW_BUILD)/synth_summary.json $(call flow_run,$*)/
	@echo $(FLOW_TOP) > $(call flow_run,$*)/top.txt
	$(FLOW_STAGE) --stamp $(call flow_run,$*)/pnr.stamp \
	    --inputs $(FLOW_BUILD)/adapter.json $(FLOW_LPF) $(FLOW_FLOORPLAN) $(call flow_run,$*)/nextpnr.version \
	    --outputs $(call flow_run,$*)/report.json $(call flow_run,$*)/adapter.config $(call flow_run,$*)/routed.json \
	    $(call flow_run,$*)/routed.sdf -- \
	    "rm -f $(call flow_run,$*)/report.json $(call flow_run,$*)/adapter.config $(call flow_run,$*)/routed.json \
	    $(call flow_run,$*)/routed.sdf && \
	    nextpnr-ecp5 $(FLOW_DEVICE) --lpf $(FLOW_LPF) --json $(FLOW_BUILD)/adapter.json \
	    $(FLOW_PLACER) $(FLOW_PREPLACE) --seed $* $(FLOW_EXPLORE) --report $(call flow_run,$*)/report.json \
	    --textcfg $(call flow_run,$*)/adapter.config --write $(call flow_run,$*)/routed.json \
	    --sdf $(call flow_run,$*)/routed.sdf -q -l $(call flow_run,$*)/nextpnr.log"
	$(FLOW_STAGE) --stamp $(call flow_run,$*)/pack.stamp \
	    --inputs $(call flow_run,$*)/adapter.config --outputs $(call flow_run,$*)/adapter.bit -- \
	    "ecppack $(call flow_run,$*)/adapter.config $(call flow_run,$*)/adapter.bit"
	python3 scripts/flow_summary.py pnr --report $(call flow_run,$*)/report.json --log $(call flow_run,$*)/nextpnr.log \
	    --clocks flow/clocks.tsv --out $(call flow_run,$*)/summary.json $(if $(filter 1,$(EXPLORE)),--explore)

# RUN RECORD
# The record goes to runs/<date>-$(RUN_NAME) and takes the seeds in SEEDS, the first of which is drawn.
# Each seed folder keeps the top and the synthesis figures of the netlist it was routed from.
record:
	@test -n "$(RUN_NAME)" || { echo "FAIL: RUN_NAME is not set"; exit 1; }
	python3 scripts/flow_record.py --name $(RUN_NAME) --runs runs \
	    --settings "$(FLOW_DEVICE) --lpf $(FLOW_LPF) $(FLOW_PLACER) $(FLOW_PREPLACE) $(FLOW_EXPLORE)" --clocks flow/clocks.tsv \
	    --committed $(SEED) $(if $(RUN_NOTE),--note $(RUN_NOTE)) $(if $(filter 1,$(EXPLORE)),--explore) \
	    --crossings-netlist $(CROSS_BUILD)/check.log=$(FLOW_BUILD)/adapter.json \
	    $(foreach seed,$(SEEDS),--seed $(seed)=$(call flow_run,$(seed)) --crossings $(seed)=$(CROSS_BUILD)/seed$(seed)/check.log)

# FULL-SIZE RUN
# Every seed is routed, signed off and its crossings bounded even when a check fails, and the record is
# written from whatever they left.
flow-full:
	$(MAKE) --no-print-directory check-flow synth-pack
	status=0; $(MAKE) --no-print-directory check-crossings || status=1; \
	$(MAKE) --no-print-directory -k pnr-seeds || status=1; \
	$(MAKE) --no-print-directory -k signoff || status=1; \
	$(MAKE) --no-print-directory -k check-crossings-seeds || status=1; \
	if [ -n "$(RUN_NAME)" ]; then $(MAKE) --no-print-directory record || status=1; fi; exit $$status

# FLOW SETTINGS
check-flow:
	python3 scripts/flow_check.py
	@$(MAKE) --no-print-directory check-flow-plant

# A copy of the flow with speed grade 6 must be rejected.
check-flow-plant:
	@rm -rf $(FLOW_BUILD)/plant && mkdir -p $(FLOW_BUILD)/plant/mk
	@cp -r Makefile flow scripts constraints $(FLOW_BUILD)/plant/
	@sed 's/\(--speed\) 8/\1 6/' mk/flow.mk > $(FLOW_BUILD)/plant/mk/flow.mk
	@! cmp -s mk/flow.mk $(FLOW_BUILD)/plant/mk/flow.mk || { echo "check-flow-plant: FAIL: plant did not apply"; exit 1; }
	@if (cd $(FLOW_BUILD)/plant && python3 scripts/flow_check.py) > $(FLOW_BUILD)/plant.log 2>&1; then \
	    cat $(FLOW_BUILD)/plant.log; echo "check-flow-plant: FAIL: speed grade 6 passed the check"; exit 1; \
	fi
	@grep -F 'speed' $(FLOW_BUILD)/plant.log | head -3 | sed 's/^/check-flow-plant: as expected: /'
	@echo "check-flow-plant: planted speed grade rejected"

clean-flow:
	rm -rf $(FLOW_BUILD)
