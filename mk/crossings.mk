# Clock-domain crossings: every path between clocks in the netlist, matched to the crossing table and bounded per seed

CROSS_BUILD := build/crossings
CROSS_TABLE := flow/crossings.tsv
CROSS_SOURCES := flow/clock_sources.tsv
CROSS_CASES := tests/cases/crossings
CROSS_CHECK := python3 scripts/check_crossings.py
CROSS_DESIGNS := crossing_good crossing_unsynchronized crossing_logic crossing_reset

.PHONY: check-crossings test-crossings check-crossings-routed check-crossings-seeds crossings-table

# SYNTHESIZED NETLIST
# The log is kept for the run record.
check-crossings: synth test-crossings
	@mkdir -p $(CROSS_BUILD)
	$(CROSS_CHECK) extract --netlist $(FLOW_BUILD)/adapter.json --clocks $(CROSS_SOURCES) --table $(CROSS_TABLE) \
	    --report $(CROSS_BUILD)/paths.tsv > $(CROSS_BUILD)/check.log 2>&1; status=$$?; cat $(CROSS_BUILD)/check.log; \
	    exit $$status

# ROUTED SEEDS
# The timing sign-off writes each seed's routed crossing delays and clock insertion into signoff/, or into
# $(SIGNOFF_OUT)/seed<n> when that is set.
check-crossings-routed:
	@mkdir -p $(CROSS_BUILD)/seed$(SEED)
	$(CROSS_CHECK) bounds --netlist $(call flow_run,$(SEED))/routed.json --clocks $(CROSS_SOURCES) \
	    --table $(CROSS_TABLE) --periods flow/clocks.tsv --paths $(call signoff_out,$(SEED))/crossings.tsv \
	    --insertion $(call signoff_out,$(SEED))/clock_insertion.tsv --report $(CROSS_BUILD)/seed$(SEED)/paths.tsv \
	    > $(CROSS_BUILD)/seed$(SEED)/check.log 2>&1; status=$$?; cat $(CROSS_BUILD)/seed$(SEED)/check.log; exit $$status

check-crossings-seeds:
	@failed=0; for seed in $(SEEDS); do \
	    $(MAKE) --no-print-directory check-crossings-routed SEED=$$seed || failed=1; done; exit $$failed

# The clock note's crossing table is this output.
crossings-table:
	@$(CROSS_CHECK) rst --table $(CROSS_TABLE)

# OWN TEST
# The good case must pass, with and without its timed paths, and every bad case must fail with its own message.
$(CROSS_BUILD)/cases/%.json: $(CROSS_CASES)/crossing_cases.sv
	@mkdir -p $(dir $@)
	yosys -q -p "read_slang $< --top $*; synth_ecp5 -nowidelut -top $* -json $@"

test-crossings: $(addprefix $(CROSS_BUILD)/cases/,$(addsuffix .json,$(CROSS_DESIGNS)))
	@set -e; case_args="--clocks $(CROSS_CASES)/clocks.tsv"; \
	$(CROSS_CHECK) extract --netlist $(CROSS_BUILD)/cases/crossing_good.json $$case_args \
	    --table $(CROSS_CASES)/good.tsv > $(CROSS_BUILD)/cases/good.log || { cat $(CROSS_BUILD)/cases/good.log; \
	    echo "test-crossings: FAIL: the good case failed"; exit 1; }; \
	$(CROSS_CHECK) bounds --netlist $(CROSS_BUILD)/cases/crossing_good.json $$case_args --table $(CROSS_CASES)/good.tsv \
	    --periods $(CROSS_CASES)/periods.tsv --paths $(CROSS_CASES)/bounds_good.tsv \
	    --insertion $(CROSS_CASES)/insertion.tsv > $(CROSS_BUILD)/cases/bounds_good.log || { \
	    cat $(CROSS_BUILD)/cases/bounds_good.log; echo "test-crossings: FAIL: the good timed paths failed"; exit 1; }; \
	echo "test-crossings: good case passed, with its timed paths"; \
	failed=0; count=0; \
	while IFS=$$'\t' read -r name design table timed message; do \
	    [ "$$name" = case ] && continue; count=$$((count + 1)); \
	    command="extract"; extra=""; \
	    if [ "$$timed" != "-" ]; then command="bounds"; extra="--periods $(CROSS_CASES)/periods.tsv \
	        --paths $(CROSS_CASES)/$$timed --insertion $(CROSS_CASES)/insertion.tsv"; fi; \
	    if $(CROSS_CHECK) $$command --netlist $(CROSS_BUILD)/cases/$$design.json $$case_args \
	            --table $(CROSS_CASES)/$$table $$extra > $(CROSS_BUILD)/cases/$$name.log 2>&1; then \
	        echo "test-crossings: FAIL: $$name passed the check"; failed=1; \
	    elif grep -qF -- "$$message" $(CROSS_BUILD)/cases/$$name.log; then \
	        echo "test-crossings: $$name rejected: $$message"; \
	    else \
	        echo "test-crossings: FAIL: $$name rejected without '$$message'"; cat $(CROSS_BUILD)/cases/$$name.log; failed=1; \
	    fi; \
	done < $(CROSS_CASES)/expected.tsv; \
	[ $$count -gt 0 ] || { echo "test-crossings: FAIL: no bad cases"; exit 1; }; \
	[ $$failed -eq 0 ] || exit 1; echo "test-crossings: $$count bad cases rejected"
