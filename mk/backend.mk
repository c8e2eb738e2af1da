# Back-end unit, register unit and link supervisor: lint, testbench and out-of-context timing.

BACKEND_BUILD := build/backend
BACKEND_RTL   := rtl/pkg/zhpf_pkg.sv rtl/backend/backend_sync.sv rtl/backend/backend_fifo.sv \
                 rtl/backend/backend_write_staging.sv rtl/backend/backend_read_slots.sv \
                 rtl/backend/backend_sender.sv rtl/backend/backend_receiver.sv rtl/backend/backend_unit.sv
REGISTER_RTL  := rtl/pkg/zhpf_pkg.sv rtl/backend/link_supervisor.sv rtl/backend/register_unit.sv
BACKEND_RING  := rtl/io/io_bit_sync.sv rtl/io/io_reset_sync.sv rtl/io/clock_monitor.sv \
                 rtl/io/port_reset_sequencer.sv rtl/io/clock_reset.sv rtl/io/backend_io.sv \
                 sim/primitives/EHXPLLL.sv sim/primitives/ODDRX1F.sv
BACKEND_TB    := tests/backend/tb_backend.sv

.PHONY: lint-backend test-backend test-backend-plant xcheck-backend time-backend

lint-backend:
	verilator --lint-only -Wall -Irtl/pkg rtl/backend/backend.vlt $(BACKEND_RTL) --top-module backend_unit
	verilator --lint-only -Wall -Irtl/pkg rtl/backend/backend.vlt $(REGISTER_RTL) --top-module register_unit

$(BACKEND_BUILD)/sim/tb_backend: $(BACKEND_RTL) $(REGISTER_RTL) $(BACKEND_RING) $(BACKEND_TB)
	mkdir -p $(BACKEND_BUILD)/sim
	verilator --binary --timing --timescale 1ps/1ps -j 3 -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-ZERODLY -Irtl/pkg \
	  -Mdir $(BACKEND_BUILD)/sim --top-module tb_backend -o tb_backend \
	  $(BACKEND_RTL) $(filter-out rtl/pkg/%,$(REGISTER_RTL)) $(BACKEND_RING) $(BACKEND_TB) > $(BACKEND_BUILD)/sim.build.log 2>&1 \
	  || (tail -40 $(BACKEND_BUILD)/sim.build.log; exit 1)

test-backend: lint-backend $(BACKEND_BUILD)/sim/tb_backend test-backend-plant xcheck-backend
	$(BACKEND_BUILD)/sim/tb_backend | tee $(BACKEND_BUILD)/test.log
	grep -q '^PASS' $(BACKEND_BUILD)/test.log

# Each run must fail on its own plant: one expected write beat flipped, the
# input bus clock watchdog's flag held high, the PLL loss strobes held low, and
# the read timers left running while the output bus is stopped.
test-backend-plant: $(BACKEND_BUILD)/sim/tb_backend
	! $(BACKEND_BUILD)/sim/tb_backend +plant > $(BACKEND_BUILD)/plant.log 2>&1
	grep -m1 'write mismatch' $(BACKEND_BUILD)/plant.log
	! $(BACKEND_BUILD)/sim/tb_backend +plant_bei > $(BACKEND_BUILD)/plant_bei.log 2>&1
	grep -m1 'bei_stop not raised' $(BACKEND_BUILD)/plant_bei.log
	! $(BACKEND_BUILD)/sim/tb_backend +plant_pll > $(BACKEND_BUILD)/plant_pll.log 2>&1
	grep -m1 'PLL_LOSSES after PLL L reads' $(BACKEND_BUILD)/plant_pll.log
	! $(BACKEND_BUILD)/sim/tb_backend +plant_timer > $(BACKEND_BUILD)/plant_timer.log 2>&1
	grep -m1 'entry 5 completed as 5' $(BACKEND_BUILD)/plant_timer.log

# FOUR-STATE RESET CHECK
# Icarus, with every input known; the plant feeds an unknown valid on the input bus.
xcheck-backend: $(BACKEND_RTL) $(REGISTER_RTL) tests/backend/xcheck_backend.sv
	mkdir -p $(BACKEND_BUILD)/xcheck
	iverilog -g2012 -s xcheck_backend -o $(BACKEND_BUILD)/xcheck/xcheck.vvp \
	  $(BACKEND_RTL) $(filter-out rtl/pkg/%,$(REGISTER_RTL)) tests/backend/xcheck_backend.sv
	vvp -n $(BACKEND_BUILD)/xcheck/xcheck.vvp > $(BACKEND_BUILD)/xcheck/xcheck.log
	grep -q '^XCHECK PASS' $(BACKEND_BUILD)/xcheck/xcheck.log
	vvp -n $(BACKEND_BUILD)/xcheck/xcheck.vvp +plant > $(BACKEND_BUILD)/xcheck/plant.log
	grep -q '^XCHECK FAIL' $(BACKEND_BUILD)/xcheck/plant.log
	@echo "xcheck-backend: no unknown control output after reset, plant caught"

# TIMING
# One run with each clock at 4/3 of its rate: core 120 MHz, beo and bei 178 MHz.
SEED ?= 1

$(BACKEND_BUILD)/%.netlist.json: $(BACKEND_RTL) $(REGISTER_RTL)
	mkdir -p $(BACKEND_BUILD)
	TMPDIR=/tmp yosys -q -l $(BACKEND_BUILD)/$*.synth.log -p "read_slang -Irtl/pkg \
	  $(if $(filter register_unit,$*),$(REGISTER_RTL),$(BACKEND_RTL)) --top $*; \
	  synth_ecp5 -nowidelut -top $* -json $@; tee -q -o $(BACKEND_BUILD)/$*.stat.txt stat"

$(BACKEND_BUILD)/seed$(SEED)/%.report.json: $(BACKEND_BUILD)/%.netlist.json tests/backend/clocks_%.py
	mkdir -p $(dir $@)
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $< \
	  --pre-pack tests/backend/clocks_$*.py --placer static --seed $(SEED) --report $@ \
	  -l $(dir $@)$*.pnr.log > /dev/null 2>&1 || (grep -E 'ERROR|Max frequency' $(dir $@)$*.pnr.log; rm -f $@; exit 1)

time-backend: $(BACKEND_BUILD)/seed$(SEED)/backend_unit.report.json $(BACKEND_BUILD)/seed$(SEED)/register_unit.report.json
	python3 tests/backend/timing.py $^
