VERILATOR ?= verilator
POPPY ?= poppy
ENGINES_TB_FILES := $(RTL_FILES) memories/models/fakeram_256x64.sv memories/models/fakeregfile_64x64.sv \
	tb/models/ICGx1_ASAP7_75t_R.sv tb/bench_pkg.sv tb/bench_harness.sv tb/engines_tb.sv
ENGINES_TB_CASES := bins three_level

build/tb/engines%/engines_tb: $(ENGINES_TB_FILES)
	rm -rf build/tb/engines$*
	mkdir -p build/tb/engines$*
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 --output-split-cfuncs 1000 \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		--top-module engines_tb -GENGINES=$* -Mdir build/tb/engines$* -o engines_tb $(ENGINES_TB_FILES)

engines-bench: build/tb/engines2/engines_tb build/tb/engines3/engines_tb
	for engines in 2 3; do \
		for name in $(ENGINES_TB_CASES); do \
			build/tb/engines$$engines/engines_tb +case=$$name +period_ns=0.714 > build/tb/engines$$engines/$$name.log; \
			grep -qx "BENCH PASS" build/tb/engines$$engines/$$name.log && ! grep -q "BENCH FAIL" build/tb/engines$$engines/$$name.log \
				|| { echo "engines $$engines case $$name failed"; exit 1; }; \
		done; \
	done

engines-bench-four-state:
	mkdir -p build/tb/engines-four-state
	for engines in 2 3; do \
		$(POPPY) sim --timescale 1ns/1ps --top engines_tb -G ENGINES=$$engines $(ENGINES_TB_FILES) \
			+case=bins +period_ns=0.714 > build/tb/engines-four-state/engines$$engines.log || exit 1; \
		grep -qx "BENCH PASS" build/tb/engines-four-state/engines$$engines.log || exit 1; \
	done

.PHONY: engines-bench engines-bench-four-state

# scan shift through every chain of the routed netlist, on cell models written from the flow's slow Liberty files
YOSYS ?= yosys
SCAN_SHIFT_NETLIST ?= build/flow/final/line_monitor.v
SCAN_SHIFT_DIR ?= build/checks/scan_shift
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_LIBS = $(filter-out $(abspath $(MACRO_LIBS)),$(SLOW_LIB_FILES))

scan-shift: final
	rm -rf $(SCAN_SHIFT_DIR) build/checks/scan_shift.log
	mkdir -p $(SCAN_SHIFT_DIR)
	@test -n "$(SCAN_SHIFT_LIBS)" || { echo "SCAN SHIFT FAIL: no Liberty files under $(LIB_DIR)"; exit 1; }
	# read_liberty skips the clock gates, whose state table has no function, so tb/models supplies ICGx1
	$(YOSYS) -q -l $(SCAN_SHIFT_DIR)/cells.log \
		-p "$(foreach lib,$(SCAN_SHIFT_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(SCAN_SHIFT_DIR)/cells.v" \
		> /dev/null || { tail -5 $(SCAN_SHIFT_DIR)/cells.log; echo "SCAN SHIFT FAIL: cell models"; exit 1; }
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(SCAN_SHIFT_NETLIST) --cells $(SCAN_SHIFT_DIR)/cells.v \
		--out $(SCAN_SHIFT_DIR) --seed $(SCAN_SHIFT_SEED)
	cd $(SCAN_SHIFT_DIR) && { $(POPPY) sim -f files.f --top scan_shift --timescale 1ns/1ps -nospecify \
		--threads 3 --build-threads 3 > simulation.log 2>&1; echo "simulator exit $$?" >> simulation.log; }
	$(PYTHON) scripts/scan_shift.py judge --chains $(SCAN_SHIFT_DIR)/chains.json --log $(SCAN_SHIFT_DIR)/simulation.log \
		--out build/checks/scan_shift.log

.PHONY: scan-shift
