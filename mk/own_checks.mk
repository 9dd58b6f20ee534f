OWN_BUILD ?= build/own_checks
OWN_STA ?= sta -no_init -threads 2 -exit
OWN_OPENROAD ?= openroad -threads 2 -no_init -exit
OWN_CORNERS := SS FF

OWN_PORT_NETLIST ?= $(PORT_BUILD)/final.v
OWN_PORT_SPEF ?= $(PORT_BUILD)/final.spef
OWN_TOP_NETLIST ?= $(TOP_DIR)/final.v
OWN_TOP_SPEF ?= $(TOP_DIR)/final.spef
OWN_PORT_VIEW_slow ?= $(PORT_BUILD)/views/frq_port_slow.lib
OWN_PORT_VIEW_fast ?= $(PORT_BUILD)/views/frq_port_fast.lib
OWN_PORT_SIGNOFF ?= build/signoff/frq_port
OWN_TOP_SIGNOFF ?= build/signoff/gateway_frq
OWN_DATASHEET ?= doc/port_datasheet.rst
OWN_RUN ?=

OWN_PORT_LOGIC := $(OWN_BUILD)/frq_port_logic.v
OWN_NETLISTS := PORT_NETLIST=$(OWN_PORT_LOGIC) PORT_SPEF=$(OWN_PORT_SPEF) \
  TOP_NETLIST=$(OWN_TOP_NETLIST) TOP_SPEF=$(OWN_TOP_SPEF)

# The partition's netlist is read without its fill, taps and end caps, which carry no timing and would
# otherwise be read eight times over in a flat session.
$(OWN_PORT_LOGIC): $(OWN_PORT_NETLIST)
	@mkdir -p $(@D)
	grep -vE '^\s*(FILLER|TAPCELL|DECAP)\S* \S+ \(\);$$' $< > $@

# Shift mode is measured only for clock-path slew, and only where a level's constraints limit it.
own_slew_limited = $(shell grep -l -e '-clock_path' constraints/$(1)_*.sdc 2>/dev/null)
own_clock_modes = func $(if $(call own_slew_limited,$(1)),shift)

.PHONY: own-checks own-clocks-port own-clocks-top own-datasheet own-levels own-ir own-flat own-checks-bad

# clock trees, receive spread and window, transmit skew and clock-path slew, one session a corner and mode
define own_clocks
	@mkdir -p $(OWN_BUILD)/clocks
	@rm -f $(OWN_BUILD)/clocks/$(1)_*.tsv
	@for mode in $(call own_clock_modes,$(1)); do \
	  for corner in $(OWN_CORNERS); do \
	    echo "measuring $(1) $$mode $$corner"; \
	    log=$(OWN_BUILD)/clocks/$(1)_$${mode}_$$corner.log; \
	    CHECK_LEVEL=$(1) CHECK_MODE=$$mode CHECK_CORNER=$$corner $(OWN_NETLISTS) \
	      CHECK_OUT=$(OWN_BUILD)/clocks/$(1)_$${mode}_$$corner.tsv $(OWN_STA) scripts/timing/ports.tcl > $$log 2>&1 || \
	      { echo "session failed, see $$log"; grep -E '^Error' $$log | head -5; }; \
	  done; \
	done
	$(FLOW_PYTHON) scripts/timing/clocks.py --level $(1) --dir $(OWN_BUILD)/clocks
endef

own-clocks-port: $(OWN_PORT_LOGIC)
	$(call own_clocks,frq_port)

own-clocks-top: $(OWN_PORT_LOGIC)
	$(call own_clocks,gateway_frq)

# per-port data sheet, flat once the top's routed netlist exists, else from the partition alone
own-datasheet:
	@level=$$(test -f $(OWN_TOP_NETLIST) && echo gateway_frq || echo frq_port); \
	  $(FLOW_PYTHON) scripts/timing/datasheet.py --level $$level --dir $(OWN_BUILD)/clocks --out $(OWN_DATASHEET) \
	    $(if $(OWN_RUN),--run $(OWN_RUN))

# threshold share, cells as placed, partition utilization and channels
own-levels:
	PORT_DB=$(PORT_BUILD)/final.odb PORT_PLACE_DB=$(PORT_BUILD)/place.odb TOP_DB=$(TOP_DIR)/final.odb \
	  $(OWN_OPENROAD) scripts/levels/levels.tcl

# static IR drop of both levels added per rail, from the sign-off runs
own-ir:
	$(FLOW_PYTHON) scripts/ir/ir_sum.py --partition $(OWN_PORT_SIGNOFF) --top $(OWN_TOP_SIGNOFF)

# flat timing of the block in both modes at both corners, against the top timed on the partition views
own-flat: $(OWN_PORT_LOGIC)
	@mkdir -p $(OWN_BUILD)/flat
	@rm -f $(OWN_BUILD)/flat/*.tsv
	@for mode in func shift; do \
	  for corner in $(OWN_CORNERS); do \
	    role=$$(test $$corner = SS && echo slow || echo fast); \
	    view=$$(test $$role = slow && echo $(OWN_PORT_VIEW_slow) || echo $(OWN_PORT_VIEW_fast)); \
	    for kind in flat views; do \
	      echo "timing $$kind $$mode $$corner"; \
	      log=$(OWN_BUILD)/flat/$${kind}_$${mode}_$$corner.log; \
	      CHECK_LEVEL=gateway_frq CHECK_MODE=$$mode CHECK_CORNER=$$corner $(OWN_NETLISTS) \
	        PORT_VIEW_LIB=$$(test $$kind = views && echo $$view) \
	        CHECK_OUT=$(OWN_BUILD)/flat/$${kind}_$${mode}_$$corner.tsv $(OWN_STA) scripts/timing/flat.tcl > $$log 2>&1 || \
	        { echo "session failed, see $$log"; grep -E '^Error' $$log | head -5; }; \
	    done; \
	  done; \
	done
	$(FLOW_PYTHON) scripts/timing/flat.py --dir $(OWN_BUILD)/flat

# Every check runs, whatever the one before it gave, and the target fails if any did.
OWN_CHECKS := own-clocks-port own-clocks-top own-datasheet own-levels own-ir own-flat

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Each check is run once on a bad input and must fail: a partition constraint set with a clock-path slew limit
# that the tree misses, figures over their targets, missing and wrong databases, drops that add to over 3%,
# and a negative flat slack.
OWN_CASES := tests/cases/own_checks

own-checks-bad: $(OWN_PORT_LOGIC)
	@mkdir -p $(OWN_BUILD)/bad/clocks
	@rm -f $(OWN_BUILD)/bad/clocks/*.tsv
	@for mode in func shift; do \
	  for corner in $(OWN_CORNERS); do \
	    CHECK_LEVEL=frq_port CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$(OWN_CASES)/clock_slew_$$mode.sdc \
	      $(OWN_NETLISTS) CHECK_OUT=$(OWN_BUILD)/bad/clocks/frq_port_$${mode}_$$corner.tsv \
	      $(OWN_STA) scripts/timing/ports.tcl > $(OWN_BUILD)/bad/clocks/frq_port_$${mode}_$$corner.log 2>&1; \
	  done; \
	done
	@unexpected=""; \
	expect_failure() { \
	  label=$$1; shift; \
	  echo "== $$label"; \
	  if "$$@"; then unexpected="$$unexpected, $$label"; fi; \
	}; \
	expect_failure "clock-path slew over its limit" $(FLOW_PYTHON) scripts/timing/clocks.py --level frq_port --dir $(OWN_BUILD)/bad/clocks; \
	expect_failure "rxclk skew and transmit change over" $(FLOW_PYTHON) scripts/timing/clocks.py --level frq_port --dir $(OWN_CASES)/clocks_over; \
	expect_failure "missing parasitics" env CHECK_LEVEL=frq_port CHECK_MODE=func CHECK_CORNER=SS $(OWN_NETLISTS) \
	  PORT_SPEF=$(OWN_CASES)/none.spef CHECK_OUT=$(OWN_BUILD)/bad/none.tsv $(OWN_STA) scripts/timing/ports.tcl; \
	expect_failure "data sheet without figures" $(FLOW_PYTHON) scripts/timing/datasheet.py --level gateway_frq \
	  --dir $(OWN_CASES) --out $(OWN_BUILD)/bad/datasheet.rst; \
	expect_failure "partition database given as the top" env PORT_DB=$(PORT_BUILD)/final.odb \
	  PORT_PLACE_DB=$(PORT_BUILD)/place.odb TOP_DB=$(PORT_BUILD)/final.odb $(OWN_OPENROAD) scripts/levels/levels.tcl; \
	expect_failure "IR drops adding to over 3%" $(FLOW_PYTHON) scripts/ir/ir_sum.py \
	  --partition $(OWN_CASES)/ir_over/partition --top $(OWN_CASES)/ir_over/top; \
	expect_failure "negative flat setup slack" $(FLOW_PYTHON) scripts/timing/flat.py --dir $(OWN_CASES)/flat_negative \
	  --modes func --corners SS; \
	if [ -n "$$unexpected" ]; then echo "passed on a bad input$$unexpected"; exit 1; fi; \
	echo "every check failed on its bad input"
