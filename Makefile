SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

LEVELS := frq_port gateway_frq

include $(sort $(wildcard mk/*.mk))

.PHONY: help check-rtl check-coverage check-mutants check-early check-place ci

help:
	@echo "make ci          checks that run on every landing (README, Test)"
	@echo "make sim         testbench runs on the RTL"
	@echo "make model       protocol models (outside CI)"
	@echo "make port-place  frq_port through placement"
	@echo "make top-place   gateway_frq through placement"

# sign-off checks of the sources, one output folder a level
check-rtl:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/rtl_$$level || exit 1; \
	done

# line and branch coverage of the bench runs, one level at a time
COVERAGE_JOBS ?= 4

check-coverage:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only coverage -j $(COVERAGE_JOBS) --out build/signoff/coverage_$$level || exit 1; \
	done

# mutants of the RTL against the bench, one level at a time
MUTANT_JOBS ?= 8

check-mutants:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only mutants -j $(MUTANT_JOBS) --out build/signoff/mutants_$$level || exit 1; \
	done

check-early: port-place top-synth
	signoff run signoff/frq_port.toml --early build/frq_port/place.odb --out build/signoff/early_frq_port
	signoff run signoff/gateway_frq.toml --early build/synth/gateway_frq.v --out build/signoff/early_gateway_frq

# the placed partition against its constraints: nothing unmatched or unconstrained, legal, supplied
check-place: port-place
	PLACE_DB=build/frq_port/place.odb PLACE_SDC=constraints/frq_port_func.sdc PLACE_LOG=build/check_place/frq_port.log \
	  scripts/check_place/run.sh

ci: check-rtl check-coverage check-mutants check-place check-early check-floorplan sim-reissue-lock
