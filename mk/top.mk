# Reference model and top-level testbench

TOP_BUILD    ?= build/top
TOP_SEED     ?= 1
TOP_JOBS     ?= 2
PYTHON       ?= python3
VERILATOR    ?= verilator
TOP_SOURCES  := $(sort $(shell find rtl sim/primitives -name '*.sv' -o -name '*.v' 2>/dev/null))
TOP_RTL      ?= rtl/pkg/zhpf_pkg.sv $(filter-out rtl/pkg/zhpf_pkg.sv,$(filter %_pkg.sv,$(TOP_SOURCES))) \
                $(filter-out %_pkg.sv,$(TOP_SOURCES))
TB_SOURCES   := tb/sim_main.cpp tb/link_end.cpp tb/front_end.cpp tb/cache_model.cpp tb/stand_in.cpp
TB_HEADERS   := $(wildcard tb/*.h)
VERILATOR_FLAGS := --cc --exe --build --timing -j $(TOP_JOBS) --prefix Vdut --pins-inout-enables \
                   -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
                   -CFLAGS "-O2 -std=c++17" -CFLAGS -I$(CURDIR)/tb
TOP_GENERATE := $(PYTHON) tests/top/generate.py
TOP_COMPARE  := $(PYTHON) tests/top/compare.py
TOP_SMOKE    := smoke_mixed
TOP_FULL     := $(shell $(PYTHON) tests/top/generate.py --list full 2>/dev/null)
TOP_LONG     := $(shell $(PYTHON) tests/top/generate.py --list long 2>/dev/null)

.PHONY: test-model test-tb-loopback test-top-smoke test-top test-top-long test-top-xcheck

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
$(TOP_BUILD)/dut/Vdut: $(TOP_RTL) $(TB_SOURCES) $(TB_HEADERS)
	@test -f rtl/top/adapter_top.sv || (echo "FAIL: rtl/top/adapter_top.sv does not exist, the top-level tests cannot run"; exit 1)
	mkdir -p $(TOP_BUILD)/dut
	TMPDIR=/tmp $(VERILATOR) $(VERILATOR_FLAGS) --top-module adapter_top -Mdir $(TOP_BUILD)/dut/obj \
	  -o ../Vdut $(TOP_RTL) $(abspath $(TB_SOURCES)) > $(TOP_BUILD)/dut/build.log 2>&1 \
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

test-top-long: $(TOP_BUILD)/dut/Vdut
	@test -n "$(TOP_LONG)" || (echo "FAIL: no scenario list"; exit 1)
	$(call run_top,$(TOP_LONG),36000)

# FOUR-STATE RESET CHECK
test-top-xcheck:
	@test -f rtl/top/adapter_top.sv || (echo "FAIL: rtl/top/adapter_top.sv does not exist"; exit 1)
	mkdir -p $(TOP_BUILD)/xcheck
	iverilog -g2012 -o $(TOP_BUILD)/xcheck/xcheck.vvp -s xcheck_tb tb/xcheck_tb.sv $(TOP_RTL)
	vvp -n $(TOP_BUILD)/xcheck/xcheck.vvp | tee $(TOP_BUILD)/xcheck/xcheck.log
	grep -q '^XCHECK PASS' $(TOP_BUILD)/xcheck/xcheck.log
