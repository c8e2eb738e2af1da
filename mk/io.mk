# I/O ring: pin checks, testbenches and a place-and-route run of the ring alone

IO_BUILD := build/io
IO_LPF := constraints/adapter.lpf
IO_TOPS := tests/io/io_ring_top.sv $(wildcard rtl/top/adapter_top.sv)
IO_RTL := rtl/pkg/zhpf_pkg.sv $(sort $(wildcard rtl/io/*.sv))
IO_MODELS := $(sort $(wildcard sim/primitives/*.sv))
IO_IODB := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
IO_BAD_PINS := lvds_output_on_cd_pair bank_vccio_conflict complement_in_use rx_clock_off_pclk

.PHONY: check-pins test-pins-bad test-io pnr-io time-io-rx

check-pins:
	python3 scripts/check_pins.py --iodb $(IO_IODB) --lpf $(IO_LPF) $(addprefix --top ,$(IO_TOPS))

# Each overlay must fail, and with its own message.
test-pins-bad:
	@mkdir -p $(IO_BUILD)/pins
	@failed=0; for case in $(IO_BAD_PINS); do \
	    expected=$$(awk -F'\t' -v name=$$case '$$1 == name {print $$2}' tests/cases/pins/expected.tsv); \
	    if [ -z "$$expected" ]; then echo "test-pins-bad: FAIL: $$case has no expected message"; failed=1; continue; fi; \
	    if python3 scripts/check_pins.py --iodb $(IO_IODB) --lpf $(IO_LPF) --lpf tests/cases/pins/$$case.lpf \
	            --top tests/io/io_ring_top.sv > $(IO_BUILD)/pins/$$case.log 2>&1; then \
	        echo "test-pins-bad: FAIL: $$case passed the check"; failed=1; \
	    elif grep -qF "$$expected" $(IO_BUILD)/pins/$$case.log; then \
	        echo "test-pins-bad: $$case rejected: $$expected"; \
	    else \
	        echo "test-pins-bad: FAIL: $$case rejected without '$$expected'"; cat $(IO_BUILD)/pins/$$case.log; failed=1; \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "$(words $(IO_BAD_PINS)) passed, 0 failed"

$(IO_BUILD)/sim/rx.vvp: tests/io/tb_port_rx_phy.sv $(IO_RTL) $(IO_MODELS)
	@mkdir -p $(dir $@)
	iverilog -g2012 -s tb_port_rx_phy -o $@ $^

$(IO_BUILD)/sim/tx.vvp: tests/io/tb_port_tx_phy.sv $(IO_RTL) $(IO_MODELS)
	@mkdir -p $(dir $@)
	iverilog -g2012 -s tb_port_tx_phy -o $@ $^

$(IO_BUILD)/sim/clock_reset.vvp: tests/io/tb_clock_reset.sv $(IO_RTL) $(IO_MODELS)
	@mkdir -p $(dir $@)
	iverilog -g2012 -s tb_clock_reset -o $@ $^

# vvp exits non-zero on $fatal; the PASS line is required as well.
test-io: $(IO_BUILD)/sim/rx.vvp $(IO_BUILD)/sim/tx.vvp $(IO_BUILD)/sim/clock_reset.vvp
	vvp -n $(IO_BUILD)/sim/rx.vvp > $(IO_BUILD)/sim/rx.log && grep PASS $(IO_BUILD)/sim/rx.log
	vvp -n $(IO_BUILD)/sim/rx.vvp +skew_set=1 > $(IO_BUILD)/sim/rx_wrap.log && grep PASS $(IO_BUILD)/sim/rx_wrap.log
	vvp -n $(IO_BUILD)/sim/tx.vvp > $(IO_BUILD)/sim/tx.log && grep PASS $(IO_BUILD)/sim/tx.log
	vvp -n $(IO_BUILD)/sim/clock_reset.vvp > $(IO_BUILD)/sim/clock_reset.log && grep PASS $(IO_BUILD)/sim/clock_reset.log
	@echo "4 passed, 0 failed"

# The cells_io and cells_bb libraries give slang the vendor primitives as black boxes.
pnr-io:
	@mkdir -p $(IO_BUILD)/pnr
	TMPDIR=/tmp yosys -q -l $(IO_BUILD)/pnr/synth.log -p "read_verilog -lib +/ecp5/cells_io.vh; \
	    read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v tests/io/io_ring_top.sv $(IO_RTL) --top io_ring_top; \
	    synth_ecp5 -top io_ring_top -json $(IO_BUILD)/pnr/ring.json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(IO_BUILD)/pnr/ring.json --lpf $(IO_LPF) \
	    --textcfg $(IO_BUILD)/pnr/ring.config --report $(IO_BUILD)/pnr/report.json -l $(IO_BUILD)/pnr/nextpnr.log
	ecppack $(IO_BUILD)/pnr/ring.config $(IO_BUILD)/pnr/ring.bit

# RECEIVE ALIGNMENT ALONE
# The fabric logic behind the gearboxes, out of context at the link target of 167 MHz.
# The transmit side has only its word register in the fabric, so it gets no run of its own.
SEED ?= 1

$(IO_BUILD)/timing/port_rx_align.json: rtl/io/port_rx_align.sv
	mkdir -p $(IO_BUILD)/timing
	TMPDIR=/tmp yosys -q -l $(IO_BUILD)/timing/port_rx_align_synth.log \
	  -p "read_slang $< --top port_rx_align; synth_ecp5 -nowidelut -top port_rx_align -json $@; tee -o $(IO_BUILD)/timing/port_rx_align_stat.txt stat"

time-io-rx: $(IO_BUILD)/timing/port_rx_align.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $< \
	  --freq 167 --placer static --seed $(SEED) --report $(IO_BUILD)/timing/port_rx_align_report_$(SEED).json \
	  --log $(IO_BUILD)/timing/port_rx_align_pnr_$(SEED).log
	python3 tests/ctx/timing_check.py $(IO_BUILD)/timing/port_rx_align_report_$(SEED).json \
	  $(IO_BUILD)/timing/port_rx_align_stat.txt 167
