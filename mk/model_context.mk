MODEL_CONTEXT_BUILD := build/ctx/model

.PHONY: model-context

# The verifier exits non-zero on any failed invariant, assertion, liveness
# property or deadlock, and a run cut off by the time-out fails too.
model-context:
	mkdir -p $(MODEL_CONTEXT_BUILD)
	rumur --threads 2 --deadlock-detection stuck models/context.m -o $(MODEL_CONTEXT_BUILD)/context.c
	gcc -std=c11 -O2 -mcx16 -o $(MODEL_CONTEXT_BUILD)/context $(MODEL_CONTEXT_BUILD)/context.c -lpthread
	timeout 900 $(MODEL_CONTEXT_BUILD)/context > $(MODEL_CONTEXT_BUILD)/context.log 2>&1 \
	  || { tail -40 $(MODEL_CONTEXT_BUILD)/context.log; exit 1; }
	grep -A4 "^Status" $(MODEL_CONTEXT_BUILD)/context.log
	grep -q "No error found" $(MODEL_CONTEXT_BUILD)/context.log
