# Smoke test on the synthesized netlist

NETSIM_BUILD := build/netsim
NETSIM_JSON  ?= build/flow/adapter.json
NETSIM_JOBS  ?= 3

# MODELS
# cells_sim.v declares DP16KD only as a black box, so the build reads the two files of models that
# it includes and takes the block RAM from sim/netlist. NO_INCLUDES leaves out the Diamond wrappers,
# whose BB would clash with the project's own model.
NETSIM_CELLS  := $(shell yosys-config --datdir 2>/dev/null)/ecp5
NETSIM_MODELS := $(NETSIM_CELLS)/common_sim.vh $(NETSIM_CELLS)/ccu2c_sim.vh $(wildcard sim/netlist/*.sv sim/primitives/*.sv)

# PLANTED FAULT
# The LUT that drives one bit of the output order queue's input is inverted, which corrupts a
# header or run end of every back-end request that the bit takes part in.
NETSIM_PLANT_NET ?= backend.order_in_data
NETSIM_PLANT_BIT ?= 6

.PHONY: test-netlist-smoke test-netlist-plant

# NETLISTS
$(NETSIM_JSON):
	@echo "FAIL: $@ does not exist, run make synth first"; exit 1

$(NETSIM_BUILD)/netlist/adapter_netlist.v: $(NETSIM_JSON) flow/netlist.tcl
	mkdir -p $(@D)
	NETSIM_JSON=$(NETSIM_JSON) NETSIM_NETLIST=$@ yosys -q -l $(@D)/netlist.log -c flow/netlist.tcl

$(NETSIM_BUILD)/plant/adapter.json: $(NETSIM_JSON) scripts/netlist_plant.py
	mkdir -p $(@D)
	python3 scripts/netlist_plant.py --json $(NETSIM_JSON) --net $(NETSIM_PLANT_NET) --bit $(NETSIM_PLANT_BIT) --out $@

$(NETSIM_BUILD)/plant/adapter_netlist.v: $(NETSIM_BUILD)/plant/adapter.json flow/netlist.tcl
	NETSIM_JSON=$< NETSIM_NETLIST=$@ yosys -q -l $(@D)/netlist.log -c flow/netlist.tcl

# TESTBENCH
# The netlist's C++ is about 275 MB, which gcc compiles at -O0 in about 4 minutes and at -O1 in
# about 13 on the shared machine. The slower model costs under a minute on smoke_mixed.
NETSIM_OPT ?= -O0

$(NETSIM_BUILD)/%/Vdut: $(NETSIM_BUILD)/%/adapter_netlist.v $(NETSIM_MODELS) $(wildcard tb/*.cpp tb/*.h) tb/netlist_signals.vlt
	TMPDIR=/tmp $(VERILATOR) $(VERILATOR_FLAGS) --build-jobs $(NETSIM_JOBS) -CFLAGS "$(NETSIM_OPT) -DTB_NETLIST" \
	  +define+NO_INCLUDES \
	  --top-module adapter_top -Mdir $(@D)/obj -o ../Vdut tb/netlist_signals.vlt $(NETSIM_MODELS) $< \
	  $(abspath $(TB_SOURCES)) > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

# SMOKE TEST
# The planted netlist must fail its comparison after a complete run, and the netlist must pass.
# Synthesis is brought up to date first, so the netlist always follows the RTL.
test-netlist-plant: $(NETSIM_BUILD)/plant/Vdut
	$(TOP_GENERATE) --out $(NETSIM_BUILD)/plant/cases $(TOP_SMOKE)
	timeout 1800 $(NETSIM_BUILD)/plant/Vdut --seed $(TOP_SEED) --scenario $(NETSIM_BUILD)/plant/cases/$(TOP_SMOKE).script \
	  --out $(NETSIM_BUILD)/plant/cases/$(TOP_SMOKE).observed > $(NETSIM_BUILD)/plant/run.log 2>&1; \
	status=$$?; test $$status -le 1 || { cat $(NETSIM_BUILD)/plant/run.log; echo "FAIL: the planted netlist's run ended with status $$status"; exit 1; }
	grep -q '^end ' $(NETSIM_BUILD)/plant/cases/$(TOP_SMOKE).observed \
	  || { echo "FAIL: the planted netlist's run left no end line"; exit 1; }
	if $(TOP_COMPARE) $(NETSIM_BUILD)/plant/cases/$(TOP_SMOKE) > $(NETSIM_BUILD)/plant/compare.txt; then \
	  cat $(NETSIM_BUILD)/plant/compare.txt; echo "FAIL: the planted netlist passed $(TOP_SMOKE)"; exit 1; fi
	grep -v '^  protocol' $(NETSIM_BUILD)/plant/compare.txt | head -8
	@echo "PASS: the planted netlist fails $(TOP_SMOKE)"

test-netlist-smoke:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory $(NETSIM_BUILD)/netlist/Vdut test-netlist-plant
	$(TOP_GENERATE) --out $(NETSIM_BUILD)/netlist/cases $(TOP_SMOKE)
	timeout 1800 $(NETSIM_BUILD)/netlist/Vdut --seed $(TOP_SEED) --scenario $(NETSIM_BUILD)/netlist/cases/$(TOP_SMOKE).script \
	  --out $(NETSIM_BUILD)/netlist/cases/$(TOP_SMOKE).observed
	$(TOP_COMPARE) $(NETSIM_BUILD)/netlist/cases/$(TOP_SMOKE)
