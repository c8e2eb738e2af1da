BUILD ?= build
STREAM_BUILD := $(BUILD)/stream
STREAM_RTL := rtl/pkg/zhpf_pkg.sv \
  rtl/stream/stream_fifo.sv rtl/stream/stream_skid.sv rtl/stream/word_buffer.sv rtl/stream/frame_packer.sv \
  rtl/stream/stream_dispatch.sv rtl/stream/write_stream.sv rtl/stream/read_stream.sv \
  rtl/stream/port_streams.sv
STREAM_SEEDS ?= 1 2 3 4 5 6 7 8
STREAM_FREQ ?= 120
SEED ?= 1
STREAM_TOP ?= port_streams
STREAM_FIGURE := '^rate [267]: .*, limit [0-9.]+: (MET|MISSED)$$'
STALE_PARK_FIGURE := '^stale park: [0-9]+ of [0-9]+ rounds end their write GAP.*, limit 0: (MET|MISSED)$$'

.PHONY: lint-stream test-stream time-stream pack-stream

lint-stream:
	verilator --lint-only -Wall rtl/stream/stream.vlt $(STREAM_RTL) --top-module port_streams
	TMPDIR=/tmp yosys -q -p "read_slang $(STREAM_RTL) --top port_streams"

$(STREAM_BUILD)/obj/tb: $(STREAM_RTL) rtl/stream/stream.vlt tests/stream/tb_port_streams.sv
	mkdir -p $(STREAM_BUILD)
	verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port_streams \
	  -Mdir $(STREAM_BUILD)/obj rtl/stream/stream.vlt $(STREAM_RTL) tests/stream/tb_port_streams.sv -o tb

# The slot order check must fail on a read stream whose sendable flag ignores the age matrix.
$(STREAM_BUILD)/plant_order/tb: $(STREAM_RTL) rtl/stream/stream.vlt tests/stream/tb_port_streams.sv \
  tests/cases/stream/slot_order_plant.sed
	mkdir -p $(STREAM_BUILD)/plant_order
	sed -f tests/cases/stream/slot_order_plant.sed rtl/stream/read_stream.sv > $(STREAM_BUILD)/plant_order/read_stream.sv
	! cmp -s rtl/stream/read_stream.sv $(STREAM_BUILD)/plant_order/read_stream.sv
	verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port_streams \
	  -Mdir $(STREAM_BUILD)/plant_order/obj rtl/stream/stream.vlt \
	  $(patsubst rtl/stream/read_stream.sv,$(STREAM_BUILD)/plant_order/read_stream.sv,$(STREAM_RTL)) \
	  tests/stream/tb_port_streams.sv -o ../tb

# The failing-frame case must fail on a write stream that releases every frame's writes.
$(STREAM_BUILD)/plant_release/tb: $(STREAM_RTL) rtl/stream/stream.vlt tests/stream/tb_port_streams.sv \
  tests/cases/stream/release_plant.sed
	mkdir -p $(STREAM_BUILD)/plant_release
	sed -f tests/cases/stream/release_plant.sed rtl/stream/write_stream.sv > $(STREAM_BUILD)/plant_release/write_stream.sv
	! cmp -s rtl/stream/write_stream.sv $(STREAM_BUILD)/plant_release/write_stream.sv
	verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port_streams \
	  -Mdir $(STREAM_BUILD)/plant_release/obj rtl/stream/stream.vlt \
	  $(patsubst rtl/stream/write_stream.sv,$(STREAM_BUILD)/plant_release/write_stream.sv,$(STREAM_RTL)) \
	  tests/stream/tb_port_streams.sv -o ../tb

# The staging checks must fail on a read stream whose requests into a slot being read out do not wait.
$(STREAM_BUILD)/plant_guard/tb: $(STREAM_RTL) rtl/stream/stream.vlt tests/stream/tb_port_streams.sv \
  tests/cases/stream/slot_guard_plant.sed
	mkdir -p $(STREAM_BUILD)/plant_guard
	sed -f tests/cases/stream/slot_guard_plant.sed rtl/stream/read_stream.sv > $(STREAM_BUILD)/plant_guard/read_stream.sv
	! cmp -s rtl/stream/read_stream.sv $(STREAM_BUILD)/plant_guard/read_stream.sv
	verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port_streams \
	  -Mdir $(STREAM_BUILD)/plant_guard/obj rtl/stream/stream.vlt \
	  $(patsubst rtl/stream/read_stream.sv,$(STREAM_BUILD)/plant_guard/read_stream.sv,$(STREAM_RTL)) \
	  tests/stream/tb_port_streams.sv -o ../tb

# The fence check must fail on a write stream that frees a slot as the frame's verdict leaves, before its commit.
$(STREAM_BUILD)/plant_fence/tb: $(STREAM_RTL) rtl/stream/stream.vlt tests/stream/tb_port_streams.sv \
  tests/cases/stream/fence_plant.sed
	mkdir -p $(STREAM_BUILD)/plant_fence
	sed -f tests/cases/stream/fence_plant.sed rtl/stream/write_stream.sv > $(STREAM_BUILD)/plant_fence/write_stream.sv
	! cmp -s rtl/stream/write_stream.sv $(STREAM_BUILD)/plant_fence/write_stream.sv
	verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port_streams \
	  -Mdir $(STREAM_BUILD)/plant_fence/obj rtl/stream/stream.vlt \
	  $(patsubst rtl/stream/write_stream.sv,$(STREAM_BUILD)/plant_fence/write_stream.sv,$(STREAM_RTL)) \
	  tests/stream/tb_port_streams.sv -o ../tb

# The queue test must fail on a dispatch that lets a data frame pass a queued block of its own tag.
$(STREAM_BUILD)/plant_tag_hold/tb: $(STREAM_RTL) rtl/stream/stream.vlt tests/stream/tb_port_streams.sv \
  tests/cases/stream/tag_hold_plant.sed
	mkdir -p $(STREAM_BUILD)/plant_tag_hold
	sed -f tests/cases/stream/tag_hold_plant.sed rtl/stream/stream_dispatch.sv > $(STREAM_BUILD)/plant_tag_hold/stream_dispatch.sv
	! cmp -s rtl/stream/stream_dispatch.sv $(STREAM_BUILD)/plant_tag_hold/stream_dispatch.sv
	verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port_streams \
	  -Mdir $(STREAM_BUILD)/plant_tag_hold/obj rtl/stream/stream.vlt \
	  $(patsubst rtl/stream/stream_dispatch.sv,$(STREAM_BUILD)/plant_tag_hold/stream_dispatch.sv,$(STREAM_RTL)) \
	  tests/stream/tb_port_streams.sv -o ../tb

# The park test must fail on a dispatch that holds a data frame of a pending tag in its front register.
$(STREAM_BUILD)/plant_park_hold/tb: $(STREAM_RTL) rtl/stream/stream.vlt tests/stream/tb_port_streams.sv \
  tests/cases/stream/park_hold_plant.sed
	mkdir -p $(STREAM_BUILD)/plant_park_hold
	sed -f tests/cases/stream/park_hold_plant.sed rtl/stream/stream_dispatch.sv > $(STREAM_BUILD)/plant_park_hold/stream_dispatch.sv
	! cmp -s rtl/stream/stream_dispatch.sv $(STREAM_BUILD)/plant_park_hold/stream_dispatch.sv
	verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port_streams \
	  -Mdir $(STREAM_BUILD)/plant_park_hold/obj rtl/stream/stream.vlt \
	  $(patsubst rtl/stream/stream_dispatch.sv,$(STREAM_BUILD)/plant_park_hold/stream_dispatch.sv,$(STREAM_RTL)) \
	  tests/stream/tb_port_streams.sv -o ../tb

# The passing test must fail on a dispatch that lets any number of frames pass a parked frame.
$(STREAM_BUILD)/plant_pass/tb: $(STREAM_RTL) rtl/stream/stream.vlt tests/stream/tb_port_streams.sv \
  tests/cases/stream/pass_limit_plant.sed
	mkdir -p $(STREAM_BUILD)/plant_pass
	sed -f tests/cases/stream/pass_limit_plant.sed rtl/stream/stream_dispatch.sv > $(STREAM_BUILD)/plant_pass/stream_dispatch.sv
	! cmp -s rtl/stream/stream_dispatch.sv $(STREAM_BUILD)/plant_pass/stream_dispatch.sv
	verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port_streams \
	  -Mdir $(STREAM_BUILD)/plant_pass/obj rtl/stream/stream.vlt \
	  $(patsubst rtl/stream/stream_dispatch.sv,$(STREAM_BUILD)/plant_pass/stream_dispatch.sv,$(STREAM_RTL)) \
	  tests/stream/tb_port_streams.sv -o ../tb

# The stale park case must fail on a dispatch that takes a chained frame's floor from the oldest
# frame still parked when its predecessor has just left.
$(STREAM_BUILD)/plant_stale_floor/tb: $(STREAM_RTL) rtl/stream/stream.vlt tests/stream/tb_port_streams.sv \
  tests/cases/stream/stale_floor_plant.sed
	mkdir -p $(STREAM_BUILD)/plant_stale_floor
	sed -f tests/cases/stream/stale_floor_plant.sed rtl/stream/stream_dispatch.sv > $(STREAM_BUILD)/plant_stale_floor/stream_dispatch.sv
	! cmp -s rtl/stream/stream_dispatch.sv $(STREAM_BUILD)/plant_stale_floor/stream_dispatch.sv
	verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port_streams \
	  -Mdir $(STREAM_BUILD)/plant_stale_floor/obj rtl/stream/stream.vlt \
	  $(patsubst rtl/stream/stream_dispatch.sv,$(STREAM_BUILD)/plant_stale_floor/stream_dispatch.sv,$(STREAM_RTL)) \
	  tests/stream/tb_port_streams.sv -o ../tb

# The lookup checks must fail on a read stream that keeps the old lookup limit, drains a stream only
# at the next retarget, lets lookups pile up behind the other walker's and gives no sent count with
# its stop answer.
$(STREAM_BUILD)/plant_lookup/tb: $(STREAM_RTL) rtl/stream/stream.vlt tests/stream/tb_port_streams.sv \
  tests/cases/stream/lookup_plant.sed
	mkdir -p $(STREAM_BUILD)/plant_lookup
	sed -f tests/cases/stream/lookup_plant.sed rtl/stream/read_stream.sv > $(STREAM_BUILD)/plant_lookup/read_stream.sv
	test $$(diff rtl/stream/read_stream.sv $(STREAM_BUILD)/plant_lookup/read_stream.sv | grep -c '^>') -eq 4
	verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port_streams \
	  -Mdir $(STREAM_BUILD)/plant_lookup/obj rtl/stream/stream.vlt \
	  $(patsubst rtl/stream/read_stream.sv,$(STREAM_BUILD)/plant_lookup/read_stream.sv,$(STREAM_RTL)) \
	  tests/stream/tb_port_streams.sv -o ../tb

# The start queue case must fail on a read stream whose queue refuses a start once two entries wait.
$(STREAM_BUILD)/plant_start_queue/tb: $(STREAM_RTL) rtl/stream/stream.vlt tests/stream/tb_port_streams.sv \
  tests/cases/stream/start_queue_plant.sed
	mkdir -p $(STREAM_BUILD)/plant_start_queue
	sed -f tests/cases/stream/start_queue_plant.sed rtl/stream/read_stream.sv > $(STREAM_BUILD)/plant_start_queue/read_stream.sv
	! cmp -s rtl/stream/read_stream.sv $(STREAM_BUILD)/plant_start_queue/read_stream.sv
	verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port_streams \
	  -Mdir $(STREAM_BUILD)/plant_start_queue/obj rtl/stream/stream.vlt \
	  $(patsubst rtl/stream/read_stream.sv,$(STREAM_BUILD)/plant_start_queue/read_stream.sv,$(STREAM_RTL)) \
	  tests/stream/tb_port_streams.sv -o ../tb

# The start queue case must fail on a read stream whose check leaves the tag's pending bit set.
$(STREAM_BUILD)/plant_start_clear/tb: $(STREAM_RTL) rtl/stream/stream.vlt tests/stream/tb_port_streams.sv \
  tests/cases/stream/start_clear_plant.sed
	mkdir -p $(STREAM_BUILD)/plant_start_clear
	sed -f tests/cases/stream/start_clear_plant.sed rtl/stream/read_stream.sv > $(STREAM_BUILD)/plant_start_clear/read_stream.sv
	! cmp -s rtl/stream/read_stream.sv $(STREAM_BUILD)/plant_start_clear/read_stream.sv
	verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port_streams \
	  -Mdir $(STREAM_BUILD)/plant_start_clear/obj rtl/stream/stream.vlt \
	  $(patsubst rtl/stream/read_stream.sv,$(STREAM_BUILD)/plant_start_clear/read_stream.sv,$(STREAM_RTL)) \
	  tests/stream/tb_port_streams.sv -o ../tb

# The first-start check must fail on a read stream whose starts all pass through the queue's block RAM.
$(STREAM_BUILD)/plant_start_bypass/tb: $(STREAM_RTL) rtl/stream/stream.vlt tests/stream/tb_port_streams.sv \
  tests/cases/stream/start_bypass_plant.sed
	mkdir -p $(STREAM_BUILD)/plant_start_bypass
	sed -f tests/cases/stream/start_bypass_plant.sed rtl/stream/read_stream.sv > $(STREAM_BUILD)/plant_start_bypass/read_stream.sv
	! cmp -s rtl/stream/read_stream.sv $(STREAM_BUILD)/plant_start_bypass/read_stream.sv
	verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port_streams \
	  -Mdir $(STREAM_BUILD)/plant_start_bypass/obj rtl/stream/stream.vlt \
	  $(patsubst rtl/stream/read_stream.sv,$(STREAM_BUILD)/plant_start_bypass/read_stream.sv,$(STREAM_RTL)) \
	  tests/stream/tb_port_streams.sv -o ../tb

test-stream: lint-stream $(STREAM_BUILD)/obj/tb $(STREAM_BUILD)/plant_order/tb $(STREAM_BUILD)/plant_release/tb $(STREAM_BUILD)/plant_guard/tb $(STREAM_BUILD)/plant_lookup/tb $(STREAM_BUILD)/plant_fence/tb \
  $(STREAM_BUILD)/plant_tag_hold/tb $(STREAM_BUILD)/plant_park_hold/tb $(STREAM_BUILD)/plant_start_queue/tb \
  $(STREAM_BUILD)/plant_start_clear/tb $(STREAM_BUILD)/plant_pass/tb $(STREAM_BUILD)/plant_start_bypass/tb \
  $(STREAM_BUILD)/plant_stale_floor/tb
	for seed in $(STREAM_SEEDS); do $(STREAM_BUILD)/obj/tb +seed=$$seed || exit 1; done
	$(STREAM_BUILD)/obj/tb +seed=101 +reset_test=1
	$(STREAM_BUILD)/obj/tb +seed=102 +reset_test=1 +reset_at=3000 +reset_on_read=1
	$(STREAM_BUILD)/obj/tb +seed=1 +reopen_test=1
	for seed in 2 5 8; do $(STREAM_BUILD)/obj/tb +seed=$$seed +tracker_flow=20 || exit 1; done
	for seed in 1 2 3; do $(STREAM_BUILD)/obj/tb +seed=$$seed +queue_test=1 || exit 1; done
	for seed in 1 2 3; do $(STREAM_BUILD)/obj/tb +seed=$$seed +queue_test=2 || exit 1; done
	for seed in 1 2 3; do $(STREAM_BUILD)/obj/tb +seed=$$seed +queue_test=3 || exit 1; done
	for seed in $(STREAM_SEEDS); do \
	  $(STREAM_BUILD)/obj/tb +seed=$$seed +queue_test=4 > $(STREAM_BUILD)/stale_park_$$seed.log 2>&1 \
	    || { cat $(STREAM_BUILD)/stale_park_$$seed.log; exit 1; }; \
	  grep -E $(STALE_PARK_FIGURE) $(STREAM_BUILD)/stale_park_$$seed.log || { echo "stale park, seed $$seed: no figure line"; exit 1; }; \
	done
	! grep -E $(STALE_PARK_FIGURE) tests/cases/stream/stale_park_no_figure.log
	! $(STREAM_BUILD)/plant_stale_floor/tb +seed=1 +queue_test=4 > $(STREAM_BUILD)/plant_stale_floor.log 2>&1
	grep -q "ERROR .*ends GAP at the tracker" $(STREAM_BUILD)/plant_stale_floor.log
	for seed in 1 2 3; do $(STREAM_BUILD)/obj/tb +seed=$$seed +start_queue_test=1 || exit 1; done
	for seed in 1 2 3; do $(STREAM_BUILD)/obj/tb +seed=$$seed +fail_test=1 || exit 1; done
	for rate in 1 2 3 4; do $(STREAM_BUILD)/obj/tb +seed=1 +rate=$$rate || exit 1; done
	$(STREAM_BUILD)/obj/tb +seed=1 +rate=2 +trailer_delay=4 +listed_miss=1 > $(STREAM_BUILD)/rate2.log 2>&1 \
	  || { cat $(STREAM_BUILD)/rate2.log; exit 1; }
	grep -E $(STREAM_FIGURE) $(STREAM_BUILD)/rate2.log || { echo "rate 2: no figure line"; exit 1; }
	for rate in 6 7; do \
	  $(STREAM_BUILD)/obj/tb +seed=1 +rate=$$rate +answer=576 +listed_miss=1 > $(STREAM_BUILD)/rate$$rate.log 2>&1 \
	    || { cat $(STREAM_BUILD)/rate$$rate.log; exit 1; }; \
	  grep -E $(STREAM_FIGURE) $(STREAM_BUILD)/rate$$rate.log || { echo "rate $$rate: no figure line"; exit 1; }; \
	done
	! grep -E $(STREAM_FIGURE) tests/cases/stream/rate_no_figure.log
	! $(STREAM_BUILD)/obj/tb +seed=1 +plant=1 > $(STREAM_BUILD)/plant.log 2>&1
	grep -q "ERROR .*word .* is .*, expected" $(STREAM_BUILD)/plant.log
	! $(STREAM_BUILD)/obj/tb +seed=1 +plant=2 > $(STREAM_BUILD)/plant_command_end.log 2>&1
	grep -q "ERROR .*command end" $(STREAM_BUILD)/plant_command_end.log
	! $(STREAM_BUILD)/obj/tb +seed=1 +plant=3 > $(STREAM_BUILD)/plant_covered.log 2>&1
	grep -q "ERROR .*covered bytes" $(STREAM_BUILD)/plant_covered.log
	! $(STREAM_BUILD)/obj/tb +seed=1 +plant=4 > $(STREAM_BUILD)/plant_stop_answer.log 2>&1
	grep -q "ERROR .*stop answer names frame" $(STREAM_BUILD)/plant_stop_answer.log
	! $(STREAM_BUILD)/obj/tb +seed=1 +plant=5 > $(STREAM_BUILD)/plant_timeout.log 2>&1
	grep -q "ERROR .*staging read of beat .*, which holds no response" $(STREAM_BUILD)/plant_timeout.log
	! $(STREAM_BUILD)/obj/tb +seed=1 +plant=6 > $(STREAM_BUILD)/plant_quarantine.log 2>&1
	grep -q "ERROR .*read request with entry .* still in use" $(STREAM_BUILD)/plant_quarantine.log
	grep -q "ERROR .*read timeouts counted" $(STREAM_BUILD)/plant_quarantine.log
	grep -q "ERROR .*read_fail status" $(STREAM_BUILD)/plant_quarantine.log
	! $(STREAM_BUILD)/obj/tb +seed=1 +plant=7 > $(STREAM_BUILD)/plant_gap_command.log 2>&1
	grep -q "ERROR .*read_fail command .*, its timed-out request covers command" $(STREAM_BUILD)/plant_gap_command.log
	! $(STREAM_BUILD)/obj/tb +seed=1 +rate=5 +plant=8 > $(STREAM_BUILD)/plant_open_order.log 2>&1
	grep -q "ERROR .*context read of ctx .* before its command block's verdict" $(STREAM_BUILD)/plant_open_order.log
	! $(STREAM_BUILD)/plant_order/tb +seed=1 > $(STREAM_BUILD)/plant_order.log 2>&1
	grep -q "ERROR .*slot .* is sendable with an older slot of its exchange busy" $(STREAM_BUILD)/plant_order.log
	! $(STREAM_BUILD)/plant_release/tb +seed=1 +fail_test=1 > $(STREAM_BUILD)/plant_release.log 2>&1
	grep -q "ERROR .*failed ctx .* stream word .* written" $(STREAM_BUILD)/plant_release.log
	! $(STREAM_BUILD)/plant_guard/tb +seed=1 > $(STREAM_BUILD)/plant_guard.log 2>&1
	grep -q "ERROR .*staging read of beat .*, which holds no response" $(STREAM_BUILD)/plant_guard.log
	! $(STREAM_BUILD)/plant_lookup/tb +seed=1 > $(STREAM_BUILD)/plant_lookup.log 2>&1
	grep -q "ERROR .*lookups unanswered while the read stream holds a descriptor" $(STREAM_BUILD)/plant_lookup.log
	grep -q "ERROR .*answer for ctx .* held after its stop" $(STREAM_BUILD)/plant_lookup.log
	grep -q "ERROR .*stop answer gives 0 words sent, the link took [1-9]" $(STREAM_BUILD)/plant_lookup.log
	grep -q "ERROR .*lookups unanswered on the walker behind the other" $(STREAM_BUILD)/plant_lookup.log
	! $(STREAM_BUILD)/plant_fence/tb +seed=1 > $(STREAM_BUILD)/plant_fence.log 2>&1
	grep -q "ERROR .*fence_busy low while a frame of ctx .* waits for its commit" $(STREAM_BUILD)/plant_fence.log
	! $(STREAM_BUILD)/plant_tag_hold/tb +seed=1 +queue_test=1 > $(STREAM_BUILD)/plant_tag_hold.log 2>&1
	grep -q "ERROR .*context read of ctx .* before its command block's verdict" $(STREAM_BUILD)/plant_tag_hold.log
	! $(STREAM_BUILD)/plant_park_hold/tb +seed=1 +queue_test=2 > $(STREAM_BUILD)/plant_park_hold.log 2>&1
	grep -q "ERROR .*waited behind the held command block of ctx .* and its data frame" $(STREAM_BUILD)/plant_park_hold.log
	! $(STREAM_BUILD)/plant_pass/tb +seed=1 +queue_test=3 > $(STREAM_BUILD)/plant_pass.log 2>&1
	grep -q "ERROR .*tracker verdict at link position .* after one at" $(STREAM_BUILD)/plant_pass.log
	! $(STREAM_BUILD)/plant_start_queue/tb +seed=1 +start_queue_test=1 > $(STREAM_BUILD)/plant_start_queue.log 2>&1
	grep -q "ERROR .*read start of ctx .* waited .* cycles while the link held the slots" $(STREAM_BUILD)/plant_start_queue.log
	! $(STREAM_BUILD)/plant_start_clear/tb +seed=1 +start_queue_test=1 > $(STREAM_BUILD)/plant_start_clear.log 2>&1
	grep -q "ERROR .*ctx .* begun 2 times, opened again once after its stop" $(STREAM_BUILD)/plant_start_clear.log
	! $(STREAM_BUILD)/plant_start_bypass/tb +seed=1 +start_queue_test=1 > $(STREAM_BUILD)/plant_start_bypass.log 2>&1
	grep -q "ERROR .*first read start of ctx .* begun .* cycles after an idle read stream took it" $(STREAM_BUILD)/plant_start_bypass.log
	@echo "test-stream: all seeds passed; planted trailer, command end, coverage, frame number, read timeout, quarantine, gap command, open order, slot order, release, slot reuse, lookup, close fence, same-tag hold, front-register hold, start queue, start check, passing limit and start bypass errors caught"
	@echo "test-stream: listed misses, not failed:"; grep -h -E $(STREAM_FIGURE) $(STREAM_BUILD)/rate2.log $(STREAM_BUILD)/rate6.log $(STREAM_BUILD)/rate7.log | grep MISSED || true
	@for seed in $(STREAM_SEEDS); do grep -E $(STALE_PARK_FIGURE) $(STREAM_BUILD)/stale_park_$$seed.log | grep MISSED | sed "s/^/seed $$seed: /"; done || true

time-stream: $(STREAM_BUILD)/$(STREAM_TOP).json
	rm -f $(STREAM_BUILD)/$(STREAM_TOP)_report_$(SEED).json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed $(SEED) \
	  --json $(STREAM_BUILD)/$(STREAM_TOP).json --freq $(STREAM_FREQ) \
	  --report $(STREAM_BUILD)/$(STREAM_TOP)_report_$(SEED).json --detailed-timing-report \
	  --log $(STREAM_BUILD)/$(STREAM_TOP)_pnr_$(SEED).log; \
	status=$$?; python3 tests/stream/check_timing.py $(STREAM_BUILD)/$(STREAM_TOP)_report_$(SEED).json \
	  $(STREAM_BUILD)/$(STREAM_TOP)_synth.log $(STREAM_FREQ) && exit $$status

$(STREAM_BUILD)/$(STREAM_TOP).json: $(STREAM_RTL)
	mkdir -p $(STREAM_BUILD)
	TMPDIR=/tmp yosys -q -l $(STREAM_BUILD)/$(STREAM_TOP)_synth.log \
	  -p "read_slang $(STREAM_RTL) --top $(STREAM_TOP); synth_ecp5 -nowidelut -top $(STREAM_TOP) -json $@; stat"

pack-stream: $(STREAM_BUILD)/$(STREAM_TOP).json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pack-only \
	  --json $(STREAM_BUILD)/$(STREAM_TOP).json --log $(STREAM_BUILD)/$(STREAM_TOP)_pack.log
	grep -A20 "Device utilisation" $(STREAM_BUILD)/$(STREAM_TOP)_pack.log
