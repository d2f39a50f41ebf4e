POPPY ?= poppy
ENGINES_TB_FILES := $(RTL_FILES) memories/models/fakeram_256x64.sv memories/models/fakeregfile_64x64.sv \
	tb/models/ICGx1_ASAP7_75t_R.sv tb/bench_pkg.sv tb/bench_harness.sv tb/engines_tb.sv
ENGINES_TB_CASES := bins three_level

build/tb/engines%/engines_tb: $(ENGINES_TB_FILES)
	rm -rf build/tb/engines$*
	mkdir -p build/tb/engines$*
	$(POPPY) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 --output-split-cfuncs 1000 \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		--top-module engines_tb -GENGINES=$* -Mdir build/tb/engines$* -o engines_tb $(ENGINES_TB_FILES)

# each run also holds its worst burst interval to 1,024 / ENGINES cycles, rounded up, and three intervals to 3,072 / ENGINES
engines-bench: build/tb/engines2/engines_tb build/tb/engines3/engines_tb
	for engines in 2 3; do \
		for name in $(ENGINES_TB_CASES); do \
			log=build/tb/engines$$engines/$$name.log; \
			build/tb/engines$$engines/engines_tb +case=$$name +period_ns=0.714 > $$log; \
			grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log \
				|| { echo "engines $$engines case $$name failed"; exit 1; }; \
			interval=$$(awk '$$1 == "FIGURE" && $$2 == "burst_interval_cycles" { print $$3 }' $$log); \
			span=$$(awk '$$1 == "FIGURE" && $$2 == "three_burst_interval_cycles" { print $$3 }' $$log); \
			test -n "$$interval" && test "$$interval" -gt 0 \
				|| { echo "engines $$engines case $$name: no burst interval measured"; exit 1; }; \
			echo "engines $$engines case $$name: worst burst interval $$interval cycles, three intervals $$span cycles"; \
			test "$$interval" -le $$(( (1024 + engines - 1) / engines )) && test "$$span" -le $$(( 3072 / engines )) \
				|| { echo "engines $$engines case $$name: throughput below 1,024 / $$engines cycles a burst"; exit 1; }; \
		done; \
	done

engines-bench-four-state:
	mkdir -p build/tb/engines-four-state
	for engines in 2 3; do \
		$(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps --top engines_tb \
			-G ENGINES=$$engines $(ENGINES_TB_FILES) \
			+case=bins +period_ns=0.714 > build/tb/engines-four-state/engines$$engines.log || exit 1; \
		grep -qx "BENCH PASS" build/tb/engines-four-state/engines$$engines.log || exit 1; \
	done

.PHONY: engines-bench engines-bench-four-state

# short runs of the three-engine sign-off bench on the derivative's source copy, one build and the runs named in
# E3_TESTS, each of which must end with BENCH PASS
E3_TESTS ?= workload
E3_BENCH_RUN = build/e3/bench/run

e3-bench-run: e3-cases
	rm -rf $(E3_BENCH_RUN)
	mkdir -p $(E3_BENCH_RUN)
	$(POPPY) verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
		--top-module line_monitor_e3_tb -Mdir $(E3_BENCH_RUN)/obj -o line_monitor_e3_tb \
		memories/models/fakeram_256x64.sv memories/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
		$$($(PYTHON) -c 'import json; d = json.load(open("$(E3_SRC)/design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
		> $(E3_BENCH_RUN)/build.log 2>&1 || { tail -20 $(E3_BENCH_RUN)/build.log; echo "e3 bench: the bench did not build"; exit 1; }
	@failed=""; \
	for name in $(E3_TESTS); do \
		log=$(E3_BENCH_RUN)/$$name.log; \
		timeout 300 $(E3_BENCH_RUN)/obj/line_monitor_e3_tb +test=$$name +period_ns=0.714 > $$log 2>&1; status=$$?; \
		grep -E "^FIGURE (burst|three|update)" $$log; \
		if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
			echo "e3 bench $$name: pass, $$(grep -m1 '^simulated' $$log)"; \
		else \
			echo "e3 bench $$name: FAIL, exit $$status: $$(grep -m1 -E '%Error| ns ERROR |BENCH FAIL' $$log)"; \
			failed="$$failed $$name"; \
		fi; \
	done; \
	test -z "$$failed" || { echo "e3 bench failed:$$failed"; exit 1; }

.PHONY: e3-bench-run

# the three-engine assertions on faulty copies of the derivative's source: a fourth read in a row overfills the
# distributor's held samples, held samples one cycle older than their word exceed 7 cycles, and settings applied
# while a sample is in an engine change under it; each copy must stop the workload run on its assertion
E3_ASSERT_FAULTS = build/e3/assert_faults

e3-assert-faults: e3-cases
	rm -rf $(E3_ASSERT_FAULTS)
	@set -e; \
	for fault in "hold_limit@rtl/drain_sequencer.sv@s/assign slot_free = run != 2'd3;/assign slot_free = 1'b1;/@u_distributor.g_three: " \
		"late_held@rtl/sample_distributor.sv@s/hold_stamp\[r\] <= stage_stamp;/hold_stamp[r] <= stage_stamp - 4'd1;/@g_latency_check" \
		"apply_under_sample@rtl/line_monitor_e3.sv@s/engine_apply <= cfg_apply;/engine_apply <= cfg_apply || (smp_valid[k] \&\& !engine_apply);/@g_settings_stage"; do \
		set -f; IFS='@'; set -- $$fault; IFS=' '; set +f; name=$$1; file=$$2; edit=$$3; expected=$$4; \
		copy=$(E3_ASSERT_FAULTS)/$$name; \
		mkdir -p $$copy; cp -r $(E3_SRC) $$copy/src; \
		sed -i "$$edit" $$copy/src/$$file; \
		! cmp -s $(E3_SRC)/$$file $$copy/src/$$file || { echo "e3 assert faults: $$name left $$file unchanged"; exit 1; }; \
		files=$$($(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(E3_SRC)/design.json \
			| sed "s#$(E3_SRC)/#$$copy/src/#g"); \
		$(POPPY) verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
			--top-module line_monitor_e3_tb -Mdir $$copy/obj -o line_monitor_e3_tb \
			memories/models/fakeram_256x64.sv memories/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_R.sv $$files \
			> $$copy/build.log 2>&1 || { tail -20 $$copy/build.log; echo "e3 assert faults: $$name did not build"; exit 1; }; \
		status=0; timeout 300 $$copy/obj/line_monitor_e3_tb +test=workload +period_ns=0.714 > $$copy/run.log 2>&1 || status=$$?; \
		if [ $$status -ne 0 ] && grep -q "Assertion failed in .*$$expected" $$copy/run.log; then \
			echo "e3 assert faults: $$name stopped on its assertion: $$(grep -m1 'Assertion failed' $$copy/run.log)"; \
		else \
			echo "e3 assert faults: $$name was not caught (exit $$status)"; exit 1; \
		fi; \
	done

.PHONY: e3-assert-faults

# the sign-off bench's resets run from random start states, a run for each seed, built with Verilator's options;
# a seed that fails stays in the list
RANDOM_START_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
RANDOM_START_DIR ?= build/tb/random_start
RANDOM_START_PERIOD_NS ?= 0.714
# the bench at interface revision 2, from the copy that make bench-src writes
RANDOM_START_FILES = $(RTL_FILES) memories/models/fakeram_256x64.sv memories/models/fakeregfile_64x64.sv \
	tb/models/ICGx1_ASAP7_75t_R.sv $(addprefix $(BENCH_SRC)/tb/,bench_pkg.sv bench_harness.sv line_monitor_tb.sv)

# the runs of bench top $(2) built from files $(1), in folder $(3)
define random_start_runs
	@test $(words $(RANDOM_START_SEEDS)) -ge 8 || { echo "RANDOM START FAIL: $(words $(RANDOM_START_SEEDS)) seeds, at least 8 needed"; exit 1; }
	rm -rf $(3)
	mkdir -p $(3)
	$(POPPY) verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module $(2) -Mdir $(3)/obj -o $(2) $(1) \
		> $(3)/build.log 2>&1 \
		|| { tail -20 $(3)/build.log; echo "RANDOM START FAIL: the bench did not build"; exit 1; }
	@failed=""; \
	for seed in $(RANDOM_START_SEEDS); do \
		log=$(3)/seed_$$seed.log; \
		timeout 300 $(3)/obj/$(2) +test=resets +verilator+seed+$$seed +verilator+rand+reset+2 \
			+period_ns=$(RANDOM_START_PERIOD_NS) > $$log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
			echo "seed $$seed: pass, $$(grep -m1 '^simulated' $$log)"; \
		else \
			echo "seed $$seed: FAIL, exit $$status: $$(grep -m1 -E '%Error| ns ERROR |BENCH FAIL' $$log)"; \
			failed="$$failed $$seed"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "RANDOM START FAIL: seeds$$failed of $(RANDOM_START_SEEDS)"; exit 1; fi; \
	echo "RANDOM START PASS: $(words $(RANDOM_START_SEEDS)) seeds"
endef

reset-random-start: bench-src
	$(call random_start_runs,$(RANDOM_START_FILES),line_monitor_tb,$(RANDOM_START_DIR))

.PHONY: reset-random-start

# scan shift through every chain of the routed netlist, on cell models written from the flow's slow Liberty files
YOSYS ?= yosys
SCAN_SHIFT_NETLIST ?= build/flow/final/line_monitor.v
SCAN_SHIFT_DIR ?= build/checks/scan_shift
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_LOG ?= build/checks/scan_shift.log
# the spare flops, whose clocks are tied, stay off the chains
SCAN_SHIFT_SPARES ?= spare_g
SCAN_SHIFT_LIBS = $(filter-out $(abspath $(MACRO_LIBS)),$(SLOW_LIB_FILES))

# chains of netlist $(1) in folder $(2), spare flops named by prefix $(3) off them, report $(4)
define scan_shift_run
	rm -rf $(2) $(4)
	mkdir -p $(2)
	@test -n "$(SCAN_SHIFT_LIBS)" || { echo "SCAN SHIFT FAIL: no Liberty files under $(LIB_DIR)"; exit 1; }
	# read_liberty skips the clock gates, whose state table has no function, so tb/models supplies ICGx1
	$(YOSYS) -q -l $(2)/cells.log \
		-p "$(foreach lib,$(SCAN_SHIFT_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(2)/cells.v" \
		> /dev/null || { tail -5 $(2)/cells.log; echo "SCAN SHIFT FAIL: cell models"; exit 1; }
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(1) --cells $(2)/cells.v \
		--out $(2) --seed $(SCAN_SHIFT_SEED) $(if $(3),--spares $(3))
	cd $(2) && { $(POPPY) sim -f files.f --top scan_shift --timescale 1ns/1ps -nospecify \
		--threads 3 --build-threads 3 > simulation.log 2>&1; echo "simulator exit $$?" >> simulation.log; }
	$(PYTHON) scripts/scan_shift.py judge --chains $(2)/chains.json --log $(2)/simulation.log \
		--out $(4)
endef

scan-shift: final
	$(call scan_shift_run,$(SCAN_SHIFT_NETLIST),$(SCAN_SHIFT_DIR),$(SCAN_SHIFT_SPARES),$(SCAN_SHIFT_LOG))

.PHONY: scan-shift

# write pins of the histogram macros held between writes, checked by a bench that wraps the sign-off bench and
# reaches inside the block; it must pass on the RTL and fail on a copy whose write register loads on every edge
WRITE_HOLD_DIR ?= build/tb/write_hold
WRITE_HOLD_TEST ?= workload
WRITE_HOLD_MESSAGE := write address or data changed with no write enabled
WRITE_HOLD_BENCH = memories/models/fakeram_256x64.sv memories/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
	tb/bench_pkg.sv tb/bench_harness.sv tb/line_monitor_tb.sv tb/write_hold_tb.sv
WRITE_HOLD_MUTANT_FILES = $(addprefix $(WRITE_HOLD_DIR)/mutant/,$(RTL_FILES))

# build and run in folder $(1) on the RTL files $(2)
WRITE_HOLD_RUN = mkdir -p $(WRITE_HOLD_DIR)/$(1); \
	$(POPPY) verilate --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module write_hold_tb -Mdir $(WRITE_HOLD_DIR)/$(1)/obj -o write_hold_tb $(2) $(WRITE_HOLD_BENCH) \
		> $(WRITE_HOLD_DIR)/$(1)/build.log 2>&1 \
		|| { tail -20 $(WRITE_HOLD_DIR)/$(1)/build.log; echo "WRITE HOLD FAIL: the bench did not build on the $(1)"; exit 1; }; \
	timeout 300 $(WRITE_HOLD_DIR)/$(1)/obj/write_hold_tb +test=$(WRITE_HOLD_TEST) +period_ns=0.714 \
		> $(WRITE_HOLD_DIR)/$(1)/run.log 2>&1; \
	echo "exit $$?" > $(WRITE_HOLD_DIR)/$(1)/status

write-hold-mutant:
	rm -rf $(WRITE_HOLD_DIR)

	# unmodified RTL
	@$(call WRITE_HOLD_RUN,rtl,$(RTL_FILES))
	@log=$(WRITE_HOLD_DIR)/rtl/run.log; \
	if ! grep -qx "exit 0" $(WRITE_HOLD_DIR)/rtl/status || ! grep -qx "BENCH PASS" $$log || grep -q "BENCH FAIL\|%Error" $$log; then \
		echo "WRITE HOLD FAIL: test=$(WRITE_HOLD_TEST) fails on the RTL, $$(cat $(WRITE_HOLD_DIR)/rtl/status): $$(grep -m1 -E '%Error| ns ERROR |BENCH FAIL' $$log)"; \
		exit 1; \
	fi

	# copy with the load condition stuck at 1
	mkdir -p $(WRITE_HOLD_DIR)/mutant/rtl
	cp $(RTL_FILES) $(WRITE_HOLD_DIR)/mutant/rtl/
	sed -i "s/end else if (word_valid) begin/end else if (1'b1) begin/" $(WRITE_HOLD_DIR)/mutant/rtl/histogram_update.sv
	@for file in $(RTL_FILES); do diff $$file $(WRITE_HOLD_DIR)/mutant/$$file; done > $(WRITE_HOLD_DIR)/mutant/change.diff; \
	if [ "$$(grep -c '^>' $(WRITE_HOLD_DIR)/mutant/change.diff)" != 1 ] || ! grep -q "^> *end else if (1'b1) begin$$" $(WRITE_HOLD_DIR)/mutant/change.diff; then \
		cat $(WRITE_HOLD_DIR)/mutant/change.diff; \
		echo "WRITE HOLD FAIL: the copy does not differ from the RTL in exactly the one load condition"; \
		exit 1; \
	fi
	@$(call WRITE_HOLD_RUN,mutant,$(WRITE_HOLD_MUTANT_FILES))
	@log=$(WRITE_HOLD_DIR)/mutant/run.log; \
	if ! grep -q "$(WRITE_HOLD_MESSAGE)" $$log; then \
		echo "WRITE HOLD FAIL: test=$(WRITE_HOLD_TEST) does not flag the mutant, $$(cat $(WRITE_HOLD_DIR)/mutant/status): $$(grep -m1 -E '%Error| ns ERROR |BENCH PASS|BENCH FAIL' $$log)"; \
		exit 1; \
	fi; \
	if grep -qx "exit 0" $(WRITE_HOLD_DIR)/mutant/status && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
		echo "WRITE HOLD FAIL: the mutant run reports the hold error but still passes"; \
		exit 1; \
	fi; \
	echo "WRITE HOLD PASS: test=$(WRITE_HOLD_TEST) passes on the RTL and fails on the mutant: $$(grep -m1 '$(WRITE_HOLD_MESSAGE)' $$log)"

.PHONY: write-hold-mutant
