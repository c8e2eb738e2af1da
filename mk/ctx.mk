CTX_BUILD := build/ctx
CTX_RTL := rtl/walker/secded72.sv rtl/ctx/ctx_async_fifo.sv rtl/ctx/sram_controller.sv rtl/ctx/pool_allocator.sv \
  rtl/ctx/chunk_reader.sv rtl/ctx/context_pipeline.sv rtl/ctx/context_core.sv rtl/ctx/context_unit.sv
CTX_VLT := rtl/ctx/ctx.vlt
CTX_TB := sim/primitives/BB.sv sim/primitives/ODDRX1F.sv rtl/io/sram_io.sv tests/ctx/zbt_sram_model.sv \
  tests/ctx/tb_context_unit.sv
CTX_SIM_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  -Wno-INITIALDLY --top-module tb_context_unit
CTX_CYCLES ?= 300000
CTX_SEED ?= 1

.PHONY: test-ctx lint-ctx sim-ctx ctx-plant time-ctx time-ctx-core time-ctx-sram

test-ctx: lint-ctx sim-ctx ctx-plant

lint-ctx:
	verilator --lint-only -Wall $(CTX_VLT) $(CTX_RTL) --top-module context_unit

sim-ctx:
	mkdir -p $(CTX_BUILD)
	verilator $(CTX_SIM_FLAGS) -Mdir $(CTX_BUILD)/sim -o tb_context_unit $(CTX_RTL) $(CTX_TB) \
	  > $(CTX_BUILD)/sim_build.log 2>&1 || { tail -30 $(CTX_BUILD)/sim_build.log; exit 1; }
	$(CTX_BUILD)/sim/tb_context_unit +cycles=$(CTX_CYCLES) +verilator+seed+$(CTX_SEED)

# The testbench must fail on a copy of the pipeline that shows clients the
# slot tag kept in item 2.
ctx-plant:
	mkdir -p $(CTX_BUILD)/plant
	sed 's/{13.d0, data_out\[2\]\[50:0\]}/data_out[2]/' rtl/ctx/context_pipeline.sv > $(CTX_BUILD)/plant/context_pipeline.sv
	! cmp -s rtl/ctx/context_pipeline.sv $(CTX_BUILD)/plant/context_pipeline.sv || { echo "plant did not apply"; exit 1; }
	verilator $(CTX_SIM_FLAGS) -Mdir $(CTX_BUILD)/plant/obj -o tb_context_unit \
	  $(filter-out rtl/ctx/context_pipeline.sv,$(CTX_RTL)) $(CTX_BUILD)/plant/context_pipeline.sv $(CTX_TB) \
	  > $(CTX_BUILD)/plant/build.log 2>&1 || { tail -30 $(CTX_BUILD)/plant/build.log; exit 1; }
	if $(CTX_BUILD)/plant/obj/tb_context_unit +cycles=20000 > $(CTX_BUILD)/plant/run.log 2>&1; then \
	  echo "planted tag leak was not detected"; exit 1; \
	else \
	  grep FAIL $(CTX_BUILD)/plant/run.log | head -3; echo "planted tag leak detected"; \
	fi

time-ctx: time-ctx-core time-ctx-sram

time-ctx-core:
	mkdir -p $(CTX_BUILD)
	TMPDIR=/tmp yosys -q -l $(CTX_BUILD)/context_core_synth.log \
	  -p "read_slang $(CTX_RTL) --top context_core; synth_ecp5 -nowidelut -top context_core -json $(CTX_BUILD)/context_core.json; tee -o $(CTX_BUILD)/context_core_stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(CTX_BUILD)/context_core.json \
	  --freq 120 --placer static --report $(CTX_BUILD)/context_core_report.json --log $(CTX_BUILD)/context_core_pnr.log
	python3 tests/ctx/timing_check.py $(CTX_BUILD)/context_core_report.json $(CTX_BUILD)/context_core_stat.txt 120

time-ctx-sram:
	mkdir -p $(CTX_BUILD)
	TMPDIR=/tmp yosys -q -l $(CTX_BUILD)/sram_controller_synth.log \
	  -p "read_slang rtl/walker/secded72.sv rtl/ctx/sram_controller.sv --top sram_controller; synth_ecp5 -nowidelut -top sram_controller -json $(CTX_BUILD)/sram_controller.json; tee -o $(CTX_BUILD)/sram_controller_stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(CTX_BUILD)/sram_controller.json \
	  --freq 167 --placer static --report $(CTX_BUILD)/sram_controller_report.json --log $(CTX_BUILD)/sram_controller_pnr.log
	python3 tests/ctx/timing_check.py $(CTX_BUILD)/sram_controller_report.json $(CTX_BUILD)/sram_controller_stat.txt 167
