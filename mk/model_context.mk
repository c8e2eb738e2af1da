MODEL_CONTEXT_BUILD := build/ctx/model
MODEL_CONTEXT_LIMIT := 300

.PHONY: model-context model-context-counterexamples

# The verifier exits non-zero on any failed invariant, assertion, liveness
# property or deadlock. A run cut off by the five-minute limit fails too.
model-context:
	mkdir -p $(MODEL_CONTEXT_BUILD)
	rumur --threads 2 --deadlock-detection stuck models/context.m -o $(MODEL_CONTEXT_BUILD)/context.c
	gcc -std=c11 -O2 -mcx16 -o $(MODEL_CONTEXT_BUILD)/context $(MODEL_CONTEXT_BUILD)/context.c -lpthread
	timeout $(MODEL_CONTEXT_LIMIT) $(MODEL_CONTEXT_BUILD)/context > $(MODEL_CONTEXT_BUILD)/context.log 2>&1 \
	  || { tail -40 $(MODEL_CONTEXT_BUILD)/context.log; echo "model failed or ran past $(MODEL_CONTEXT_LIMIT) s"; exit 1; }
	grep -A4 "^Status" $(MODEL_CONTEXT_BUILD)/context.log
	grep "rules fired" $(MODEL_CONTEXT_BUILD)/context.log
	grep -q "No error found" $(MODEL_CONTEXT_BUILD)/context.log

# Each switch removes one rule of the design. The target passes only if the
# verifier then fails on the check named with the switch: the chunk-read check
# for the first two counterexamples, the context read check for the close and
# counterexample 5, the response order for counterexample 4. Counterexample 3
# breaks the read check or, found first in some runs, the slot ownership.
MODEL_CONTEXT_SWITCHES := LIST_WRITE_HELD:chunk CHUNK_EXPECT_AT_REQUEST:chunk CLOSE_WRITE_UNGRANTED:read \
  PARKED_CONTEXT_PASSES:owner PARKED_READ_PASSES:order FILL_OVERWRITES_WRITE:read
model_context_message_chunk := chunk read did not return the last list write
model_context_message_read := read did not return the last write
model_context_message_order := responses out of order
model_context_message_owner := read did not return the last write\|a slot's tag names a context cached there

model-context-counterexamples:
	mkdir -p $(MODEL_CONTEXT_BUILD)
	@for pair in $(MODEL_CONTEXT_SWITCHES); do \
	  switch=$${pair%%:*}; \
	  case $${pair#*:} in \
	    chunk) message="$(model_context_message_chunk)";; \
	    order) message="$(model_context_message_order)";; \
	    owner) message="$(model_context_message_owner)";; \
	    *) message="$(model_context_message_read)";; \
	  esac; \
	  sed "s/^  $$switch: false;/  $$switch: true;/" models/context.m > $(MODEL_CONTEXT_BUILD)/$$switch.m; \
	  cmp -s models/context.m $(MODEL_CONTEXT_BUILD)/$$switch.m && { echo "switch $$switch not found"; exit 1; }; \
	  rumur --threads 2 --deadlock-detection stuck $(MODEL_CONTEXT_BUILD)/$$switch.m -o $(MODEL_CONTEXT_BUILD)/$$switch.c \
	    > /dev/null || exit 1; \
	  gcc -std=c11 -O2 -mcx16 -o $(MODEL_CONTEXT_BUILD)/$$switch $(MODEL_CONTEXT_BUILD)/$$switch.c -lpthread || exit 1; \
	  timeout $(MODEL_CONTEXT_LIMIT) $(MODEL_CONTEXT_BUILD)/$$switch > $(MODEL_CONTEXT_BUILD)/$$switch.log 2>&1; \
	  if grep -q "$$message" $(MODEL_CONTEXT_BUILD)/$$switch.log; then \
	    echo "$$switch: counterexample reproduced"; \
	  else echo "$$switch: counterexample NOT reproduced"; exit 1; fi; \
	done
