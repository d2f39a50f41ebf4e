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
