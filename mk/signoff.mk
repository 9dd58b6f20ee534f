SIGNOFF_LEVELS := frq_port gateway_frq
SIGNOFF_OUT := build/signoff

.PHONY: signoff signoff-build

# The top is built on the partition's final timing views and LEF, so the partition and its views come first.
# The views are made in a make of their own, which picks the final database as their source only once it exists.
signoff-build:
	$(MAKE) --no-print-directory port-final
	$(MAKE) --no-print-directory port-views
	$(MAKE) --no-print-directory top-final

# The partition is judged before the top, whose levels check reads the partition's report. A level or script
# that fails leaves the rest to run, and the target fails at the end. It takes hours and runs outside CI.
SIGNOFF_SCRIPTS := scan-shift-port-final scan-shift-top-final fourstate

signoff:
	@$(MAKE) --no-print-directory signoff-build || { echo "build failed, nothing judged"; exit 1; }
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "== signoff $$level"; \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory own-checks OWN_PORT_SIGNOFF=$(SIGNOFF_OUT)/frq_port \
	  OWN_TOP_SIGNOFF=$(SIGNOFF_OUT)/gateway_frq || failed="$$failed own-checks"; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  echo "== $$script"; \
	  $(MAKE) --no-print-directory $$script || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"
