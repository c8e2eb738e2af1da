BUILD ?= build
STREAM_BUILD := $(BUILD)/stream
STREAM_RTL := rtl/pkg/zhpf_pkg.sv \
  rtl/stream/stream_fifo.sv rtl/stream/stream_skid.sv rtl/stream/word_buffer.sv rtl/stream/frame_packer.sv \
  rtl/stream/stream_dispatch.sv rtl/stream/write_stream.sv rtl/stream/read_stream.sv \
  rtl/stream/port_streams.sv
STREAM_SEEDS ?= 1 2 3 4 5 6 7 8
STREAM_FREQ ?= 120

.PHONY: lint-stream test-stream time-stream

lint-stream:
	verilator --lint-only -Wall rtl/stream/stream.vlt $(STREAM_RTL) --top-module port_streams
	TMPDIR=/tmp yosys -q -p "read_slang $(STREAM_RTL) --top port_streams"

$(STREAM_BUILD)/obj/tb: $(STREAM_RTL) rtl/stream/stream.vlt tests/stream/tb_port_streams.sv
	mkdir -p $(STREAM_BUILD)
	verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port_streams \
	  -Mdir $(STREAM_BUILD)/obj rtl/stream/stream.vlt $(STREAM_RTL) tests/stream/tb_port_streams.sv -o tb

test-stream: lint-stream $(STREAM_BUILD)/obj/tb
	for seed in $(STREAM_SEEDS); do $(STREAM_BUILD)/obj/tb +seed=$$seed || exit 1; done
	$(STREAM_BUILD)/obj/tb +seed=101 +reset_test=1
	for rate in 1 2 3; do $(STREAM_BUILD)/obj/tb +seed=1 +rate=$$rate || exit 1; done
	! $(STREAM_BUILD)/obj/tb +seed=1 +plant=1 > $(STREAM_BUILD)/plant.log 2>&1
	grep -q "ERROR .*word .* is .*, expected" $(STREAM_BUILD)/plant.log
	@echo "test-stream: all seeds passed, planted trailer error caught"

SEED ?= 1
TIME_BUILD = $(STREAM_BUILD)/seed$(SEED)

time-stream:
	mkdir -p $(TIME_BUILD)
	TMPDIR=/tmp yosys -q -l $(TIME_BUILD)/port_streams_synth.log \
	  -p "read_slang $(STREAM_RTL) --top port_streams; synth_ecp5 -nowidelut -top port_streams -json $(TIME_BUILD)/port_streams.json; stat"
	rm -f $(TIME_BUILD)/port_streams_report.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed $(SEED) \
	  --json $(TIME_BUILD)/port_streams.json --freq $(STREAM_FREQ) \
	  --report $(TIME_BUILD)/port_streams_report.json --detailed-timing-report \
	  --log $(TIME_BUILD)/port_streams_pnr.log; \
	status=$$?; python3 tests/stream/check_timing.py $(TIME_BUILD)/port_streams_report.json \
	  $(TIME_BUILD)/port_streams_synth.log $(STREAM_FREQ) && exit $$status
