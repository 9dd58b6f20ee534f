# testbench of gateway_frq on its RTL, built with Verilator

SIM_DIR ?= build/sim
SIM_PERIOD ?= 1.0
SIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := -v $(SIM_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v -v $(SIM_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RTL ?= rtl/common/frq_pkg.sv \
	$(filter-out rtl/common/frq_pkg.sv,$(wildcard rtl/common/*.sv)) \
	$(wildcard rtl/macros/*.sv) \
	$(wildcard rtl/port/*.sv) \
	$(wildcard rtl/top/*.sv)
SIM_TB := tb/frq_bench_pkg.sv tb/frq_tb_host.sv tb/frq_tb_fabric.sv tb/gateway_frq_tb.sv
SIM_RUNS := tests/cases/bench_runs.txt
SIM_LOCK_RUNS := tests/cases/reissue_lock_runs.txt
SIM_JOBS ?= 4

# The model is compiled at -O1 in place of Verilator's -Os, which halves the time of the runs.
SIM_VERILATOR = verilator --binary --timing -j $(SIM_JOBS) --build-jobs $(SIM_JOBS) --timescale 1ns/1ps \
	-MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
	-Wno-fatal -Wno-lint -Wno-style --top-module gateway_frq_tb

.PHONY: sim sim-build sim-depth sim-txedge-bad sim-random-streams sim-reissue-lock

sim-build: $(SIM_DIR)/obj/Vgateway_frq_tb

$(SIM_DIR)/obj/Vgateway_frq_tb: $(SIM_RTL) $(SIM_TB)
	@mkdir -p $(SIM_DIR)
	$(SIM_VERILATOR) -Mdir $(SIM_DIR)/obj $(SIM_RTL) $(SIM_CELLS) $(SIM_TB) > $(SIM_DIR)/build.log 2>&1 \
		|| (tail -n 40 $(SIM_DIR)/build.log; exit 1)

# each run passes when its last own line is BENCH PASS and no error was printed
define sim_run_lists
	@mkdir -p $(SIM_DIR)/logs
	@passed=0; failed=0; \
	while IFS= read -r args; do \
		[ -z "$$args" ] && continue; \
		name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
		log=$(SIM_DIR)/logs/$$name.log; \
		start=$$(date +%s.%N); \
		$(SIM_DIR)/obj/Vgateway_frq_tb $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
		seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f", b - a }'); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e '^ERROR' $$log; then \
			passed=$$((passed + 1)); echo "PASS $$name ($$seconds s)"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$name ($$seconds s)"; grep -e '^ERROR' -e 'BENCH FAIL' -e '^%Error' $$log | head -n 5; \
		fi; \
		grep -e '^FIGURE' -e '^reissue_lock' $$log | sed 's/^/  /'; \
	done < <(cat $(1)); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# the twelve runs of the sign-off bench, then the reissue lock pair
sim: $(SIM_DIR)/obj/Vgateway_frq_tb $(SIM_RUNS) $(SIM_LOCK_RUNS)
	$(call sim_run_lists,$(SIM_RUNS) $(SIM_LOCK_RUNS))

# testbench builds at the stream queue depths that the interface allows, smallest, planned and largest
SIM_DEPTHS := 4 8 12

$(SIM_DIR)/depth%/Vgateway_frq_tb: $(SIM_RTL) $(SIM_TB)
	@mkdir -p $(SIM_DIR)
	$(SIM_VERILATOR) +define+FRQ_STREAM_QDEPTH=$* -Mdir $(SIM_DIR)/depth$* $(SIM_RTL) $(SIM_CELLS) $(SIM_TB) \
		> $(SIM_DIR)/build_depth$*.log 2>&1 || (tail -n 40 $(SIM_DIR)/build_depth$*.log; exit 1)

# The queue-full case at every depth, and the reorder run at depth 12, where a full stream parks more than one
# younger read on both channels. The workload runs at every depth with its read phase counted from cycle 2,500
# to 8,500, past the filling of the stream queues, and fails below 1,900 beats per 1,000 cycles or without its
# figures.
SIM_SUSTAINED := +read_from=2500 +read_to=8500

sim-depth: $(foreach depth,$(SIM_DEPTHS),$(SIM_DIR)/depth$(depth)/Vgateway_frq_tb)
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; \
	for depth in $(SIM_DEPTHS); do \
		runs="queue_full:12 workload:1"; \
		[ $$depth -eq 12 ] && runs="$$runs reorder:5"; \
		for run in $$runs; do \
			test=$${run%:*}; \
			args=""; \
			[ $$test = workload ] && args="$(SIM_SUSTAINED)"; \
			log=$(SIM_DIR)/logs/$${test}_depth$$depth.log; \
			$(SIM_DIR)/depth$$depth/Vgateway_frq_tb +test=$$test +seed=$${run#*:} $$args +period_ns=$(SIM_PERIOD) \
				> $$log 2>&1; \
			last=$$(grep -v '^- ' $$log | tail -n 1); \
			if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e '^ERROR' $$log; then \
				echo "PASS $$test at depth $$depth"; \
			else \
				failed=$$((failed + 1)); echo "FAIL $$test at depth $$depth"; grep -e '^ERROR' -e 'BENCH FAIL' $$log | head -n 5; \
			fi; \
			if [ $$test = workload ]; then \
				rsp=$$(awk '$$1 == "FIGURE" && $$2 == "rsp_beats_per_kcycle" { print $$3 }' $$log); \
				req=$$(awk '$$1 == "FIGURE" && $$2 == "req_beats_per_kcycle" { print $$3 }' $$log); \
				if [ -z "$$rsp" ] || [ -z "$$req" ]; then \
					failed=$$((failed + 1)); echo "FAIL workload at depth $$depth: a figure is missing, see $$log"; \
				else \
					echo "  depth $$depth: $$rsp response and $$req request beats per 1,000 cycles"; \
					if [ $$rsp -lt 1900 ] || [ $$req -lt 1900 ]; then \
						failed=$$((failed + 1)); echo "FAIL workload at depth $$depth: below 1,900"; \
					fi; \
				fi; \
			fi; \
		done; \
	done; \
	[ $$failed -eq 0 ]

# The transmit launch register of a copy of the RTL is moved to the falling rxclk edge. The host model's edge
# assertion, the check behind the multicycle paths to the transmit pins, must fire on test=latency.
SIM_BAD_DIR := $(SIM_DIR)/txedge_bad

sim-txedge-bad: $(SIM_RTL) $(SIM_TB)
	@rm -rf $(SIM_BAD_DIR) && mkdir -p $(SIM_BAD_DIR)
	cp -r rtl $(SIM_BAD_DIR)/rtl
	sed -i 's/posedge rxclk/negedge rxclk/' $(SIM_BAD_DIR)/rtl/port/frq_port_tx_launch.sv
	@grep -q 'negedge rxclk' $(SIM_BAD_DIR)/rtl/port/frq_port_tx_launch.sv || { echo "sim-txedge-bad: the launch edge was not moved"; exit 1; }
	@$(SIM_VERILATOR) -Mdir $(SIM_BAD_DIR)/obj $(addprefix $(SIM_BAD_DIR)/,$(SIM_RTL)) $(SIM_CELLS) $(SIM_TB) \
		> $(SIM_BAD_DIR)/build.log 2>&1 || { tail -n 40 $(SIM_BAD_DIR)/build.log; exit 1; }
	@log=$(SIM_BAD_DIR)/latency.log; \
	$(SIM_BAD_DIR)/obj/Vgateway_frq_tb +test=latency +seed=2 +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	grep -e '^ERROR' -e 'BENCH' $$log | head -n 3; \
	if grep -q 'transmit pins change away from the falling txclk edge' $$log; then \
		echo "sim-txedge-bad: the launch on the falling rxclk edge fails, as it must"; \
	else \
		echo "sim-txedge-bad: the edge assertion did not fire"; exit 1; \
	fi

# The workload with each request's stream drawn at random among the eight, so that a header without a free slot
# blocks its port. It is not one of the runs of make sim and stays outside CI. SIM_RANDOM_DEPTH takes the build
# of one of SIM_DEPTHS instead of the default one, and SIM_RANDOM_ARGS adds plusargs, for example
# SIM_RANDOM_ARGS="$(SIM_SUSTAINED)" for the window of make sim-depth.
SIM_RANDOM_SEED ?= 1
SIM_RANDOM_DEPTH ?=
SIM_RANDOM_ARGS ?=
SIM_RANDOM_TIME_LIMIT := 300
SIM_RANDOM_BIN := $(if $(SIM_RANDOM_DEPTH),$(SIM_DIR)/depth$(SIM_RANDOM_DEPTH)/Vgateway_frq_tb,$(SIM_DIR)/obj/Vgateway_frq_tb)
SIM_RANDOM_NAME := seed$(SIM_RANDOM_SEED)$(if $(SIM_RANDOM_DEPTH),_depth$(SIM_RANDOM_DEPTH))

sim-random-streams: $(SIM_RANDOM_BIN)
	@mkdir -p $(SIM_DIR)/logs
	@log=$(SIM_DIR)/logs/workload_random_streams_$(SIM_RANDOM_NAME).log; \
	timeout $(SIM_RANDOM_TIME_LIMIT) $(SIM_RANDOM_BIN) +test=workload +random_streams \
		+seed=$(SIM_RANDOM_SEED) $(SIM_RANDOM_ARGS) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	code=$$?; \
	grep -e '^workload streams' -e '^FIGURE' -e '^ERROR' -e '^BENCH' -e '^%Error' $$log; \
	rsp=$$(awk '$$1 == "FIGURE" && $$2 == "rsp_beats_per_kcycle" { print $$3 }' $$log); \
	req=$$(awk '$$1 == "FIGURE" && $$2 == "req_beats_per_kcycle" { print $$3 }' $$log); \
	if [ $$code -eq 124 ]; then \
		echo "sim-random-streams: FAIL, no end within $(SIM_RANDOM_TIME_LIMIT) s, see $$log"; exit 1; \
	fi; \
	if [ -z "$$rsp" ] || [ -z "$$req" ]; then \
		echo "sim-random-streams: FAIL, a figure is missing (exit $$code), see $$log"; exit 1; \
	fi; \
	if [ $$rsp -lt 1900 ] || [ $$req -lt 1900 ]; then \
		echo "sim-random-streams: FAIL, $$rsp response and $$req request beats per 1,000 cycles against the goal of 1,900 ($(SIM_RANDOM_NAME))"; \
		exit 1; \
	fi; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ "$$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '^%Error' -e '^ERROR' $$log; then \
		echo "sim-random-streams: FAIL, the run did not pass (exit $$code), see $$log"; exit 1; \
	fi; \
	echo "sim-random-streams: PASS, $$rsp response and $$req request beats per 1,000 cycles ($(SIM_RANDOM_NAME))"

# A lone write reissue on channel 1 while channel 0 withholds its request credits from a write reissue of its own,
# and the same case with a read on channel 0. Both runs are part of make sim and CI, and stay off the sign-off
# bench, which takes twelve runs at most.
sim-reissue-lock: $(SIM_DIR)/obj/Vgateway_frq_tb $(SIM_LOCK_RUNS)
	$(call sim_run_lists,$(SIM_LOCK_RUNS))
