LINK_MODEL_BUILD := build/link/model

.PHONY: model model-link model-link-counterexamples

# Both protocol models, outside CI. A model that runs past five minutes fails.
model: model-link model-link-counterexamples model-context

model-link: $(LINK_MODEL_BUILD)/link
	timeout 300 $(LINK_MODEL_BUILD)/link > $(LINK_MODEL_BUILD)/link.log 2>&1 || { tail -40 $(LINK_MODEL_BUILD)/link.log; echo "model failed or ran past 300 s"; exit 1; }
	grep -v 'states explored\|constraints proved' $(LINK_MODEL_BUILD)/link.log | tail -20
	grep -q 'No error found' $(LINK_MODEL_BUILD)/link.log

$(LINK_MODEL_BUILD)/link.c: models/link.m
	mkdir -p $(LINK_MODEL_BUILD)
	rumur --threads 2 --deadlock-detection off --output $@ $<

$(LINK_MODEL_BUILD)/link: $(LINK_MODEL_BUILD)/link.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Each plant sets its switches in a copy of the link model and passes only if
# the verifier then fails with its message. The one plant brings back release
# 1.4's hunt rule, under which a false header found again in every copy of a
# frame keeps the ends replaying that frame.
MODEL_LINK_PLANTS := HUNT_ASKS_AGAIN+HUNT_RUNS_OVER_EXPECTED
model_link_message := replays repeat without a frame taken or acknowledged

model-link-counterexamples:
	mkdir -p $(LINK_MODEL_BUILD)
	@for plant in $(MODEL_LINK_PLANTS); do \
	  name=$$(echo $$plant | tr '+' '_'); \
	  cp models/link.m $(LINK_MODEL_BUILD)/$$name.m; \
	  for switch in $$(echo $$plant | tr '+' ' '); do \
	    sed -i "s/^  $$switch: false;/  $$switch: true;/" $(LINK_MODEL_BUILD)/$$name.m; \
	    grep -q "^  $$switch: true;" $(LINK_MODEL_BUILD)/$$name.m || { echo "switch $$switch not found"; exit 1; }; \
	  done; \
	  rumur --threads 2 --deadlock-detection off --output $(LINK_MODEL_BUILD)/$$name.c $(LINK_MODEL_BUILD)/$$name.m \
	    > /dev/null || exit 1; \
	  cc -O2 -mcx16 -o $(LINK_MODEL_BUILD)/$$name $(LINK_MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  timeout 300 $(LINK_MODEL_BUILD)/$$name > $(LINK_MODEL_BUILD)/$$name.log 2>&1; \
	  if grep -q "$(model_link_message)" $(LINK_MODEL_BUILD)/$$name.log; then \
	    echo "$$plant: counterexample reproduced"; \
	  else echo "$$plant: counterexample NOT reproduced"; exit 1; fi; \
	done
