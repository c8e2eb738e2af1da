LINK_MODEL_BUILD := build/link/model

.PHONY: model model-link

model: model-link

model-link: $(LINK_MODEL_BUILD)/link
	$(LINK_MODEL_BUILD)/link | tee $(LINK_MODEL_BUILD)/link.log | grep -v 'states explored\|constraints proved'
	grep -q 'No error found' $(LINK_MODEL_BUILD)/link.log

$(LINK_MODEL_BUILD)/link.c: models/link.m
	mkdir -p $(LINK_MODEL_BUILD)
	rumur --threads 2 --deadlock-detection off --output $@ $<

$(LINK_MODEL_BUILD)/link: $(LINK_MODEL_BUILD)/link.c
	cc -O2 -mcx16 -o $@ $< -lpthread
