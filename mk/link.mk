LINK_BUILD := build/link
LINK_SOURCES := rtl/pkg/zhpf_pkg.sv rtl/link/link_pkg.sv rtl/link/link_sync.sv rtl/link/link_skid.sv \
  rtl/link/link_gray_sync.sv rtl/link/link_async_fifo.sv rtl/link/link_handshake.sv \
  rtl/link/link_rx.sv rtl/link/link_tx.sv rtl/link/link_port.sv
LINK_TESTS := random bad_frame_held credit_replay priority_replay priority_window port_reset realign \
  header_hunt peer_retrain_cut payload_training_words payload_training_hunt hunt_false_length \
  realign_under_load

.PHONY: lint-link test-link test-link-plant time-link

lint-link:
	verilator --lint-only -Wall rtl/link/link.vlt $(LINK_SOURCES) --top-module link_port

$(LINK_BUILD)/sim/link_tb: $(LINK_SOURCES) tests/link/link_tb.sv rtl/link/link.vlt
	mkdir -p $(LINK_BUILD)/sim
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module link_tb \
	  -Mdir $(LINK_BUILD)/sim/obj -o ../link_tb rtl/link/link.vlt $(LINK_SOURCES) tests/link/link_tb.sv

# Every case runs, and the plant too, before a failure is reported.
test-link: lint-link $(LINK_BUILD)/sim/link_tb
	failed=""; for test in $(LINK_TESTS); do \
	  for seed in 1 2 3 4 5 6; do \
	    if timeout 600 $(LINK_BUILD)/sim/link_tb +test=$$test +seed=$$seed > $(LINK_BUILD)/sim/$$test.$$seed.log 2>&1 \
	        && grep -q '^PASS' $(LINK_BUILD)/sim/$$test.$$seed.log; then \
	      grep '^end\|^priority\|^bulk latency' $(LINK_BUILD)/sim/$$test.$$seed.log; \
	    else \
	      tail -20 $(LINK_BUILD)/sim/$$test.$$seed.log; echo "FAIL $$test seed $$seed"; failed="$$failed $$test/$$seed"; \
	    fi; \
	  done; \
	done; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) test-link-plant || failed="$$failed plant_data_error/plant_held_ack"; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi

# The priority window case must fail on a receiver that acknowledges a priority frame as it
# enters the store, without holding the ACK while the store lacks room for a window.
$(LINK_BUILD)/plant_held_ack/link_tb: $(LINK_SOURCES) tests/link/link_tb.sv rtl/link/link.vlt \
  tests/cases/link/held_ack_plant.sed
	mkdir -p $(LINK_BUILD)/plant_held_ack
	sed -f tests/cases/link/held_ack_plant.sed rtl/link/link_rx.sv > $(LINK_BUILD)/plant_held_ack/link_rx.sv
	! cmp -s rtl/link/link_rx.sv $(LINK_BUILD)/plant_held_ack/link_rx.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module link_tb \
	  -Mdir $(LINK_BUILD)/plant_held_ack/obj -o ../link_tb rtl/link/link.vlt \
	  $(patsubst rtl/link/link_rx.sv,$(LINK_BUILD)/plant_held_ack/link_rx.sv,$(LINK_SOURCES)) tests/link/link_tb.sv

# The planted data error must be caught by the scoreboard, and the planted receiver by the
# priority window case.
test-link-plant: $(LINK_BUILD)/sim/link_tb $(LINK_BUILD)/plant_held_ack/link_tb
	! timeout 600 $(LINK_BUILD)/sim/link_tb +test=plant_data_error > $(LINK_BUILD)/sim/plant.log 2>&1
	grep -q 'ERROR end 1: frame' $(LINK_BUILD)/sim/plant.log
	! timeout 600 $(LINK_BUILD)/plant_held_ack/link_tb +test=priority_window +seed=1 > $(LINK_BUILD)/plant_held_ack/run.log 2>&1
	grep -q 'ERROR end 1: .* priority NAKs' $(LINK_BUILD)/plant_held_ack/run.log

$(LINK_BUILD)/timing/link_port.json: $(LINK_SOURCES)
	mkdir -p $(LINK_BUILD)/timing
	TMPDIR=/tmp yosys -q -l $(LINK_BUILD)/timing/link_port_synth.log \
	  -p "read_slang $(LINK_SOURCES) --top link_port; synth_ecp5 -nowidelut -top link_port -json $@; tee -o $(LINK_BUILD)/timing/link_port_stat.txt stat"

# Every clock of the unit is held to the link target of 167 MHz, the core side too.
SEED ?= 1

time-link: $(LINK_BUILD)/timing/link_port.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $< \
	  --freq 167 --placer static --seed $(SEED) --report $(LINK_BUILD)/timing/link_port_report_$(SEED).json \
	  --log $(LINK_BUILD)/timing/link_port_pnr_$(SEED).log
	python3 tests/link/check_timing.py $(LINK_BUILD)/timing/link_port_report_$(SEED).json 167 120
