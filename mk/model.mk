MODEL_BUILD ?= build/model
MODEL_NAMES := frq_messages frq_response_pipe
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300

.PHONY: model model-seeds model-test

# the protocol models run outside CI
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  code=$$?; \
	  grep -A4 '^State Space Explored' $(MODEL_BUILD)/$$name.log | grep 'states'; \
	  if [ $$code -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name FAILED (exit $$code), see $(MODEL_BUILD)/$$name.log"; \
	    grep -v 'states explored\|constraints proved' $(MODEL_BUILD)/$$name.log | tail -60; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# every seeded fault must be caught, about 20 minutes
model-seeds:
	python3 model/murphi/frq_seeds.py $(MODEL_BUILD)/seeds

.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'
