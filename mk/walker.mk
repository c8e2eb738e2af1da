WALKER_BUILD := build/walker
WALKER_RTL := rtl/pkg/zhpf_pkg.sv rtl/walker/secded72_pkg.sv rtl/walker/secded72.sv rtl/walker/walker_lane.sv rtl/walker/walker_port.sv
WALKER_VLT := rtl/walker/walker.vlt
WALKER_SIM_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Itests/walker
WALKER_EPOCHS ?= 60
WALKER_SEED ?= 1

.PHONY: test-walker lint-walker walker-plant time-walker time-walker-lane time-walker-port

test-walker: lint-walker walker-plant
	mkdir -p $(WALKER_BUILD)
	verilator $(WALKER_SIM_FLAGS) --top-module secded72_tb -Mdir $(WALKER_BUILD)/secded -o secded72_tb \
	  rtl/walker/secded72_pkg.sv rtl/walker/secded72.sv tests/walker/secded72_tb.sv
	$(WALKER_BUILD)/secded/secded72_tb
	verilator $(WALKER_SIM_FLAGS) --top-module walker_tb -Mdir $(WALKER_BUILD)/sim -o walker_tb \
	  $(WALKER_VLT) $(WALKER_RTL) tests/walker/walker_tb.sv
	$(WALKER_BUILD)/sim/walker_tb +epochs=$(WALKER_EPOCHS) +verilator+seed+$(WALKER_SEED)

lint-walker:
	verilator --lint-only -Wall $(WALKER_VLT) $(WALKER_RTL) --top-module walker_port
	TMPDIR=/tmp yosys -q -p "read_slang $(WALKER_RTL) --top walker_port"

# The testbench must fail on a copy of the lane that forgets the trailer word
# when it rebuilds start offsets.
walker-plant:
	mkdir -p $(WALKER_BUILD)/plant
	sed 's/m_start + 19.(f1_length) + 19.d2;/m_start + 19'"'"'(f1_length) + 19'"'"'d1;/' rtl/walker/walker_lane.sv \
	  > $(WALKER_BUILD)/plant/walker_lane.sv
	! cmp -s rtl/walker/walker_lane.sv $(WALKER_BUILD)/plant/walker_lane.sv || { echo "plant did not apply"; exit 1; }
	verilator $(WALKER_SIM_FLAGS) --top-module walker_tb -Mdir $(WALKER_BUILD)/plant/obj -o walker_tb \
	  $(WALKER_VLT) rtl/pkg/zhpf_pkg.sv rtl/walker/secded72_pkg.sv rtl/walker/secded72.sv $(WALKER_BUILD)/plant/walker_lane.sv \
	  rtl/walker/walker_port.sv tests/walker/walker_tb.sv > $(WALKER_BUILD)/plant/build.log 2>&1 \
	  || { cat $(WALKER_BUILD)/plant/build.log; exit 1; }
	if $(WALKER_BUILD)/plant/obj/walker_tb +epochs=5 > $(WALKER_BUILD)/plant/run.log 2>&1; then \
	  echo "planted start-offset bug was not detected"; exit 1; \
	else \
	  grep FAIL $(WALKER_BUILD)/plant/run.log | head -3; echo "planted start-offset bug detected"; \
	fi

time-walker: time-walker-lane time-walker-port

time-walker-lane:
	mkdir -p $(WALKER_BUILD)
	TMPDIR=/tmp yosys -q -l $(WALKER_BUILD)/walker_lane_synth.log \
	  -p "read_slang $(filter-out rtl/walker/walker_port.sv,$(WALKER_RTL)) --top walker_lane; synth_ecp5 -nowidelut -top walker_lane -json $(WALKER_BUILD)/walker_lane.json; tee -o $(WALKER_BUILD)/walker_lane_stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(WALKER_BUILD)/walker_lane.json \
	  --freq 120 --placer static --report $(WALKER_BUILD)/walker_lane_report.json --log $(WALKER_BUILD)/walker_lane_pnr.log
	python3 tests/walker/timing_check.py $(WALKER_BUILD)/walker_lane_report.json walker_lane 120

time-walker-port:
	mkdir -p $(WALKER_BUILD)
	TMPDIR=/tmp yosys -q -l $(WALKER_BUILD)/walker_port_synth.log \
	  -p "read_slang $(WALKER_RTL) --top walker_port; synth_ecp5 -nowidelut -top walker_port -json $(WALKER_BUILD)/walker_port.json; tee -o $(WALKER_BUILD)/walker_port_stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(WALKER_BUILD)/walker_port.json \
	  --freq 120 --placer static --report $(WALKER_BUILD)/walker_port_report.json --log $(WALKER_BUILD)/walker_port_pnr.log
	python3 tests/walker/timing_check.py $(WALKER_BUILD)/walker_port_report.json walker_port 120
