WALKER_BUILD := build/walker
WALKER_RTL := rtl/pkg/zhpf_pkg.sv rtl/walker/secded72_pkg.sv rtl/walker/secded72.sv rtl/walker/walker_skid.sv rtl/walker/walker_lane.sv rtl/walker/walker_port.sv
WALKER_VLT := rtl/walker/walker.vlt
WALKER_SIM_FLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Itests/walker
WALKER_EPOCHS ?= 60
WALKER_SEED ?= 1

.PHONY: test-walker lint-walker walker-plant walker-end-plant walker-rate-plant walker-drop-plant walker-chunk-plant \
  walker-context-plant walker-hand-plant walker-room-plant pack-walker time-walker

test-walker: lint-walker walker-plant walker-end-plant walker-drop-plant walker-chunk-plant walker-context-plant \
  walker-hand-plant walker-room-plant
	mkdir -p $(WALKER_BUILD)
	verilator $(WALKER_SIM_FLAGS) --top-module secded72_tb -Mdir $(WALKER_BUILD)/secded -o secded72_tb \
	  rtl/walker/secded72_pkg.sv rtl/walker/secded72.sv tests/walker/secded72_tb.sv
	$(WALKER_BUILD)/secded/secded72_tb
	verilator $(WALKER_SIM_FLAGS) --top-module walker_tb -Mdir $(WALKER_BUILD)/sim -o walker_tb \
	  $(WALKER_VLT) $(WALKER_RTL) tests/walker/walker_tb.sv
	$(WALKER_BUILD)/sim/walker_tb +epochs=$(WALKER_EPOCHS) +verilator+seed+$(WALKER_SEED)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) walker-rate-plant

lint-walker:
	verilator --lint-only -Wall $(WALKER_VLT) $(WALKER_RTL) --top-module walker_port
	TMPDIR=/tmp yosys -q -p "read_slang $(WALKER_RTL) --top walker_port"

# The testbench must fail on a copy of the walker that forgets the trailer word
# when it rebuilds start offsets.
walker-plant:
	mkdir -p $(WALKER_BUILD)/plant
	sed 's/m_start + 19.(f1_length) + 19.d2;/m_start + 19'"'"'(f1_length) + 19'"'"'d1;/' rtl/walker/walker_lane.sv \
	  > $(WALKER_BUILD)/plant/walker_lane.sv
	! cmp -s rtl/walker/walker_lane.sv $(WALKER_BUILD)/plant/walker_lane.sv || { echo "plant did not apply"; exit 1; }
	verilator $(WALKER_SIM_FLAGS) --top-module walker_tb -Mdir $(WALKER_BUILD)/plant/obj -o walker_tb \
	  $(WALKER_VLT) rtl/pkg/zhpf_pkg.sv rtl/walker/secded72_pkg.sv rtl/walker/secded72.sv rtl/walker/walker_skid.sv $(WALKER_BUILD)/plant/walker_lane.sv \
	  rtl/walker/walker_port.sv tests/walker/walker_tb.sv > $(WALKER_BUILD)/plant/build.log 2>&1 \
	  || { cat $(WALKER_BUILD)/plant/build.log; exit 1; }
	if $(WALKER_BUILD)/plant/obj/walker_tb +epochs=5 > $(WALKER_BUILD)/plant/run.log 2>&1; then \
	  echo "planted start-offset bug was not detected"; exit 1; \
	else \
	  grep FAIL $(WALKER_BUILD)/plant/run.log | head -3; echo "planted start-offset bug detected"; \
	fi

# The testbench must fail on a copy of the walker that never looks at the next
# chunk's first descriptor, so a command ending at a chunk's end goes unmarked.
walker-end-plant:
	mkdir -p $(WALKER_BUILD)/end_plant
	sed 's/(ev_at_end \&\& ev_next_known \&\& found_head)/1'"'"'b0/' rtl/walker/walker_lane.sv \
	  > $(WALKER_BUILD)/end_plant/walker_lane.sv
	! cmp -s rtl/walker/walker_lane.sv $(WALKER_BUILD)/end_plant/walker_lane.sv || { echo "plant did not apply"; exit 1; }
	verilator $(WALKER_SIM_FLAGS) --top-module walker_tb -Mdir $(WALKER_BUILD)/end_plant/obj -o walker_tb \
	  $(WALKER_VLT) rtl/pkg/zhpf_pkg.sv rtl/walker/secded72_pkg.sv rtl/walker/secded72.sv rtl/walker/walker_skid.sv \
	  $(WALKER_BUILD)/end_plant/walker_lane.sv rtl/walker/walker_port.sv tests/walker/walker_tb.sv \
	  > $(WALKER_BUILD)/end_plant/build.log 2>&1 || { cat $(WALKER_BUILD)/end_plant/build.log; exit 1; }
	if $(WALKER_BUILD)/end_plant/obj/walker_tb +epochs=5 > $(WALKER_BUILD)/end_plant/run.log 2>&1; then \
	  echo "planted command-end bug was not detected"; exit 1; \
	elif grep -q "FAIL ctx" $(WALKER_BUILD)/end_plant/run.log; then \
	  grep "FAIL ctx" $(WALKER_BUILD)/end_plant/run.log | head -3; echo "planted command-end bug detected"; \
	else \
	  cat $(WALKER_BUILD)/end_plant/run.log; exit 1; \
	fi

# The testbench must fail on a copy of the walker that clears all 16 entries'
# sets of a dropped line, however few chunks it has.
walker-drop-plant:
	mkdir -p $(WALKER_BUILD)/drop_plant
	sed 's/assign entries_read = line_entries.*;/assign entries_read = 16'"'"'hFFFF;/' rtl/walker/walker_lane.sv \
	  > $(WALKER_BUILD)/drop_plant/walker_lane.sv
	! cmp -s rtl/walker/walker_lane.sv $(WALKER_BUILD)/drop_plant/walker_lane.sv || { echo "plant did not apply"; exit 1; }
	verilator $(WALKER_SIM_FLAGS) --top-module walker_tb -Mdir $(WALKER_BUILD)/drop_plant/obj -o walker_tb \
	  $(WALKER_VLT) rtl/pkg/zhpf_pkg.sv rtl/walker/secded72_pkg.sv rtl/walker/secded72.sv rtl/walker/walker_skid.sv \
	  $(WALKER_BUILD)/drop_plant/walker_lane.sv rtl/walker/walker_port.sv tests/walker/walker_tb.sv \
	  > $(WALKER_BUILD)/drop_plant/build.log 2>&1 || { cat $(WALKER_BUILD)/drop_plant/build.log; exit 1; }
	if $(WALKER_BUILD)/drop_plant/obj/walker_tb +epochs=0 > $(WALKER_BUILD)/drop_plant/run.log 2>&1; then \
	  echo "planted slow drop was not detected"; exit 1; \
	elif grep -q "FAIL drop of ctx" $(WALKER_BUILD)/drop_plant/run.log; then \
	  grep "FAIL drop of ctx" $(WALKER_BUILD)/drop_plant/run.log | head -3; echo "planted slow drop detected"; \
	else \
	  cat $(WALKER_BUILD)/drop_plant/run.log; exit 1; \
	fi

# The testbench must fail on a copy of the port whose chunk data buffer takes
# a beat every other cycle.
walker-chunk-plant:
	mkdir -p $(WALKER_BUILD)/chunk_plant
	sed 's/walker_skid #(.WIDTH(66)) u_data_skid/walker_skid #(.WIDTH(66), .FULL_RATE(1'"'"'b0)) u_data_skid/' \
	  rtl/walker/walker_port.sv > $(WALKER_BUILD)/chunk_plant/walker_port.sv
	! cmp -s rtl/walker/walker_port.sv $(WALKER_BUILD)/chunk_plant/walker_port.sv || { echo "plant did not apply"; exit 1; }
	verilator $(WALKER_SIM_FLAGS) --top-module walker_tb -Mdir $(WALKER_BUILD)/chunk_plant/obj -o walker_tb \
	  $(WALKER_VLT) rtl/pkg/zhpf_pkg.sv rtl/walker/secded72_pkg.sv rtl/walker/secded72.sv rtl/walker/walker_skid.sv \
	  rtl/walker/walker_lane.sv $(WALKER_BUILD)/chunk_plant/walker_port.sv tests/walker/walker_tb.sv \
	  > $(WALKER_BUILD)/chunk_plant/build.log 2>&1 || { cat $(WALKER_BUILD)/chunk_plant/build.log; exit 1; }
	if $(WALKER_BUILD)/chunk_plant/obj/walker_tb +epochs=0 > $(WALKER_BUILD)/chunk_plant/run.log 2>&1; then \
	  echo "planted half-rate chunk input was not detected"; exit 1; \
	elif grep -q "FAIL chunk beats" $(WALKER_BUILD)/chunk_plant/run.log; then \
	  grep "FAIL chunk beats" $(WALKER_BUILD)/chunk_plant/run.log | head -3; echo "planted half-rate chunk input detected"; \
	else \
	  cat $(WALKER_BUILD)/chunk_plant/run.log; exit 1; \
	fi

# The testbench must fail on a copy of the walker that trusts the context
# table without checking the line's own context.
walker-context-plant:
	mkdir -p $(WALKER_BUILD)/context_plant
	sed 's/assign route_hit = line_valid.line_match. .. (compare_line_new ? m_ctx == rq_ctx : compare_line_ctx == rq_ctx);/assign route_hit = line_valid[line_match];/' \
	  rtl/walker/walker_lane.sv > $(WALKER_BUILD)/context_plant/walker_lane.sv
	! cmp -s rtl/walker/walker_lane.sv $(WALKER_BUILD)/context_plant/walker_lane.sv || { echo "plant did not apply"; exit 1; }
	verilator $(WALKER_SIM_FLAGS) --top-module walker_tb -Mdir $(WALKER_BUILD)/context_plant/obj -o walker_tb \
	  $(WALKER_VLT) rtl/pkg/zhpf_pkg.sv rtl/walker/secded72_pkg.sv rtl/walker/secded72.sv rtl/walker/walker_skid.sv \
	  $(WALKER_BUILD)/context_plant/walker_lane.sv rtl/walker/walker_port.sv tests/walker/walker_tb.sv \
	  > $(WALKER_BUILD)/context_plant/build.log 2>&1 || { cat $(WALKER_BUILD)/context_plant/build.log; exit 1; }
	if $(WALKER_BUILD)/context_plant/obj/walker_tb +epochs=5 > $(WALKER_BUILD)/context_plant/run.log 2>&1; then \
	  echo "planted unchecked context table was not detected"; exit 1; \
	elif grep -q "FAIL" $(WALKER_BUILD)/context_plant/run.log; then \
	  grep "FAIL" $(WALKER_BUILD)/context_plant/run.log | head -3; echo "planted unchecked context table detected"; \
	else \
	  cat $(WALKER_BUILD)/context_plant/run.log; exit 1; \
	fi

# The testbench must fail on a copy of the walker whose line hand stays where it is,
# so that every eviction takes the same line.
walker-hand-plant:
	mkdir -p $(WALKER_BUILD)/hand_plant
	sed 's/line_hand <= victim_q + 5.d1;/line_hand <= line_hand;/' rtl/walker/walker_lane.sv \
	  > $(WALKER_BUILD)/hand_plant/walker_lane.sv
	! cmp -s rtl/walker/walker_lane.sv $(WALKER_BUILD)/hand_plant/walker_lane.sv || { echo "plant did not apply"; exit 1; }
	verilator $(WALKER_SIM_FLAGS) --top-module walker_tb -Mdir $(WALKER_BUILD)/hand_plant/obj -o walker_tb \
	  $(WALKER_VLT) rtl/pkg/zhpf_pkg.sv rtl/walker/secded72_pkg.sv rtl/walker/secded72.sv rtl/walker/walker_skid.sv \
	  $(WALKER_BUILD)/hand_plant/walker_lane.sv rtl/walker/walker_port.sv tests/walker/walker_tb.sv \
	  > $(WALKER_BUILD)/hand_plant/build.log 2>&1 || { cat $(WALKER_BUILD)/hand_plant/build.log; exit 1; }
	if $(WALKER_BUILD)/hand_plant/obj/walker_tb +epochs=0 > $(WALKER_BUILD)/hand_plant/run.log 2>&1; then \
	  echo "planted still line hand was not detected"; exit 1; \
	elif grep -q "FAIL line hand" $(WALKER_BUILD)/hand_plant/run.log; then \
	  grep "FAIL line hand" $(WALKER_BUILD)/hand_plant/run.log | head -3; echo "planted still line hand detected"; \
	else \
	  cat $(WALKER_BUILD)/hand_plant/run.log; exit 1; \
	fi

# Three copies that bring back what used to empty a lane's room, each of which the
# directed phases must catch with the message given:
#   broadcast: every walker takes every drop, whatever its lane
#   parkdrop: any parked request holds every drop of its walker
#   fillwait: a request that meets its own list's fill reads the chunk anyway
WALKER_ROOM_PLANTS := broadcast parkdrop fillwait
WALKER_PLANT_broadcast := s/l_drop_valid\[k\] = drop_in_valid \&\& walker_of(drop_in_lane) == walker_t'(k);/l_drop_valid[k] = drop_in_valid;/
WALKER_PLANT_FILE_broadcast := rtl/walker/walker_port.sv
WALKER_PLANT_MESSAGE_broadcast := lowered the room of lanes 2 and 3
WALKER_PLANT_parkdrop := s/(parked \&\& park_ctx == [a-z_]*)/parked/g
WALKER_PLANT_MESSAGE_parkdrop := beside a parked miss took
WALKER_PLANT_fillwait := s/fill_for_request <= (m_state/fill_for_request <= 1'b0 \&\& (m_state/
WALKER_PLANT_MESSAGE_fillwait := met their own fill

walker_plant_file = $(or $(WALKER_PLANT_FILE_$*),rtl/walker/walker_lane.sv)

walker-room-plant: $(addprefix walker-room-plant-,$(WALKER_ROOM_PLANTS))

walker-room-plant-%:
	mkdir -p $(WALKER_BUILD)/room_plant_$*
	sed "$(WALKER_PLANT_$*)" $(walker_plant_file) > $(WALKER_BUILD)/room_plant_$*/$(notdir $(walker_plant_file))
	! cmp -s $(walker_plant_file) $(WALKER_BUILD)/room_plant_$*/$(notdir $(walker_plant_file)) \
	  || { echo "plant $* did not apply"; exit 1; }
	verilator $(WALKER_SIM_FLAGS) --top-module walker_tb -Mdir $(WALKER_BUILD)/room_plant_$*/obj -o walker_tb \
	  $(WALKER_VLT) $(filter-out $(walker_plant_file),$(WALKER_RTL)) $(WALKER_BUILD)/room_plant_$*/$(notdir $(walker_plant_file)) \
	  tests/walker/walker_tb.sv > $(WALKER_BUILD)/room_plant_$*/build.log 2>&1 \
	  || { cat $(WALKER_BUILD)/room_plant_$*/build.log; exit 1; }
	if $(WALKER_BUILD)/room_plant_$*/obj/walker_tb +epochs=0 > $(WALKER_BUILD)/room_plant_$*/run.log 2>&1; then \
	  echo "planted $* was not detected"; exit 1; \
	elif grep -q "FAIL.*$(WALKER_PLANT_MESSAGE_$*)" $(WALKER_BUILD)/room_plant_$*/run.log; then \
	  grep "FAIL.*$(WALKER_PLANT_MESSAGE_$*)" $(WALKER_BUILD)/room_plant_$*/run.log | head -2; echo "planted $* detected"; \
	else \
	  cat $(WALKER_BUILD)/room_plant_$*/run.log; exit 1; \
	fi

# The rate check must fail when the needed frame rate is set above what the walkers reach.
walker-rate-plant:
	if $(WALKER_BUILD)/sim/walker_tb +epochs=0 +need_frames=4.0 > $(WALKER_BUILD)/rate_plant.log 2>&1; then \
	  echo "raised frame rate was not flagged"; exit 1; \
	elif grep -q "FAIL rate run below" $(WALKER_BUILD)/rate_plant.log; then \
	  grep "FAIL rate run below" $(WALKER_BUILD)/rate_plant.log; echo "raised frame rate flagged"; \
	else \
	  cat $(WALKER_BUILD)/rate_plant.log; exit 1; \
	fi

# The netlist is shared by the seeds, so two seeds can be placed at once once it exists.
$(WALKER_BUILD)/walker_port.json: $(WALKER_RTL)
	mkdir -p $(WALKER_BUILD)
	TMPDIR=/tmp yosys -q -l $(WALKER_BUILD)/walker_port_synth.log \
	  -p "read_slang $(WALKER_RTL) --top walker_port; synth_ecp5 -nowidelut -top walker_port -json $@.tmp; tee -o $(WALKER_BUILD)/walker_port_stat.txt stat"
	mv $@.tmp $@

# cells after packing, before placement
pack-walker: $(WALKER_BUILD)/walker_port.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $< --pack-only \
	  --log $(WALKER_BUILD)/walker_port_pack.log > /dev/null 2>&1
	grep -E "TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD" $(WALKER_BUILD)/walker_port_pack.log

# nextpnr exits non-zero when it misses the 120 MHz goal. The report is removed
# first, so the check fails on a run that wrote none.
SEED ?= 1

time-walker: $(WALKER_BUILD)/walker_port.json
	rm -f $(WALKER_BUILD)/walker_port_report_seed$(SEED).json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $< \
	  --freq 120 --placer static --seed $(SEED) --report $(WALKER_BUILD)/walker_port_report_seed$(SEED).json \
	  --log $(WALKER_BUILD)/walker_port_pnr_seed$(SEED).log \
	  || echo "nextpnr failed or missed 120 MHz; the report decides"
	python3 tests/walker/timing_check.py $(WALKER_BUILD)/walker_port_report_seed$(SEED).json walker_port 120 90
