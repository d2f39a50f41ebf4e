# floorplan and scan targets held against the placed design
G15_CHECKS = $(G15)/checks

1g5-check: 1g5-place
	mkdir -p $(G15_CHECKS)
	$(PYTHON) scripts/check_floorplan.py --def $(G15_PLACE).def --lef $(G15_LEF) --config 1g5/flow/config.mk \
		--pdn flow/pdn.tcl --out $(G15_CHECKS)/floorplan_place.rpt

# sign-off's constraint and tap checks on the placed layout
1g5-early: 1g5-place
	$(SIGNOFF) run $(G15_CONFIG) --early $(G15_PLACE).def -j $(SIGNOFF_THREADS) --out build/signoff/1g5_early

# SLVT share and the withdrawn macro, from synthesis on
1g5-slvt: 1g5-place
	$(PYTHON) scripts/check_slvt.py $(G15_NETLIST) $(G15_PLACE).def

1g5-withdrawn: 1g5-place
	$(PYTHON) scripts/check_withdrawn.py $(G15_NETLIST) $(G15_PLACE).def

.PHONY: 1g5-check 1g5-early 1g5-slvt 1g5-withdrawn

# routed layout against the floorplan and scan targets, SLVT share, withdrawn macro and IR feed points; the grade
# is fed at release 1.2's points
1g5-routed-check: 1g5-final
	mkdir -p $(G15_CHECKS)
	$(PYTHON) scripts/check_floorplan.py --def $(G15_FINAL).def --lef $(G15_LEF) --config 1g5/flow/config.mk \
		--pdn flow/pdn.tcl --spares spare_g --out $(G15_CHECKS)/floorplan_routed.rpt
	$(PYTHON) scripts/check_slvt.py $(G15_FINAL).def
	$(PYTHON) scripts/check_withdrawn.py $(G15_FINAL).v $(G15_FINAL).def $(G15_FINAL).gds
	$(PYTHON) scripts/ir_sources.py $(G15_FINAL).def signoff/line_monitor.sources.toml --check

# spare count, ties, open outputs and reach, and the check seen failing on bad copies
1g5-spare-check: 1g5-final
	mkdir -p $(G15_CHECKS)
	$(PYTHON) scripts/check_spares.py --netlist $(G15_FINAL).v --def $(G15_FINAL).def --lef $(G15_LEF) \
		--config 1g5/flow/spares.cfg --out $(G15_CHECKS)/spares.rpt
	$(PYTHON) tests/spare_faults.py --netlist $(G15_FINAL).v --def $(G15_FINAL).def --lef $(G15_LEF) \
		--config 1g5/flow/spares.cfg --work $(G15_CHECKS)/spare_faults

# every chain of the routed netlist flushed
1g5-scan-shift: 1g5-final
	$(call scan_shift_run,$(G15_FINAL).v,$(G15_CHECKS)/scan_shift,spare_g,$(G15_CHECKS)/scan_shift.log)

.PHONY: 1g5-routed-check 1g5-spare-check 1g5-scan-shift

# synthesized netlist against the grade's RTL, and the routed netlist against the synthesized one, both with SLVT
# cells
G15_EQUIVALENCE_DIR = $(shell readlink -f build)/1g5/checks/equivalence

1g5-equivalence 1g5-equivalence-layout: private CHECK_LIBS += $(sort $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*))

1g5-equivalence: 1g5-synth
	$(call equivalence_synth,$(G15_SYNTH),$(G15_RTL_FILES),$(G15_EQUIVALENCE_DIR)/synth)

1g5-equivalence-layout: 1g5-synth 1g5-final
	$(call equivalence_netlists,$(G15_FINAL).odb,$(G15_SYNTH),$(G15_RTL_FILES),$(G15_EQUIVALENCE_DIR)/layout)

.PHONY: 1g5-equivalence 1g5-equivalence-layout

# four-state reset check on the grade's RTL. The check's bench runs a 714 ps core_clk, so a copy runs it at 666 ps.
G15_XCHECK_DIR = $(G15_CHECKS)/reset_xcheck
G15_MODELS = $(G15_SRC)/memories/models/fakeram_256x64.sv $(G15_SRC)/memories/models/fakeregfile_64x64.sv \
	$(G15_SRC)/tb/models/ICGx1_ASAP7_75t_R.sv

1g5-reset-xcheck: 1g5-src
	rm -rf $(G15_XCHECK_DIR)
	mkdir -p $(G15_XCHECK_DIR)
	sed -e 's/CORE_HALF_PS = 357;/CORE_HALF_PS = 333;/' \
		$(G15_SRC)/tests/reset_xcheck.sv > $(G15_XCHECK_DIR)/reset_xcheck.sv
	grep -q "{16'h4C4D, 8'h02, 8'd4}" $(G15_XCHECK_DIR)/reset_xcheck.sv
	grep -q 'CORE_HALF_PS = 333;' $(G15_XCHECK_DIR)/reset_xcheck.sv
	for file in $(G15_RTL_FILES) $(G15_MODELS) $(G15_XCHECK_DIR)/reset_xcheck.sv; do echo $(PROJECT)/$$file; done \
		> $(G15_XCHECK_DIR)/rtl.f
	$(call xcheck_runs,rtl,,$(G15_XCHECK_DIR))

# release 1.2's bench resets from random start states, at the grade's period
G15_BENCH_FILES = $(addprefix $(G15_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("1g5/design.json"))["bench"]["files"]))'))

1g5-reset-random-start: RANDOM_START_PERIOD_NS = 0.666
1g5-reset-random-start: 1g5-src
	$(call random_start_runs,$(G15_RTL_FILES) $(G15_MODELS) $(G15_BENCH_FILES),line_monitor_tb,$(G15_CHECKS)/random_start)

.PHONY: 1g5-reset-xcheck 1g5-reset-random-start

# clock insertion and reset paths of the routed layout as it stands, with SLVT timing; a missing layout fails
# instead of being built
1g5-clock-insertion:
	$(call clock_insertion_report,$(G15_FINAL),$(G15_CHECKS)/clock_insertion,$(G15_CHECKS)/clock_insertion.rpt)

1g5-reset-paths:
	$(call reset_paths_report,$(G15_FINAL),$(G15_CHECKS)/reset_paths,$(G15_CHECKS)/reset_paths.rpt,$(G15_SDC))

.PHONY: 1g5-clock-insertion 1g5-reset-paths

# the grade's whole sign-off run in both modes, on the threads of a sign-off run
1g5-signoff-run: 1g5-src 1g5-synth 1g5-final
	$(SIGNOFF) run $(G15_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/line_monitor_1g5

# a full pass: the layout with its pictures, the whole sign-off run, and the four-engine block's own checks on the grade
G15_PASS_CHECKS = 1g5-check 1g5-routed-check 1g5-spare-check 1g5-scan-shift 1g5-equivalence 1g5-equivalence-layout \
	1g5-reset-xcheck 1g5-reset-random-start 1g5-clock-insertion 1g5-reset-paths 1g5-sync-resolution \
	1g5-floorplan-match 1g5-sweep-proof 1g5-revision1-fails

1g5-pass: 1g5-final
	$(MAKE) --no-print-directory 1g5-picture 1g5-route-picture
	$(MAKE) --no-print-directory 1g5-signoff-run
	mkdir -p $(G15_CHECKS)
	@failed=""; for check in $(G15_PASS_CHECKS); do \
		$(MAKE) --no-print-directory $$check > $(G15_CHECKS)/$$check.log 2>&1 && echo "$$check: pass" \
			|| { echo "$$check: FAIL, see $(G15_CHECKS)/$$check.log"; failed="$$failed $$check"; }; \
	done; test -z "$$failed" || { echo "1g5-pass failed:$$failed"; exit 1; }

.PHONY: 1g5-signoff-run 1g5-pass
