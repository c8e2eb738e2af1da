SIGNOFF_BUILD := build/signoff
SIGNOFF_CASE := tests/cases/signoff
SIGNOFF_PLANTS := $(shell awk -F'\t' 'NR > 1 && $$2 != "source" && $$2 != "controller" {print $$1}' $(SIGNOFF_CASE)/plants.tsv 2>/dev/null)
SIGNOFF_DESIGN_PLANTS := $(shell awk -F'\t' 'NR > 1 && $$2 == "source" {print $$1}' $(SIGNOFF_CASE)/plants.tsv 2>/dev/null)
SIGNOFF_CONTROLLER_PLANTS := $(shell awk -F'\t' 'NR > 1 && $$2 == "controller" {print $$1}' $(SIGNOFF_CASE)/plants.tsv 2>/dev/null)
SIGNOFF_CONTROLLER := rtl/ctx/sram_controller.sv
SIGNOFF_TOOL := sta -no_init -no_splash -exit scripts/signoff/signoff.tcl

# SIGNOFF_OUT puts the results of seed n in $(SIGNOFF_OUT)/seed<n> instead of the seed's own folder,
# for a run folder that must not be written.
signoff_out = $(if $(SIGNOFF_OUT),$(SIGNOFF_OUT)/seed$(1),$(call flow_run,$(1))/signoff)

# One routed design: $(1) routed folder, $(2) SDF, $(3) LPF, $(4) clock table, $(5) results, $(6) label
signoff_check = rm -rf $(5) && mkdir -p $(5) && \
    python3 scripts/signoff/prepare.py --routed $(1)/routed.json --sdf $(2) --lpf $(3) --clocks $(4) --out $(5) && \
    { SIGNOFF_DIR=$(5) $(SIGNOFF_TOOL) > $(5)/sta.log 2>&1; \
      python3 scripts/signoff/report.py --folder $(5) --clocks $(4) --label "$(6)" \
        $(if $(wildcard $(1)/report.json),--report $(1)/report.json); }

.PHONY: signoff test-signoff io-timing-doc

# ROUTED SEEDS
signoff-seed-%:
	@test -f $(call flow_run,$*)/routed.json -a -f $(call flow_run,$*)/routed.sdf || \
	    { echo "signoff: FAIL: $(call flow_run,$*) has no routed.json and routed.sdf"; exit 1; }
	status=0; \
	( $(call signoff_check,$(call flow_run,$*),$(call flow_run,$*)/routed.sdf,$(FLOW_LPF),flow/clocks.tsv,$(call signoff_out,$*),seed $*) ) \
	    || status=1; \
	python3 scripts/signoff/io_timing.py --folder $(call signoff_out,$*) --label "seed $*" \
	    --controller $(SIGNOFF_CONTROLLER) || status=1; \
	exit $$status

signoff:
	$(MAKE) --no-print-directory -k $(addprefix signoff-seed-,$(SEEDS))

# The I/O timing note takes its routed figures from one checked seed, by default the committed one.
io-timing-doc:
	python3 scripts/signoff/io_timing.py --folder $(call signoff_out,$(SEED)) \
	    --label "seed $(SEED) at commit $$(git rev-parse --short=7 HEAD)" \
	    --controller $(SIGNOFF_CONTROLLER) --document doc/io_timing.rst

# SELF-TEST
# A small design with every clock source and I/O register kind is placed and routed, must pass, and
# must then fail on each planted fault of plants.tsv with its own message. Its edge-clock stop and
# divider reset must be timed against the edge clock. A plant in the design's
# source is placed and routed again, must pass the timing checks and must fail its I/O budget.
# $(1) source, $(2) LPF, $(3) folder
signoff_case_build = mkdir -p $(3) && \
    TMPDIR=/tmp yosys -q -l $(3)/synth.log -p "read_verilog -lib +/ecp5/cells_io.vh; \
        read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(1) --top signoff_case; \
        synth_ecp5 -nowidelut -top signoff_case -json $(3)/case.json" && \
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(3)/case.json --lpf $(2) --seed 1 \
        --report $(3)/report.json --write $(3)/routed.json --sdf $(3)/routed.sdf -q -l $(3)/nextpnr.log

$(SIGNOFF_BUILD)/case/routed.sdf: $(SIGNOFF_CASE)/signoff_case.sv $(SIGNOFF_CASE)/signoff_case.lpf
	$(call signoff_case_build,$<,$(SIGNOFF_CASE)/signoff_case.lpf,$(SIGNOFF_BUILD)/case)

test-signoff: $(SIGNOFF_BUILD)/case/routed.sdf
	$(call signoff_check,$(SIGNOFF_BUILD)/case,$<,$(SIGNOFF_CASE)/signoff_case.lpf,$(SIGNOFF_CASE)/clocks.tsv,$(SIGNOFF_BUILD)/case/signoff,small design)
	python3 scripts/signoff/io_timing.py --folder $(SIGNOFF_BUILD)/case/signoff --label "small design" \
	    --controller $(SIGNOFF_CONTROLLER)
	@for end in rx_eclk_sync rx_divider; do \
	    awk -F'\t' -v end=$$end '$$1 == "sram" && $$2 == "port_b_rx_clk" && $$4 == end' \
	        $(SIGNOFF_BUILD)/case/signoff/crossings.tsv | grep -q . || \
	        { echo "test-signoff: FAIL: no timed path from sram into $$end"; exit 1; }; \
	done; echo "test-signoff: the edge-clock stop and the divider reset are timed against the edge clock"
	@failed=0; for plant in $(SIGNOFF_PLANTS); do \
	    folder=$(SIGNOFF_BUILD)/plant/$$plant; rm -rf $$folder; \
	    expect=$$(python3 scripts/signoff/plant.py --plants $(SIGNOFF_CASE)/plants.tsv --name $$plant \
	        --routed $(SIGNOFF_BUILD)/case --lpf $(SIGNOFF_CASE)/signoff_case.lpf --clocks $(SIGNOFF_CASE)/clocks.tsv \
	        --out $$folder/inputs) || { echo "test-signoff: FAIL: $$plant could not be planted"; failed=1; continue; }; \
	    if ( $(call signoff_check,$$folder/inputs,$$folder/inputs/routed.sdf,$$folder/inputs/case.lpf,$$folder/inputs/clocks.tsv,$$folder/check,$$plant) ) \
	            > $$folder/check.log 2>&1; then \
	        echo "test-signoff: FAIL: $$plant passed the check"; failed=1; \
	    elif grep -qF "$$expect" $$folder/check.log; then \
	        echo "test-signoff: $$plant rejected: $$(grep -F -m1 "$$expect" $$folder/check.log)"; \
	    else \
	        echo "test-signoff: FAIL: $$plant rejected without '$$expect'"; tail -5 $$folder/check.log; failed=1; \
	    fi; \
	done; \
	for plant in $(SIGNOFF_DESIGN_PLANTS); do \
	    folder=$(SIGNOFF_BUILD)/plant/$$plant; rm -rf $$folder; \
	    expect=$$(python3 scripts/signoff/plant.py --plants $(SIGNOFF_CASE)/plants.tsv --name $$plant \
	        --routed $(SIGNOFF_BUILD)/case --lpf $(SIGNOFF_CASE)/signoff_case.lpf --clocks $(SIGNOFF_CASE)/clocks.tsv \
	        --source $(SIGNOFF_CASE)/signoff_case.sv --out $$folder/inputs) \
	        || { echo "test-signoff: FAIL: $$plant could not be planted"; failed=1; continue; }; \
	    if ! ( $(call signoff_case_build,$$folder/inputs/case.sv,$$folder/inputs/case.lpf,$$folder/inputs) && \
	           $(call signoff_check,$$folder/inputs,$$folder/inputs/routed.sdf,$$folder/inputs/case.lpf,$$folder/inputs/clocks.tsv,$$folder/check,$$plant) ) \
	            > $$folder/check.log 2>&1; then \
	        echo "test-signoff: FAIL: $$plant did not build or failed the timing checks"; tail -5 $$folder/check.log; failed=1; \
	    elif python3 scripts/signoff/io_timing.py --folder $$folder/check --label $$plant \
	            --controller $(SIGNOFF_CONTROLLER) > $$folder/io.log 2>&1; then \
	        echo "test-signoff: FAIL: $$plant passed the I/O budgets"; failed=1; \
	    elif grep -qF "$$expect" $$folder/io.log; then \
	        echo "test-signoff: $$plant rejected: $$(grep -F -m1 "$$expect" $$folder/io.log)"; \
	    else \
	        echo "test-signoff: FAIL: $$plant rejected without '$$expect'"; cat $$folder/io.log; failed=1; \
	    fi; \
	done; \
	for plant in $(SIGNOFF_CONTROLLER_PLANTS); do \
	    folder=$(SIGNOFF_BUILD)/plant/$$plant; rm -rf $$folder; \
	    expect=$$(python3 scripts/signoff/plant.py --plants $(SIGNOFF_CASE)/plants.tsv --name $$plant \
	        --routed $(SIGNOFF_BUILD)/case --lpf $(SIGNOFF_CASE)/signoff_case.lpf --clocks $(SIGNOFF_CASE)/clocks.tsv \
	        --controller $(SIGNOFF_CONTROLLER) --out $$folder/inputs) \
	        || { echo "test-signoff: FAIL: $$plant could not be planted"; failed=1; continue; }; \
	    mkdir -p $$folder/check && cp $(SIGNOFF_BUILD)/case/signoff/design.json $$folder/check/; \
	    if python3 scripts/signoff/io_timing.py --folder $$folder/check --label $$plant \
	            --controller $$folder/inputs/sram_controller.sv > $$folder/io.log 2>&1; then \
	        echo "test-signoff: FAIL: $$plant passed the I/O budgets"; failed=1; \
	    elif grep -qF "$$expect" $$folder/io.log; then \
	        echo "test-signoff: $$plant rejected: $$(grep -F -m1 "$$expect" $$folder/io.log)"; \
	    else \
	        echo "test-signoff: FAIL: $$plant rejected without '$$expect'"; cat $$folder/io.log; failed=1; \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "test-signoff: the small design passes, and $(words $(SIGNOFF_PLANTS) $(SIGNOFF_DESIGN_PLANTS) $(SIGNOFF_CONTROLLER_PLANTS)) planted faults are rejected"
