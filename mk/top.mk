# Reference model and top-level testbench

# the profile recipe reads PIPESTATUS
SHELL        := /bin/bash
TOP_BUILD    ?= build/top
TOP_SEED     ?= 1
TOP_JOBS     ?= 2
PYTHON       ?= python3
VERILATOR    ?= verilator
TOP_SOURCES  := $(sort $(shell find rtl sim/primitives -name '*.sv' -o -name '*.v' 2>/dev/null))
TOP_RTL      ?= rtl/pkg/zhpf_pkg.sv $(filter-out rtl/pkg/zhpf_pkg.sv,$(filter %_pkg.sv,$(TOP_SOURCES))) \
                $(filter-out %_pkg.sv,$(TOP_SOURCES))
TB_SOURCES   := tb/sim_main.cpp tb/link_end.cpp tb/front_end.cpp tb/cache_model.cpp tb/stand_in.cpp tb/profile.cpp
TB_HEADERS   := $(wildcard tb/*.h)
VERILATOR_FLAGS := --cc --exe --build --timing -j $(TOP_JOBS) --prefix Vdut --pins-inout-enables \
                   -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
                   -CFLAGS "-O2 -std=c++17" -CFLAGS -I$(CURDIR)/tb
TOP_GENERATE := $(PYTHON) tests/top/generate.py
TOP_COMPARE  := $(PYTHON) tests/top/compare.py
TOP_SMOKE    := smoke_mixed
TOP_FULL     := $(shell $(PYTHON) tests/top/generate.py --list full 2>/dev/null)
TOP_LONG     := $(shell $(PYTHON) tests/top/generate.py --list long 2>/dev/null)

.PHONY: test-model test-tb-loopback test-top-smoke test-top test-top-long test-top-seeds test-top-seeds-table test-top-profile test-top-coverage test-top-plant test-top-xcheck test-top-xcheck-plant test-profile-states

# REFERENCE MODEL
test-model:
	PYTHONPATH=model $(PYTHON) -m unittest discover -s model/tests -v
	PYTHONPATH=model $(PYTHON) -m unittest discover -s tests/top -p 'test_*.py' -v

# TESTBENCH AGAINST ITS OWN MODELS
$(TOP_BUILD)/loopback/Vdut: tb/loopback_top.sv $(TB_SOURCES) $(TB_HEADERS)
	mkdir -p $(TOP_BUILD)/loopback
	TMPDIR=/tmp $(VERILATOR) $(VERILATOR_FLAGS) --top-module loopback_top -Mdir $(TOP_BUILD)/loopback/obj \
	  -o ../Vdut tb/loopback_top.sv $(abspath $(TB_SOURCES)) > $(TOP_BUILD)/loopback/build.log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/loopback/build.log; exit 1)

test-tb-loopback: $(TOP_BUILD)/loopback/Vdut
	$(TOP_GENERATE) --loopback --out $(TOP_BUILD)/loopback/cases loopback_good loopback_errors
	for name in loopback_good loopback_errors; do \
	  $(TOP_BUILD)/loopback/Vdut --loopback --seed $(TOP_SEED) --scenario $(TOP_BUILD)/loopback/cases/$$name.script \
	    --out $(TOP_BUILD)/loopback/cases/$$name.observed ; \
	  $(TOP_COMPARE) --loopback $(TOP_BUILD)/loopback/cases/$$name || exit 1; \
	done

# TESTBENCH AGAINST THE ADAPTER
$(TOP_BUILD)/dut/Vdut: $(TOP_RTL) $(TB_SOURCES) $(TB_HEADERS) tb/dut_signals.vlt
	@test -f rtl/top/adapter_top.sv || (echo "FAIL: rtl/top/adapter_top.sv does not exist, the top-level tests cannot run"; exit 1)
	mkdir -p $(TOP_BUILD)/dut
	TMPDIR=/tmp $(VERILATOR) $(VERILATOR_FLAGS) -CFLAGS -DTB_DUT --top-module adapter_top -Mdir $(TOP_BUILD)/dut/obj \
	  -o ../Vdut tb/dut_signals.vlt $(TOP_RTL) $(abspath $(TB_SOURCES)) > $(TOP_BUILD)/dut/build.log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/dut/build.log; exit 1)

define run_top
	$(TOP_GENERATE) --out $(TOP_BUILD)/dut/cases $(1)
	failed=""; for name in $(1); do \
	  timeout $(2) $(TOP_BUILD)/dut/Vdut --seed $(TOP_SEED) --scenario $(TOP_BUILD)/dut/cases/$$name.script \
	    --out $(TOP_BUILD)/dut/cases/$$name.observed; \
	  $(TOP_COMPARE) $(TOP_BUILD)/dut/cases/$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi
endef

test-top-smoke: $(TOP_BUILD)/dut/Vdut
	$(call run_top,$(TOP_SMOKE),600)

test-top: $(TOP_BUILD)/dut/Vdut
	@test -n "$(TOP_FULL)" || (echo "FAIL: no scenario list"; exit 1)
	$(call run_top,$(TOP_FULL),3600)

# Every rate run must print its figures; a run without them fails as well as one that misses.
test-top-long: $(TOP_BUILD)/dut/Vdut
	@test -n "$(TOP_LONG)" || (echo "FAIL: no scenario list"; exit 1)
	$(TOP_GENERATE) --out $(TOP_BUILD)/dut/cases $(TOP_LONG)
	failed=""; rm -f $(TOP_BUILD)/dut/figures.txt; \
	for name in $(TOP_LONG); do \
	  start=$$(date +%s); \
	  timeout 3600 $(TOP_BUILD)/dut/Vdut --seed $(TOP_SEED) --scenario $(TOP_BUILD)/dut/cases/$$name.script \
	    --out $(TOP_BUILD)/dut/cases/$$name.observed; \
	  $(TOP_COMPARE) $(TOP_BUILD)/dut/cases/$$name > $(TOP_BUILD)/dut/cases/$$name.compare || failed="$$failed $$name"; \
	  cat $(TOP_BUILD)/dut/cases/$$name.compare; \
	  grep '^FIGURE ' $(TOP_BUILD)/dut/cases/$$name.compare >> $(TOP_BUILD)/dut/figures.txt \
	    || { echo "FAIL $$name: no figure reported"; failed="$$failed $$name"; }; \
	  echo "FIGURE $$name wall_time $$(( $$(date +%s) - start )) s - met" >> $(TOP_BUILD)/dut/figures.txt; \
	done; \
	echo; echo "Figures ($(TOP_BUILD)/dut/figures.txt):"; column -t $(TOP_BUILD)/dut/figures.txt; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi

# FIGURES OVER SEEDS
# Each seed writes its own scripts, so it draws the written data and the shuffled orders, and the
# testbench's own choices with the start phases of the free-running clocks. A run that crashes,
# times out or leaves a result the table can't read fails the target, as does a missed bound.
SEEDS_BUILD ?= $(TOP_BUILD)/seeds
JOBS        ?= 3

test-top-seeds: $(TOP_BUILD)/dut/Vdut
	@test -n "$(SCENARIOS)" -a -n "$(SEEDS)" || { echo "FAIL: give SCENARIOS and SEEDS"; exit 1; }
	rm -rf $(SEEDS_BUILD)
	for seed in $(SEEDS); do \
	  $(TOP_GENERATE) --seed $$seed --out $(SEEDS_BUILD)/seed$$seed $(SCENARIOS) || exit 1; \
	done
	for seed in $(SEEDS); do for name in $(SCENARIOS); do echo $$seed $$name; done; done \
	  | xargs -P $(JOBS) -L 1 sh -c 'cases=$(SEEDS_BUILD)/seed$$0; \
	      timeout 3600 $(TOP_BUILD)/dut/Vdut --seed $$0 --phases --scenario $$cases/$$1.script --out $$cases/$$1.observed \
	        > $$cases/$$1.log 2>&1; echo $$? > $$cases/$$1.status; echo "seed $$0 $$1: exit $$(cat $$cases/$$1.status)"'
	$(MAKE) --no-print-directory test-top-seeds-table

# the comparison and table again on the runs in place, after a change of the comparator or a bound
test-top-seeds-table:
	@test -n "$(SCENARIOS)" -a -n "$(SEEDS)" || { echo "FAIL: give SCENARIOS and SEEDS"; exit 1; }
	for seed in $(SEEDS); do for name in $(SCENARIOS); do echo $(SEEDS_BUILD)/seed$$seed/$$name; done; done \
	  | xargs -P $(JOBS) -I{} sh -c '$(TOP_COMPARE) {} > {}.compare 2>&1; true'
	$(PYTHON) tests/top/seeds.py $(SEEDS_BUILD) --seeds $(SEEDS) --scenarios $(SCENARIOS) --out $(SEEDS_BUILD)/table.txt

# HANDSHAKE PROFILE
# Port A's unit boundaries and state machines over each scenario's measuring window. The
# scenario's own result is reported but does not stop the profile.
TOP_PROFILE ?= r1_rate_64

test-top-profile: $(TOP_BUILD)/dut/Vdut
	$(TOP_GENERATE) --out $(TOP_BUILD)/dut/cases $(TOP_PROFILE)
	for name in $(TOP_PROFILE); do \
	  timeout 3600 $(TOP_BUILD)/dut/Vdut --seed $(TOP_SEED) --scenario $(TOP_BUILD)/dut/cases/$$name.script \
	    --out $(TOP_BUILD)/dut/cases/$$name.observed --profile $(TOP_BUILD)/dut/cases/$$name.profile \
	    || echo "$$name: the scenario reports errors"; \
	  $(PYTHON) tests/top/profile.py $(TOP_BUILD)/dut/cases/$$name.profile \
	    | tee $(TOP_BUILD)/dut/cases/$$name.profile.txt; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# The profile's state lists against the RTL enumerations. The planted lists must fail: three
# stale ones (the open engine, close engine and chunk reader before their rewrite) and a net
# that the RTL does not have.
test-profile-states:
	$(PYTHON) tests/top/profile_states.py tb/profile.cpp
	@mkdir -p $(TOP_BUILD)
	@for plant in stale_states:differs unknown_net:'no declaration'; do \
	  name=$${plant%%:*}; message=$${plant#*:}; \
	  if $(PYTHON) tests/top/profile_states.py tests/cases/top/profile_$$name.cpp > $(TOP_BUILD)/profile_$$name.log 2>&1; then \
	    cat $(TOP_BUILD)/profile_$$name.log; echo "FAIL: planted profile_$$name passed"; exit 1; fi; \
	  grep -q "$$message" $(TOP_BUILD)/profile_$$name.log \
	    || { cat $(TOP_BUILD)/profile_$$name.log; echo "FAIL: planted profile_$$name failed for another reason"; exit 1; }; \
	  echo "planted profile_$$name caught"; \
	done

# Each reset check, fed a planted fault in what it sees, must fail its run.
test-top-plant: $(TOP_BUILD)/dut/Vdut
	$(TOP_GENERATE) --out $(TOP_BUILD)/dut/cases smoke_mixed reset_pll_core
	for plant in port_valid:smoke_mixed bei_stop:smoke_mixed beo_valid:reset_pll_core sram_select:reset_pll_core; do \
	  name=$${plant%%:*}; case=$${plant##*:}; \
	  if $(TOP_BUILD)/dut/Vdut --scenario $(TOP_BUILD)/dut/cases/$$case.script \
	       --out $(TOP_BUILD)/dut/plant_$$name.observed --plant $$name > /dev/null 2>&1; then \
	    echo "FAIL: planted $$name passed"; exit 1; fi; \
	  grep -q '^error reset_watch' $(TOP_BUILD)/dut/plant_$$name.observed \
	    || { echo "FAIL: planted $$name not caught by the reset checks"; exit 1; }; \
	  echo "planted $$name caught"; \
	done

# LINE COVERAGE
# The smoke and full scenarios run on a build with line coverage, in parallel; a scenario that
# fails its comparison still counts for coverage, one that leaves no coverage file fails the target.
COV_BUILD := $(TOP_BUILD)/cov

$(COV_BUILD)/Vdut: $(TOP_RTL) $(TB_SOURCES) $(TB_HEADERS) tb/dut_signals.vlt
	@test -f rtl/top/adapter_top.sv || (echo "FAIL: rtl/top/adapter_top.sv does not exist"; exit 1)
	mkdir -p $(COV_BUILD)
	TMPDIR=/tmp $(VERILATOR) $(VERILATOR_FLAGS) --coverage-line -CFLAGS -DTB_DUT --top-module adapter_top \
	  -Mdir $(COV_BUILD)/obj -o ../Vdut tb/dut_signals.vlt $(TOP_RTL) $(abspath $(TB_SOURCES)) \
	  > $(COV_BUILD)/build.log 2>&1 || (tail -30 $(COV_BUILD)/build.log; exit 1)

test-top-coverage: $(COV_BUILD)/Vdut
	@test -n "$(TOP_FULL)" || (echo "FAIL: no scenario list"; exit 1)
	rm -rf $(COV_BUILD)/cases
	$(TOP_GENERATE) --out $(COV_BUILD)/cases $(TOP_SMOKE) $(TOP_FULL)
	echo $(TOP_SMOKE) $(TOP_FULL) | tr ' ' '\n' | xargs -P $(TOP_JOBS) -I{} sh -c \
	  'timeout 3600 $(COV_BUILD)/Vdut --seed $(TOP_SEED) --scenario $(COV_BUILD)/cases/{}.script \
	     --out $(COV_BUILD)/cases/{}.observed --coverage $(COV_BUILD)/cases/{}.dat > $(COV_BUILD)/cases/{}.log 2>&1; \
	   $(TOP_COMPARE) $(COV_BUILD)/cases/{} > $(COV_BUILD)/cases/{}.compare 2>&1; true'
	missing=""; for name in $(TOP_SMOKE) $(TOP_FULL); do \
	  test -s $(COV_BUILD)/cases/$$name.dat || missing="$$missing $$name"; \
	  grep -E '^(PASS|FAIL) ' $(COV_BUILD)/cases/$$name.compare || echo "FAIL $$name: no comparison"; \
	done; \
	if [ -n "$$missing" ]; then echo "FAIL: no coverage from:$$missing"; exit 1; fi
	verilator_coverage --write-info $(COV_BUILD)/coverage.info $(COV_BUILD)/cases/*.dat
	$(PYTHON) tests/top/coverage.py $(COV_BUILD)/coverage.info --minimum 90 --uncovered $(COV_BUILD)/uncovered.txt \
	  | tee $(COV_BUILD)/coverage.txt; test $${PIPESTATUS[0]} -eq 0

# FOUR-STATE RESET CHECK
test-top-xcheck:
	@test -f rtl/top/adapter_top.sv || (echo "FAIL: rtl/top/adapter_top.sv does not exist"; exit 1)
	mkdir -p $(TOP_BUILD)/xcheck
	iverilog -g2012 -o $(TOP_BUILD)/xcheck/xcheck.vvp -s xcheck_tb tb/xcheck_tb.sv $(TOP_RTL)
	vvp -n $(TOP_BUILD)/xcheck/xcheck.vvp | tee $(TOP_BUILD)/xcheck/xcheck.log
	grep -q '^XCHECK PASS' $(TOP_BUILD)/xcheck/xcheck.log

# the same harness on a stand-in with an unreset flop must fail
test-top-xcheck-plant:
	mkdir -p $(TOP_BUILD)/xcheck
	iverilog -g2012 -o $(TOP_BUILD)/xcheck/plant.vvp -s xcheck_tb tb/xcheck_tb.sv tests/cases/top/xcheck_unknown.sv
	vvp -n $(TOP_BUILD)/xcheck/plant.vvp > $(TOP_BUILD)/xcheck/plant.log
	grep -q '^XCHECK FAIL' $(TOP_BUILD)/xcheck/plant.log && ! grep -q '^XCHECK PASS' $(TOP_BUILD)/xcheck/plant.log
	@echo "PASS: the four-state check fails on an unknown beo_valid"
