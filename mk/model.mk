LINK_MODEL_BUILD := build/link/model

.PHONY: model model-link

# Both protocol models, outside CI. A model that runs past five minutes fails.
model: model-link model-context

model-link: $(LINK_MODEL_BUILD)/link
	timeout 300 $(LINK_MODEL_BUILD)/link > $(LINK_MODEL_BUILD)/link.log 2>&1 || { tail -40 $(LINK_MODEL_BUILD)/link.log; echo "model failed or ran past 300 s"; exit 1; }
	grep -v 'states explored\|constraints proved' $(LINK_MODEL_BUILD)/link.log | tail -20
	grep -q 'No error found' $(LINK_MODEL_BUILD)/link.log

$(LINK_MODEL_BUILD)/link.c: models/link.m
	mkdir -p $(LINK_MODEL_BUILD)
	rumur --threads 2 --deadlock-detection off --output $@ $<

$(LINK_MODEL_BUILD)/link: $(LINK_MODEL_BUILD)/link.c
	cc -O2 -mcx16 -o $@ $< -lpthread
