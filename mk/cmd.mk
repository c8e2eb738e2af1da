CMD_BUILD := build/cmd
CMD_RTL   := rtl/pkg/zhpf_pkg.sv rtl/walker/secded72_pkg.sv rtl/walker/secded72.sv rtl/cmd/command_ram.sv rtl/cmd/command_hold.sv \
             rtl/cmd/command_parser.sv rtl/cmd/exchange_timer.sv rtl/cmd/command_unit.sv
CMD_TB    := tests/cmd/tb_command_unit.sv
CMD_FREQ  := 120

.PHONY: lint-cmd test-cmd test-cmd-plant test-cmd-guards time-cmd area-cmd

lint-cmd:
	verilator --lint-only -Wall -Irtl/pkg rtl/cmd/command_unit.vlt $(CMD_RTL) --top-module command_unit

$(CMD_BUILD)/sim/tb_command_unit: $(CMD_RTL) $(CMD_TB) rtl/cmd/command_unit.vlt
	mkdir -p $(CMD_BUILD)/sim
	verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-lint -Wno-style -Irtl/pkg -Mdir $(CMD_BUILD)/sim \
	  --top-module tb_command_unit -o tb_command_unit rtl/cmd/command_unit.vlt $(CMD_RTL) $(CMD_TB)

test-cmd: lint-cmd $(CMD_BUILD)/sim/tb_command_unit test-cmd-plant
	$(CMD_BUILD)/sim/tb_command_unit | tee $(CMD_BUILD)/test.log
	grep -q '^PASS' $(CMD_BUILD)/test.log

# A command byte count is corrupted while the testbench still expects GOOD,
# so the run must fail and name the mismatch.
test-cmd-plant: $(CMD_BUILD)/sim/tb_command_unit
	! $(CMD_BUILD)/sim/tb_command_unit +plant > $(CMD_BUILD)/plant.log 2>&1
	grep -q 'unexpected response for tag 107 status 4' $(CMD_BUILD)/plant.log

# Each guard of the open engine is removed in turn from a copy of the unit, and
# the testbench must fail with the message of its hazard. About 10 minutes.
test-cmd-guards: $(CMD_RTL) $(CMD_TB) tests/cmd/guards.tsv
	TMPDIR=/tmp python3 tests/cmd/run_guards.py tests/cmd/guards.tsv $(CMD_BUILD)/guards 3 \
	  rtl/cmd/command_unit.vlt $(CMD_RTL) $(CMD_TB)

$(CMD_BUILD)/command_unit.json: $(CMD_RTL)
	mkdir -p $(CMD_BUILD)
	TMPDIR=/tmp yosys -q -l $(CMD_BUILD)/synth.log -p "read_slang -Irtl/pkg $(CMD_RTL) --top command_unit; \
	  synth_ecp5 -nowidelut -top command_unit -json $@; tee -o $(CMD_BUILD)/synth_stat.txt stat"

SEED ?= 1

time-cmd: $(CMD_BUILD)/command_unit.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $< --freq $(CMD_FREQ) \
	  --placer static --seed $(SEED) --report $(CMD_BUILD)/report_seed$(SEED).json -l $(CMD_BUILD)/pnr_seed$(SEED).log
	python3 tests/cmd/check_timing.py $(CMD_BUILD)/report_seed$(SEED).json $(CMD_FREQ)

area-cmd: $(CMD_BUILD)/command_unit.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $< --pack-only \
	  --report $(CMD_BUILD)/report_pack.json -l $(CMD_BUILD)/pack.log
	python3 tests/cmd/check_timing.py --cells $(CMD_BUILD)/report_pack.json
