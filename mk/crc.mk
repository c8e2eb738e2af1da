# Block CRC units: unit tests and out-of-context timing.

CRC_BUILD    := build/crc
CRC_PACKAGE  := rtl/crc/crc32c_pkg.sv
CRC_TRACKER  := $(CRC_PACKAGE) rtl/crc/crc_advance.sv rtl/crc/write_tracker.sv
CRC_READ     := $(CRC_PACKAGE) rtl/crc/read_crc.sv
CRC_VERILATE := verilator --binary --timing --assert -Wall -Wno-fatal -Irtl/crc
CRC_SEED     ?= 1
CRC_FREQ     ?= 120

.PHONY: test-crc lint-crc time-crc area-crc crc-model crc-package crc-tracker crc-read crc-plant \
        crc-plant-reset crc-plant-stale crc-plant-event crc-plant-late

test-crc: lint-crc crc-model crc-package crc-tracker crc-read crc-plant crc-plant-reset crc-plant-stale crc-plant-event \
          crc-plant-late

# LINT
lint-crc:
	verilator --lint-only -Wall -Irtl/crc --top-module write_tracker rtl/crc/crc_lint.vlt $(CRC_TRACKER)
	verilator --lint-only -Wall -Irtl/crc --top-module read_crc rtl/crc/crc_lint.vlt $(CRC_READ)

# TESTBENCH BUILDS
$(CRC_BUILD)/package/tb: $(CRC_PACKAGE) rtl/crc/crc_advance.sv tests/crc/tb_crc_pkg.sv
	$(CRC_VERILATE) --top-module tb_crc_pkg -Mdir $(CRC_BUILD)/package -o tb $^ > $(CRC_BUILD)/package.build.log 2>&1 \
	  || (cat $(CRC_BUILD)/package.build.log; exit 1)

$(CRC_BUILD)/tracker/tb: $(CRC_TRACKER) tests/crc/tb_write_tracker.sv
	$(CRC_VERILATE) --top-module tb_write_tracker -Mdir $(CRC_BUILD)/tracker -o tb $^ > $(CRC_BUILD)/tracker.build.log 2>&1 \
	  || (cat $(CRC_BUILD)/tracker.build.log; exit 1)

$(CRC_BUILD)/read/tb: $(CRC_READ) tests/crc/tb_read_crc.sv
	$(CRC_VERILATE) --top-module tb_read_crc -Mdir $(CRC_BUILD)/read -o tb $^ > $(CRC_BUILD)/read.build.log 2>&1 \
	  || (cat $(CRC_BUILD)/read.build.log; exit 1)

$(CRC_BUILD)/package/tb $(CRC_BUILD)/tracker/tb $(CRC_BUILD)/read/tb: | $(CRC_BUILD)

$(CRC_BUILD):
	mkdir -p $@

# TESTS
crc-model:
	python3 tests/crc/crc_model.py

crc-package: $(CRC_BUILD)/package/tb
	$(CRC_BUILD)/package/tb

crc-tracker: $(CRC_BUILD)/tracker/tb
	python3 tests/crc/tracker_cases.py $(CRC_BUILD)/cases --seed $(CRC_SEED)
	for name in $$(cat $(CRC_BUILD)/cases/cases.txt); do \
	  $(CRC_BUILD)/tracker/tb +case=$$name +dir=$(CRC_BUILD)/cases > $(CRC_BUILD)/cases/$$name.log 2>&1 \
	    || { grep -v '^- ' $(CRC_BUILD)/cases/$$name.log; exit 1; }; \
	  grep -v '^- ' $(CRC_BUILD)/cases/$$name.log; \
	done

crc-read: $(CRC_BUILD)/read/tb
	python3 tests/crc/read_cases.py $(CRC_BUILD)/cases --seed $(CRC_SEED)
	$(CRC_BUILD)/read/tb +dir=$(CRC_BUILD)/cases > $(CRC_BUILD)/cases/read.log 2>&1 \
	  || { grep -v '^- ' $(CRC_BUILD)/cases/read.log; exit 1; }
	grep -v '^- ' $(CRC_BUILD)/cases/read.log

# The testbench must reject a case with one trailer bit flipped.
crc-plant: $(CRC_BUILD)/tracker/tb
	python3 tests/crc/tracker_cases.py $(CRC_BUILD)/plant --seed $(CRC_SEED) --plant
	if $(CRC_BUILD)/tracker/tb +case=random +dir=$(CRC_BUILD)/plant > $(CRC_BUILD)/plant/run.log 2>&1; then \
	  echo "planted bad trailer was not detected"; exit 1; \
	else \
	  grep FAIL $(CRC_BUILD)/plant/run.log | head -3; echo "planted bad trailer detected"; \
	fi

# The port-reset case must fail on a tracker whose table clearing leaves the records valid.
crc-plant-reset: $(CRC_TRACKER) tests/crc/tb_write_tracker.sv | $(CRC_BUILD)
	mkdir -p $(CRC_BUILD)/plant_reset
	sed "s/record_write           = 1'b1;/record_write           = 1'b0;/" rtl/crc/write_tracker.sv \
	  > $(CRC_BUILD)/plant_reset/write_tracker.sv
	! cmp -s rtl/crc/write_tracker.sv $(CRC_BUILD)/plant_reset/write_tracker.sv \
	  || { echo "record clearing not found, nothing planted"; exit 1; }
	$(CRC_VERILATE) --top-module tb_write_tracker -Mdir $(CRC_BUILD)/plant_reset -o tb \
	  $(CRC_PACKAGE) rtl/crc/crc_advance.sv $(CRC_BUILD)/plant_reset/write_tracker.sv \
	  tests/crc/tb_write_tracker.sv > $(CRC_BUILD)/plant_reset/build.log 2>&1 \
	  || (cat $(CRC_BUILD)/plant_reset/build.log; exit 1)
	python3 tests/crc/tracker_cases.py $(CRC_BUILD)/plant_reset --seed $(CRC_SEED) > /dev/null
	if $(CRC_BUILD)/plant_reset/tb +case=port_reset +dir=$(CRC_BUILD)/plant_reset > $(CRC_BUILD)/plant_reset/run.log 2>&1; then \
	  echo "records left by a port reset were not detected"; exit 1; \
	else \
	  grep FAIL $(CRC_BUILD)/plant_reset/run.log | head -3; echo "records left by a port reset detected"; \
	fi

# The stale case must fail on a tracker whose slow record search never finds a free way.
crc-plant-stale: $(CRC_TRACKER) tests/crc/tb_write_tracker.sv | $(CRC_BUILD)
	mkdir -p $(CRC_BUILD)/plant_stale
	sed "s/slow_free = exchange_taken.state != OPEN/slow_free = 1'b0 \&\& exchange_taken.state != OPEN/" \
	  rtl/crc/write_tracker.sv > $(CRC_BUILD)/plant_stale/write_tracker.sv
	! cmp -s rtl/crc/write_tracker.sv $(CRC_BUILD)/plant_stale/write_tracker.sv \
	  || { echo "slow search not found, nothing planted"; exit 1; }
	$(CRC_VERILATE) --top-module tb_write_tracker -Mdir $(CRC_BUILD)/plant_stale -o tb \
	  $(CRC_PACKAGE) rtl/crc/crc_advance.sv $(CRC_BUILD)/plant_stale/write_tracker.sv \
	  tests/crc/tb_write_tracker.sv > $(CRC_BUILD)/plant_stale/build.log 2>&1 \
	  || (cat $(CRC_BUILD)/plant_stale/build.log; exit 1)
	python3 tests/crc/tracker_cases.py $(CRC_BUILD)/plant_stale --seed $(CRC_SEED) > /dev/null
	if $(CRC_BUILD)/plant_stale/tb +case=stale +dir=$(CRC_BUILD)/plant_stale > $(CRC_BUILD)/plant_stale/run.log 2>&1; then \
	  echo "stale ways not taken were not detected"; exit 1; \
	else \
	  grep FAIL $(CRC_BUILD)/plant_stale/run.log | head -3; echo "stale ways not taken detected"; \
	fi

# The random case must fail on a tracker whose events leave before their commits are taken.
crc-plant-event: $(CRC_TRACKER) tests/crc/tb_write_tracker.sv | $(CRC_BUILD)
	mkdir -p $(CRC_BUILD)/plant_event
	sed "s/assign event_due    = event_wait\[event_head\] == 2'd0;/assign event_due    = 1'b1;/" \
	  rtl/crc/write_tracker.sv > $(CRC_BUILD)/plant_event/write_tracker.sv
	! cmp -s rtl/crc/write_tracker.sv $(CRC_BUILD)/plant_event/write_tracker.sv \
	  || { echo "event hold not found, nothing planted"; exit 1; }
	$(CRC_VERILATE) --top-module tb_write_tracker -Mdir $(CRC_BUILD)/plant_event -o tb \
	  $(CRC_PACKAGE) rtl/crc/crc_advance.sv $(CRC_BUILD)/plant_event/write_tracker.sv \
	  tests/crc/tb_write_tracker.sv > $(CRC_BUILD)/plant_event/build.log 2>&1 \
	  || (cat $(CRC_BUILD)/plant_event/build.log; exit 1)
	python3 tests/crc/tracker_cases.py $(CRC_BUILD)/plant_event --seed $(CRC_SEED) > /dev/null
	if $(CRC_BUILD)/plant_event/tb +case=random +dir=$(CRC_BUILD)/plant_event > $(CRC_BUILD)/plant_event/run.log 2>&1; then \
	  echo "events ahead of their commits were not detected"; exit 1; \
	else \
	  grep FAIL $(CRC_BUILD)/plant_event/run.log | head -3; echo "events ahead of their commits detected"; \
	fi

# The link order case must fail on a tracker that never finds a frame late for its fragment.
crc-plant-late: $(CRC_TRACKER) tests/crc/tb_write_tracker.sv | $(CRC_BUILD)
	mkdir -p $(CRC_BUILD)/plant_late
	sed "s/      if (late_found) begin/      if (1'b0) begin/" \
	  rtl/crc/write_tracker.sv > $(CRC_BUILD)/plant_late/write_tracker.sv
	! cmp -s rtl/crc/write_tracker.sv $(CRC_BUILD)/plant_late/write_tracker.sv \
	  || { echo "late check not found, nothing planted"; exit 1; }
	$(CRC_VERILATE) --top-module tb_write_tracker -Mdir $(CRC_BUILD)/plant_late -o tb \
	  $(CRC_PACKAGE) rtl/crc/crc_advance.sv $(CRC_BUILD)/plant_late/write_tracker.sv \
	  tests/crc/tb_write_tracker.sv > $(CRC_BUILD)/plant_late/build.log 2>&1 \
	  || (cat $(CRC_BUILD)/plant_late/build.log; exit 1)
	python3 tests/crc/tracker_cases.py $(CRC_BUILD)/plant_late --seed $(CRC_SEED) > /dev/null
	if $(CRC_BUILD)/plant_late/tb +case=gap_link_order +dir=$(CRC_BUILD)/plant_late > $(CRC_BUILD)/plant_late/run.log 2>&1; then \
	  echo "frames late for their fragments were not detected"; exit 1; \
	else \
	  grep FAIL $(CRC_BUILD)/plant_late/run.log | head -3; echo "frames late for their fragments detected"; \
	fi

# TIMING, each unit alone
$(CRC_BUILD)/time/%.json: | $(CRC_BUILD)
	mkdir -p $(CRC_BUILD)/time
	TMPDIR=/tmp yosys -q -l $(CRC_BUILD)/time/$*.yosys.log \
	  -p "read_slang $(filter %.sv,$^) --top $*; synth_ecp5 -nowidelut -top $* -json $@"

# The shells register every port, so that paths from the unit's inputs are timed too.
$(CRC_BUILD)/time/write_tracker.json: $(CRC_TRACKER)
$(CRC_BUILD)/time/read_crc.json: $(CRC_READ)
$(CRC_BUILD)/time/write_tracker_shell.json: $(CRC_TRACKER) tests/crc/timing_shell.sv
$(CRC_BUILD)/time/read_crc_shell.json: $(CRC_READ) tests/crc/timing_shell.sv

SEED ?= 1
CRC_TIME := $(CRC_BUILD)/time/seed$(SEED)

$(CRC_TIME)/%.report.json: $(CRC_BUILD)/time/%.json
	mkdir -p $(CRC_TIME)
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq $(CRC_FREQ) \
	  --placer static --seed $(SEED) --json $< --report $@ > $(CRC_TIME)/$*.nextpnr.log 2>&1 \
	  || (tail -20 $(CRC_TIME)/$*.nextpnr.log; rm -f $@; exit 1)

CRC_TIMED := write_tracker read_crc write_tracker_shell read_crc_shell

time-crc: $(foreach unit,$(CRC_TIMED),$(CRC_TIME)/$(unit).report.json)
	python3 tests/crc/timing_summary.py --freq $(CRC_FREQ) $^

# AREA: cells after packing, bare units
$(CRC_BUILD)/area/%.report.json: $(CRC_BUILD)/time/%.json
	mkdir -p $(CRC_BUILD)/area
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pack-only \
	  --json $< --report $@ > $(CRC_BUILD)/area/$*.nextpnr.log 2>&1 \
	  || (tail -20 $(CRC_BUILD)/area/$*.nextpnr.log; rm -f $@; exit 1)

area-crc: $(CRC_BUILD)/area/write_tracker.report.json $(CRC_BUILD)/area/read_crc.report.json
	python3 tests/crc/timing_summary.py --area $^
