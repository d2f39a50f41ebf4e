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

# whole sign-off of releases 1.0, 1.1 and 1.2 and the project's own checks, outside CI; release 1.2's slacks must
# stay within the record's tolerance of release 1.1's, 2% of the 714 ps period, outside the patch's cone: its
# registers, its spares, and all that a net it touched reaches through logic
RECORD_TOLERANCE_NS = 0.014

signoff: views spare-views eco-views eco-src eco-synth
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/line_monitor $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(SPARE_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/line_monitor_spares $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/line_monitor_eco $(SIGNOFF_FLAGS) || status=1; \
	mkdir -p build/checks; \
	$(PYTHON) scripts/slack_diff.py build/signoff/line_monitor build/signoff/line_monitor_spares \
		--out build/checks/spare_slack.rpt || status=1; \
	$(PYTHON) scripts/slack_diff.py build/signoff/line_monitor_spares build/signoff/line_monitor_eco \
		--patch eco/gates.txt --plan $(ECO)/plan.json --netlist $(ECO_FINAL).v --lef build/platform/asap7/lef \
		--tolerance-ns $(RECORD_TOLERANCE_NS) \
		--out build/checks/eco_slack.rpt || status=1; \
	for check in routed-check scan-shift equivalence equivalence-layout engines-bench reset-xcheck reset-xcheck-netlist \
		reset-paths clock-insertion eco-reset-paths eco-clock-insertion reset-random-start skid-proof write-hold-mutant \
		spare-check spare-routed-check \
		eco-check eco-equivalence eco-paths eco-difference eco-picture; do \
		$(MAKE) --no-print-directory $$check || { echo "FAILED $$check"; status=1; }; \
	done; \
	exit $$status

# landing run
# lanes run side by side and the steps of a lane one after another. A step also waits for the steps that build what
# it needs, so that no two steps build one stage at the same time, and fails without running when one of them failed.
CI_STAGES = platform e3-src synth place route final spares eco-synth metal-eco e3-synth e3-place
CI_LANES = flow eco function checks
CI_LANE.flow = $(CI_STAGES) engines-bench routed-check scan-shift equivalence-layout
CI_LANE.eco = eco-signoff eco-check eco-equivalence eco-paths early-check spare-check e3-check e3-early
CI_LANE.function = function-check e3-function spare-signoff spare-routed-check
CI_LANE.checks = model-check reset-random-start skid-proof reset-xcheck write-hold-mutant eco-src e3-assert-faults \
	equivalence check slvt withdrawn eco-function layout-signoff
CI_STEPS = $(foreach lane,$(CI_LANES),$(CI_LANE.$(lane)))

# threads of the lanes, 15 at any time
# the stages run on the 8 cores that flow/config.mk and e3/flow/config.mk give the flows, as the releases and the
# derivative's full pass were built, so the eco lane starts after the last stage and takes 4 of them. The engines bench and the write pin hold build with 4 Verilator
# jobs, and the scan shift simulates on 3 threads, whatever they are given.
CI_STAGE_THREADS = 8
CI_THREADS.flow = 4
CI_THREADS.eco = 4
CI_THREADS.function = 3
CI_THREADS.checks = 4

ci_result = $(patsubst %,$(CI_DIR)/%.result,$(1))
ci_lane = $(firstword $(foreach lane,$(CI_LANES),$(if $(filter $(1),$(CI_LANE.$(lane))),$(lane))))
ci_threads = $(if $(filter $(1),$(CI_STAGES)),$(CI_STAGE_THREADS),$(CI_THREADS.$(call ci_lane,$(1))))
ci_chain = $(if $(word 2,$(1)),$(eval $(call ci_result,$(word 2,$(1))): | $(call ci_result,$(word 1,$(1))))$(call ci_chain,$(wordlist 2,$(words $(1)),$(1))))

# what each step needs
$(call ci_result,synth eco-synth): $(call ci_result,platform)
$(call ci_result,place equivalence equivalence-layout): $(call ci_result,synth)
$(call ci_result,route check slvt withdrawn early-check): $(call ci_result,place)
$(call ci_result,final): $(call ci_result,route)
$(call ci_result,spares routed-check scan-shift equivalence-layout layout-signoff): $(call ci_result,final)
$(call ci_result,metal-eco spare-check spare-routed-check spare-signoff): $(call ci_result,spares)
$(call ci_result,eco-synth eco-function): $(call ci_result,eco-src)
$(call ci_result,metal-eco eco-equivalence): $(call ci_result,eco-synth)
$(call ci_result,eco-check eco-equivalence eco-signoff eco-paths): $(call ci_result,metal-eco)
$(call ci_result,e3-synth e3-function e3-assert-faults): $(call ci_result,e3-src)
$(call ci_result,e3-synth): $(call ci_result,platform)
$(call ci_result,e3-place): $(call ci_result,e3-synth)
$(call ci_result,e3-check e3-early): $(call ci_result,e3-place)

# order within the lanes
$(foreach lane,$(CI_LANES),$(call ci_chain,$(CI_LANE.$(lane))))
$(call ci_result,$(firstword $(CI_LANE.eco))): | $(call ci_result,$(lastword $(CI_STAGES)))

# one step, its output in build/ci/STEP.log and its result, lane, threads, start and end in build/ci/STEP.result
$(CI_DIR)/%.result:
	@$(if $(call ci_lane,$*),,echo "== $* is in no lane"; exit 1;) \
	start=$$(date +%s); failed=""; \
	for need in $^; do read -r result rest < $$need && [ "$$result" = pass ] || failed="$$failed $$(basename $$need .result)"; done; \
	if [ -n "$$failed" ]; then \
		echo "not run, because$$failed failed" > $(CI_DIR)/$*.log; \
		echo "blocked $(call ci_lane,$*) 0 $$start $$start" > $@; \
		echo "== $* not run:$$failed failed"; \
		exit 0; \
	fi; \
	echo "== $* started, $(call ci_threads,$*) threads"; \
	if $(MAKE) -j1 --no-print-directory $* THREADS=$(call ci_threads,$*) SIGNOFF_THREADS=$(call ci_threads,$*) \
		CHECK_THREADS=$(call ci_threads,$*) < /dev/null > $(CI_DIR)/$*.log 2>&1; then result=pass; else result=failed; fi; \
	end=$$(date +%s); \
	echo "$$result $(call ci_lane,$*) $(call ci_threads,$*) $$start $$end" > $@; \
	echo "== $* $$result after $$((end - start)) s"

# no Python bytecode during the run, because a cache folder in model/ or tests/ changes the stamp of the ECO copy
# and would make a later step rebuild that copy while others read it
ci: export PYTHONDONTWRITEBYTECODE = 1

# a step that left no result counts as failed
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@date +%s > $(CI_DIR)/start
	@$(MAKE) -j$(words $(CI_LANES)) --no-print-directory $(foreach lane,$(CI_LANES),$(call ci_result,$(lastword $(CI_LANE.$(lane))))) \
		|| echo "== the step runner stopped"
	@start=$$(cat $(CI_DIR)/start); end=$$(date +%s); passed=0; failed=0; \
	echo; printf '%-20s %-9s %7s %7s %7s  %s\n' step lane threads start time result; \
	for step in $(CI_STEPS); do \
		set -- missing - 0 $$start $$start; \
		if [ -f $(CI_DIR)/$$step.result ]; then set -- $$(cat $(CI_DIR)/$$step.result); fi; \
		case $$1 in pass) shown=pass;; failed) shown=FAILED;; blocked) shown="not run";; *) shown="no result";; esac; \
		if [ $$1 = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
		printf '%-20s %-9s %7s %4d:%02d %4d:%02d  %s\n' $$step $$2 $$3 $$((($$4 - start) / 60)) $$((($$4 - start) % 60)) \
			$$((($$5 - $$4) / 60)) $$((($$5 - $$4) % 60)) "$$shown"; \
	done; \
	for step in $(CI_STEPS); do \
		if grep -qs '^failed ' $(CI_DIR)/$$step.result; then echo; echo "-- $$step, end of $(CI_DIR)/$$step.log"; tail -n 25 $(CI_DIR)/$$step.log; fi; \
	done; \
	peak=$$(cat $(CI_DIR)/*.result 2>/dev/null | awk '{print $$4, $$3; print $$5, -$$3}' | sort -n -k1,1 -k2,2 \
		| awk '{threads += $$2; if (threads > peak) peak = threads} END {print peak + 0}'); \
	echo; echo "whole run $$(((end - start) / 60)):$$(printf %02d $$(((end - start) % 60))), at most $$peak threads at once on $$(nproc) cores"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
