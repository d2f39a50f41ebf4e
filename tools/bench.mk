POPPY ?= poppy

# bench top $(2) from the files $(3), built into folder $(1) with Verilator's options, log in $(1)/build.log
define build_bench
$(POPPY) verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
	--top-module $(2) -Mdir $(1)/obj -o $(2) $(3) > $(1)/build.log 2>&1
endef
