# landing checks: the bench through sign-off, the flow as far as it goes, and the project's own checks

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/line_monitor.toml
SPARE_CONFIG = signoff/line_monitor_spares.toml
SIGNOFF_THREADS ?= 8
# the release bars by default, which hold the figures to runs/signoff.csv; a run of its own with --record writes them
SIGNOFF_FLAGS ?= --release
CI_DIR = build/ci


.PHONY: signoff ci model-check function-check early-check slvt withdrawn routed-check layout-signoff skid-proof \
	spare-routed-check spare-signoff

model-check:
	$(PYTHON) -m model.selftest
	$(PYTHON) -m model.make_cases --check

function-check:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out build/signoff/function

early-check: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early build/flow/place/line_monitor.def -j $(SIGNOFF_THREADS) --out build/signoff/early

slvt: place
	$(PYTHON) scripts/check_slvt.py build/synth/line_monitor.v build/flow/place/line_monitor.def

withdrawn: place
	$(PYTHON) scripts/check_withdrawn.py build/synth/line_monitor.v build/flow/place/line_monitor.def

# the symbol input skid never holds a burst start behind its first entry, proved with every other input free;
# the cover task shows the skid full and a start at its head
SBY ?= sby

skid-proof:
	rm -rf build/formal
	mkdir -p build/formal
	$(SBY) -f --prefix build/formal/skid formal/skid.sby > build/formal/skid.log 2>&1 || { tail -20 build/formal/skid.log; exit 1; }
	grep -q "skid_prove\] DONE (PASS" build/formal/skid.log && grep -q "skid_cover\] DONE (PASS" build/formal/skid.log

# the routed layout against the floorplan and scan targets, the withdrawn macro in its GDS, and the IR feed points on its straps
routed-check: final
	mkdir -p build/checks
	$(PYTHON) scripts/check_floorplan.py --def build/flow/final/line_monitor.def --lef build/platform/asap7/lef \
		--config flow/config.mk --pdn flow/pdn.tcl --out build/checks/floorplan_routed.rpt
	$(PYTHON) scripts/check_slvt.py build/flow/final/line_monitor.def
	$(PYTHON) scripts/check_withdrawn.py build/flow/final/line_monitor.v build/flow/final/line_monitor.def build/flow/final/line_monitor.gds
	$(PYTHON) scripts/ir_sources.py build/flow/final/line_monitor.def signoff/line_monitor.sources.toml --check

# the routed layout through sign-off's layout and timing checks: legal macros, supplies, routes, router DRC, slack
layout-signoff: final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,antenna,slack,electrical,clocks,constrained,sdc,exceptions \
		-j $(SIGNOFF_THREADS) --out build/signoff/layout

# release 1.1 layout against the same floorplan and scan targets, and its IR feed points
spare-routed-check: spares
	mkdir -p build/checks
	$(PYTHON) scripts/check_floorplan.py --def $(SPARE_FINAL).def --lef build/platform/asap7/lef \
		--config flow/config.mk --pdn flow/pdn.tcl --spares spare_g --out build/checks/floorplan_spares.rpt
	$(PYTHON) scripts/check_slvt.py $(SPARE_FINAL).def
	$(PYTHON) scripts/check_withdrawn.py $(SPARE_FINAL).v $(SPARE_FINAL).def $(SPARE_FINAL).gds
	$(PYTHON) scripts/ir_sources.py $(SPARE_FINAL).def signoff/line_monitor.sources.toml --check
	$(PYTHON) scripts/spare_table.py --def $(SPARE_FINAL).def --lef build/platform/asap7/lef --out doc/spare_groups.rst --check

# the ECO against its start: nothing of release 1.0 moved, legal placement, clean routes
spare-signoff: spares
	$(SIGNOFF) run $(SPARE_CONFIG) --only frozen,placement,routing -j $(SIGNOFF_THREADS) --out build/signoff/spares_layout

# whole sign-off of releases 1.0 and 1.1 and the project's own checks, outside CI
signoff: views spare-views
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/line_monitor $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(SPARE_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/line_monitor_spares $(SIGNOFF_FLAGS) || status=1; \
	mkdir -p build/checks; \
	$(PYTHON) scripts/slack_diff.py build/signoff/line_monitor build/signoff/line_monitor_spares \
		--out build/checks/spare_slack.rpt || status=1; \
	for check in routed-check scan-shift equivalence equivalence-layout engines-bench reset-xcheck reset-xcheck-netlist \
		reset-paths clock-insertion reset-random-start skid-proof write-hold-mutant spare-check spare-routed-check; do \
		$(MAKE) --no-print-directory $$check || { echo "FAILED $$check"; status=1; }; \
	done; \
	exit $$status

# every step runs; the summary line counts them
CI_STEPS = model-check function-check engines-bench reset-random-start write-hold-mutant skid-proof place check early-check slvt withdrawn reset-xcheck equivalence \
	route routed-check scan-shift equivalence-layout layout-signoff spares spare-check spare-routed-check spare-signoff

ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
