CTX_BUILD := build/ctx
CTX_RTL := rtl/walker/secded72_pkg.sv rtl/walker/secded72.sv rtl/ctx/ctx_async_fifo.sv rtl/ctx/sram_controller.sv rtl/ctx/pool_allocator.sv \
  rtl/ctx/chunk_reader.sv rtl/ctx/context_intake.sv rtl/ctx/context_pipeline.sv rtl/ctx/context_core.sv rtl/ctx/context_unit.sv
CTX_VLT := rtl/ctx/ctx.vlt
CTX_TB := sim/primitives/BB.sv sim/primitives/ODDRX1F.sv rtl/io/sram_io.sv tests/ctx/zbt_sram_model.sv \
  tests/ctx/tb_context_unit.sv
CTX_SIM_FLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  -Wno-INITIALDLY --top-module tb_context_unit
CTX_CYCLES ?= 300000
CTX_SEED ?= 1

.PHONY: test-ctx lint-ctx sim-ctx ctx-plant time-ctx time-ctx-core time-ctx-sram time-ctx-unit

test-ctx: lint-ctx sim-ctx ctx-plant

lint-ctx:
	verilator --lint-only -Wall $(CTX_VLT) $(CTX_RTL) --top-module context_unit

sim-ctx:
	mkdir -p $(CTX_BUILD)
	verilator $(CTX_SIM_FLAGS) -Mdir $(CTX_BUILD)/sim -o tb_context_unit $(CTX_RTL) $(CTX_TB) \
	  > $(CTX_BUILD)/sim_build.log 2>&1 || { tail -30 $(CTX_BUILD)/sim_build.log; exit 1; }
	$(CTX_BUILD)/sim/tb_context_unit +cycles=$(CTX_CYCLES) +verilator+seed+$(CTX_SEED)

# PLANTED BUGS
# Each sim-ctx-plant-NAME target runs the testbench on a copy of the pipeline
# with one bug planted, and must fail. ctx-plant passes only if every one fails.
#   tag: the slot tag leaks into item 1 bits [63:52] of every response
#   writeback: a write hit or an open leaves the slot clean, so evictions drop the write
#   head: the chunk reader refills its buffer head while the walker holds it
#   closefill: a close of an uncached context goes through the miss engine
#   listspare: a list write is taken only while its first register will be empty
#   sparehold: a list write waiting in the spare register is lost when the first is not granted
#   parkedctx: a request for a context in the fill table is decided in C
#   parkedread: a read hit leaves ahead of a parked read of its client
#   fillskip: a fill item overwrites the item its parked write stored
CTX_PLANTS := tag writeback head closefill listspare sparehold parkedctx parkedread fillskip
CTX_PLANT_tag := s/data_out\[1\]\[63:0\] & {64{rsp_load_mask\[1\]}}/{tag_out[11:0], data_out[1][51:0]} \& {64{rsp_load_mask[1]}}/
CTX_PLANT_writeback := s/tag_write_data = {1'b1, c_ctx};/tag_write_data = {1'b0, c_ctx};/
CTX_PLANT_head := s/assign fetch = write_pointer != read_pointer && (!fetched_valid || consume);/assign fetch = write_pointer != read_pointer;/
CTX_PLANT_FILE_head := rtl/ctx/chunk_reader.sv
CTX_PLANT_closefill := s/!hit \&\& c_op == OP_CLOSE;/!hit \&\& 1'b0;/;s/!hit \&\& c_op != OP_CLOSE;/!hit;/

CTX_PLANT_listspare := s/list_write_ready <= ~(list_held_next \& list_spare_next);/list_write_ready <= ~list_held_next;/
CTX_PLANT_FILE_listspare := rtl/ctx/context_core.sv
CTX_PLANT_sparehold := s/list_spare_next\[p\] = (list_spare\[p\] \&\& !list_head_free\[p\]) || list_to_spare\[p\];/list_spare_next[p] = list_to_spare[p];/
CTX_PLANT_FILE_sparehold := rtl/ctx/context_core.sv

CTX_PLANT_parkedctx := s/fill_ctx\[k\] == c_ctx\(_next\)\?/1'b0/
CTX_PLANT_parkedread := s/(fill_read\[k\] \&\& c_op\(_next\)\? == OP_READ \&\& fill_client\[k\] == c_client\(_next\)\?)/1'b0/
CTX_PLANT_fillskip := s/^  assign return_skip = .*/  assign return_skip = 1'b0;/

ctx_plant_file = $(or $(CTX_PLANT_FILE_$*),rtl/ctx/context_pipeline.sv)

sim-ctx-plant-%:
	mkdir -p $(CTX_BUILD)/plant_$*
	rm -f $(CTX_BUILD)/plant_$*/run.log
	sed "$(CTX_PLANT_$*)" $(ctx_plant_file) > $(CTX_BUILD)/plant_$*/$(notdir $(ctx_plant_file))
	! cmp -s $(ctx_plant_file) $(CTX_BUILD)/plant_$*/$(notdir $(ctx_plant_file)) || { echo "plant $* did not apply"; exit 1; }
	verilator $(CTX_SIM_FLAGS) -Mdir $(CTX_BUILD)/plant_$*/obj -o tb_context_unit \
	  $(filter-out $(ctx_plant_file),$(CTX_RTL)) $(CTX_BUILD)/plant_$*/$(notdir $(ctx_plant_file)) $(CTX_TB) \
	  > $(CTX_BUILD)/plant_$*/build.log 2>&1 || { tail -30 $(CTX_BUILD)/plant_$*/build.log; exit 1; }
	$(CTX_BUILD)/plant_$*/obj/tb_context_unit +cycles=20000 +verilator+seed+$(CTX_SEED) > $(CTX_BUILD)/plant_$*/run.log 2>&1 \
	  || { grep -m3 FAIL $(CTX_BUILD)/plant_$*/run.log; exit 1; }

# A plant counts as caught only if its testbench ran and reported a failure;
# one that does not apply or build leaves no run log and fails this target.
ctx-plant:
	@for plant in $(CTX_PLANTS); do \
	  if $(MAKE) --no-print-directory -s -f mk/ctx.mk sim-ctx-plant-$$plant; then \
	    echo "planted $$plant bug NOT detected"; exit 1; \
	  elif grep -q "context unit testbench failed" $(CTX_BUILD)/plant_$$plant/run.log 2>/dev/null; then \
	    echo "planted $$plant bug detected"; \
	  else echo "planted $$plant bug could not be run"; exit 1; fi; \
	done

SEED ?= 1

time-ctx: time-ctx-core time-ctx-sram time-ctx-unit

$(CTX_BUILD)/context_core.json: $(CTX_RTL)
	mkdir -p $(CTX_BUILD)
	TMPDIR=/tmp yosys -q -l $(CTX_BUILD)/context_core_synth.log \
	  -p "read_slang $(CTX_RTL) --top context_core; synth_ecp5 -nowidelut -top context_core -json $@; tee -o $(CTX_BUILD)/context_core_stat.txt stat"

time-ctx-core: $(CTX_BUILD)/context_core.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $< \
	  --freq 120 --placer static --seed $(SEED) --report $(CTX_BUILD)/context_core_report_$(SEED).json --log $(CTX_BUILD)/context_core_pnr_$(SEED).log
	python3 tests/ctx/timing_check.py $(CTX_BUILD)/context_core_report_$(SEED).json $(CTX_BUILD)/context_core_stat.txt 120

$(CTX_BUILD)/sram_controller.json: rtl/walker/secded72_pkg.sv rtl/walker/secded72.sv rtl/ctx/sram_controller.sv
	mkdir -p $(CTX_BUILD)
	TMPDIR=/tmp yosys -q -l $(CTX_BUILD)/sram_controller_synth.log \
	  -p "read_slang $^ --top sram_controller; synth_ecp5 -nowidelut -top sram_controller -json $@; tee -o $(CTX_BUILD)/sram_controller_stat.txt stat"

time-ctx-sram: $(CTX_BUILD)/sram_controller.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $< \
	  --freq 167 --placer static --seed $(SEED) --report $(CTX_BUILD)/sram_controller_report_$(SEED).json --log $(CTX_BUILD)/sram_controller_pnr_$(SEED).log
	python3 tests/ctx/timing_check.py $(CTX_BUILD)/sram_controller_report_$(SEED).json $(CTX_BUILD)/sram_controller_stat.txt 167

# The whole unit, with the crossing FIFOs between the two domains, each clock at its own target.
$(CTX_BUILD)/context_unit.json: $(CTX_RTL)
	mkdir -p $(CTX_BUILD)
	TMPDIR=/tmp yosys -q -l $(CTX_BUILD)/context_unit_synth.log \
	  -p "read_slang $(CTX_RTL) --top context_unit; synth_ecp5 -nowidelut -top context_unit -json $@; tee -o $(CTX_BUILD)/context_unit_stat.txt stat"

time-ctx-unit: $(CTX_BUILD)/context_unit.json tests/ctx/clocks_context_unit.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $< \
	  --pre-pack tests/ctx/clocks_context_unit.py --placer static --seed $(SEED) \
	  --report $(CTX_BUILD)/context_unit_report_$(SEED).json --log $(CTX_BUILD)/context_unit_pnr_$(SEED).log
	python3 tests/ctx/timing_check.py $(CTX_BUILD)/context_unit_report_$(SEED).json $(CTX_BUILD)/context_unit_stat.txt \
	  clk=120,clk_sram=167
