# release 1.2's bench on the grade's source at the grade's clock, and the same bench on a copy without the
# interface revision 2 RTL, which must fail on it
G15_TESTS ?= ahb workload
G15_BENCH = $(G15)/bench
G15_BENCH_TOP = line_monitor_tb
G15_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(next(clock["period_ns"] for clock in json.load(open("1g5/design.json"))["clocks"] if clock["port"] == "core_clk"))')

# models, RTL and bench of the source copy $(1), as its design file names them
g15_bench_files = $(1)/memories/models/fakeram_256x64.sv $(1)/memories/models/fakeregfile_64x64.sv \
	$(1)/tb/models/ICGx1_ASAP7_75t_R.sv \
	$$($(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design["files"] + design["bench"]["files"]))' $(1)/design.json)

# the bench of folder $(1) from source copy $(2), run +test=$(3) inside the copy, where its cases are read
g15_bench_test = (cd $(2) && timeout 300 $(PROJECT)/$(1)/obj/$(G15_BENCH_TOP) +test=$(3) +period_ns=$(G15_PERIOD_NS)) \
	> $(1)/$(3).log 2>&1

g15_build_command = $(if $(value build_bench),,$(error 1g5 bench: no bench build command, tools/bench.mk is not included))

.PHONY: 1g5-bench-run 1g5-rev1-src 1g5-revision1-fails

1g5-bench-run: 1g5-src
	$(g15_build_command)
	rm -rf $(G15_BENCH)
	mkdir -p $(G15_BENCH)
	@$(call build_bench,$(G15_BENCH),$(G15_BENCH_TOP),$(call g15_bench_files,$(G15_SRC))) \
		|| { tail -20 $(G15_BENCH)/build.log; echo "1g5 bench: the bench did not build"; exit 1; }
	@failed=""; \
	for name in $(G15_TESTS); do \
		log=$(G15_BENCH)/$$name.log; \
		$(call g15_bench_test,$(G15_BENCH),$(G15_SRC),$$name); status=$$?; \
		grep -E "^FIGURE (burst|three|update)" $$log; \
		if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
			echo "1g5 bench $$name: pass at $(G15_PERIOD_NS) ns, $$(grep -m1 '^simulated' $$log)"; \
		else \
			echo "1g5 bench $$name: FAIL, exit $$status: $$(grep -m1 -E '%Error| ns ERROR |BENCH FAIL' $$log)"; \
			failed="$$failed $$name"; \
		fi; \
	done; \
	test -z "$$failed" || { echo "1g5 bench failed:$$failed"; exit 1; }

# the grade's source with the RTL taken back to interface revision 1, so that the ID and IRQ_TEST are revision 1's
G15_REV1 = $(G15)/rev1
G15_REV1_SRC ?= $(G15_REV1)/src
G15_REV1_BENCH = $(G15_REV1)/bench
G15_REV1_PATCHES = eco/revision1.patch $(G15_PATCHES)
G15_REV1_INPUTS = $(G15_REV1_PATCHES) 1g5/design.json 1g5/source.mk 1g5/bench.mk scripts/grade_source.py rtl tb model tests memories/models
G15_REV1_TESTS = irq_test ahb
G15_ID_ERROR = read 0x4c4d0104, expected 0x4c4d0204

1g5-rev1-src:
	@$(STAMP) check $(STAMPS)/1g5_rev1_src $(G15_REV1_INPUTS) --outputs $(G15_REV1)/src/design.json || { \
		set -e; \
		$(PYTHON) scripts/grade_source.py --design 1g5/design.json --patches $(G15_REV1_PATCHES) \
			$(foreach setting,$(G15_PARAMETERS),--parameter $(setting)) --out $(G15_REV1)/src; \
		$(STAMP) write $(STAMPS)/1g5_rev1_src $(G15_REV1_INPUTS); }

# the bench exits with status 0 after BENCH FAIL too, so a run counts as failed where it reports errors, the ID
# error among them, and no pass
1g5-revision1-fails: 1g5-rev1-src
	$(g15_build_command)
	rm -rf $(G15_REV1_BENCH)
	mkdir -p $(G15_REV1_BENCH)
	@$(call build_bench,$(G15_REV1_BENCH),$(G15_BENCH_TOP),$(call g15_bench_files,$(G15_REV1_SRC))) \
		|| { tail -20 $(G15_REV1_BENCH)/build.log; echo "1g5 revision 1: the bench did not build"; exit 1; }
	@passed=""; \
	for name in $(G15_REV1_TESTS); do \
		log=$(G15_REV1_BENCH)/$$name.log; \
		$(call g15_bench_test,$(G15_REV1_BENCH),$(G15_REV1_SRC),$$name); status=$$?; \
		errors=$$(sed -n 's/^simulated .* core cycles, \([0-9]*\) errors$$/\1/p' $$log); \
		echo "1g5 revision 1 $$name: exit $$status, $${errors:-no count of} errors"; \
		grep -m3 " ns ERROR " $$log; \
		if [ "$${errors:-0}" -gt 0 ] && grep -qx "BENCH FAIL" $$log && ! grep -qx "BENCH PASS" $$log \
			&& grep " ns ERROR " $$log | grep -qF "$(G15_ID_ERROR)"; then \
			echo "1g5 revision 1 $$name: fails with the ID error ($(G15_ID_ERROR))"; \
		else \
			echo "1g5 revision 1 $$name: NOT FAILED on the ID, $$(grep -m1 -E '%Error|BENCH PASS|BENCH FAIL' $$log)"; \
			passed="$$passed $$name"; \
		fi; \
	done; \
	test -z "$$passed" || { echo "1g5 revision 1: the bench does not fail$$passed on $(G15_REV1_SRC)"; exit 1; }; \
	echo "1g5 revision 1: $(G15_REV1_TESTS) fail on $(G15_REV1_SRC)"
