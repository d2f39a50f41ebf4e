# landing checks: the bench through sign-off, the flow as far as it goes, and the project's own checks

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/line_monitor.toml
SIGNOFF_THREADS ?= 8
# the release bars by default, which hold the figures to runs/signoff.csv; a run of its own with --record writes them
SIGNOFF_FLAGS ?= --release
CI_DIR = build/ci
RELEASE_DIR = build/release

.PHONY: signoff ci model-check function-check early-check slvt withdrawn routed-check layout-signoff skid-proof \
	signoff-run e3-signoff-run

model-check:
	$(PYTHON) -m model.selftest
	$(PYTHON) -m model.make_cases --check

function-check: bench-src
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out build/signoff/function

early-check: place bench-src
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

# the routed layout against the floorplan and scan targets, the withdrawn macro in its GDS, the IR feed points on its
# straps, and the spare table of the integration notes
routed-check: final
	mkdir -p build/checks
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL).def --lef build/platform/asap7/lef \
		--config flow/config.mk --pdn flow/pdn.tcl --spares spare_g --out build/checks/floorplan_routed.rpt
	$(PYTHON) scripts/check_slvt.py $(FINAL).def
	$(PYTHON) scripts/check_withdrawn.py $(FINAL).v $(FINAL).def $(FINAL).gds
	$(PYTHON) scripts/ir_sources.py $(FINAL).def signoff/line_monitor.sources.toml --check
	$(PYTHON) scripts/spare_table.py --def $(FINAL).def --lef build/platform/asap7/lef --out doc/spare_groups.rst --check

# the routed layout through sign-off's layout and timing checks: legal macros, supplies, routes, router DRC, slack
layout-signoff: final bench-src
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,antenna,slack,electrical,clocks,constrained,sdc,exceptions \
		-j $(SIGNOFF_THREADS) --out build/signoff/layout

# step runner of the landing run (CI) and the release run (RELEASE)
# Lanes run side by side and the steps of a lane one after another. A step also waits for the steps that build what
# it needs, so that no two steps build one stage at the same time, and fails without running when one of them failed.
# Each run names its folder RUN_DIR, its lanes RUN_LANES, the steps of each lane RUN_LANE.LANE, the threads of each
# lane RUN_THREADS.LANE, and its stages RUN_STAGES, which take RUN_STAGE_THREADS.
step_result = $(patsubst %,$($(1)_DIR)/%.result,$(2))
step_lane = $(firstword $(foreach lane,$($(1)_LANES),$(if $(filter $(2),$($(1)_LANE.$(lane))),$(lane))))
step_threads = $(if $(filter $(2),$($(1)_STAGES)),$($(1)_STAGE_THREADS),$($(1)_THREADS.$(call step_lane,$(1),$(2))))
step_chain = $(if $(word 2,$(2)),$(eval $(call step_result,$(1),$(word 2,$(2))): | $(call step_result,$(1),$(word 1,$(2))))$(call step_chain,$(1),$(wordlist 2,$(words $(2)),$(2))))
ci_result = $(call step_result,CI,$(1))
release_result = $(call step_result,RELEASE,$(1))

# each step runs in a make of its own, which a trial of the runner can replace with a stub
STEP_COMMAND = $(MAKE) -j1 --no-print-directory

# one step, its output in RUN_DIR/STEP.log and its result, lane, threads, start and end in RUN_DIR/STEP.result
define run_step
@$(if $(call step_lane,$(RUN),$*),,echo "== $* is in no lane"; exit 1;) \
start=$$(date +%s); failed=""; \
for need in $^; do read -r result rest < $$need && [ "$$result" = pass ] || failed="$$failed $$(basename $$need .result)"; done; \
if [ -n "$$failed" ]; then \
	echo "not run, because$$failed failed" > $(@D)/$*.log; \
	echo "blocked $(call step_lane,$(RUN),$*) 0 $$start $$start" > $@; \
	echo "== $* not run:$$failed failed"; \
	exit 0; \
fi; \
echo "== $* started, $(call step_threads,$(RUN),$*) threads"; \
if $(STEP_COMMAND) $* THREADS=$(call step_threads,$(RUN),$*) SIGNOFF_THREADS=$(call step_threads,$(RUN),$*) \
	CHECK_THREADS=$(call step_threads,$(RUN),$*) < /dev/null > $(@D)/$*.log 2>&1; then result=pass; else result=failed; fi; \
end=$$(date +%s); \
echo "$$result $(call step_lane,$(RUN),$*) $(call step_threads,$(RUN),$*) $$start $$end" > $@; \
echo "== $* $$result after $$((end - start)) s"
endef

$(CI_DIR)/%.result: RUN = CI
$(CI_DIR)/%.result:
	$(run_step)

$(RELEASE_DIR)/%.result: RUN = RELEASE
$(RELEASE_DIR)/%.result:
	$(run_step)

# the lanes of run $(1), then every lane to its end and a table of the steps with their lanes, threads, start times, run times and
# results, the end of each failed step's log and the whole run's time; a step that left no result counts as failed
define run_lanes
	$(foreach lane,$($(1)_LANES),$(info lane $(lane), $($(1)_THREADS.$(lane)) threads$(if $(filter $($(1)_STAGES),$($(1)_LANE.$(lane))), and $($(1)_STAGE_THREADS) for the stages): $(strip $($(1)_LANE.$(lane)))))
	@rm -rf $($(1)_DIR)
	@mkdir -p $($(1)_DIR)
	@date +%s > $($(1)_DIR)/start
	@+$(MAKE) -j$(words $($(1)_LANES)) --no-print-directory \
		$(foreach lane,$($(1)_LANES),$(call step_result,$(1),$(lastword $($(1)_LANE.$(lane))))) \
		|| echo "== the step runner stopped"
	@start=$$(cat $($(1)_DIR)/start); end=$$(date +%s); passed=0; failed=0; \
	echo; printf '%-24s %-9s %7s %7s %7s  %s\n' step lane threads start time result; \
	for step in $($(1)_STEPS); do \
		set -- missing - 0 $$start $$start; \
		if [ -f $($(1)_DIR)/$$step.result ]; then set -- $$(cat $($(1)_DIR)/$$step.result); fi; \
		case $$1 in pass) shown=pass;; failed) shown=FAILED;; blocked) shown="not run";; *) shown="no result";; esac; \
		if [ $$1 = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
		printf '%-24s %-9s %7s %4d:%02d %4d:%02d  %s\n' $$step $$2 $$3 $$((($$4 - start) / 60)) $$((($$4 - start) % 60)) \
			$$((($$5 - $$4) / 60)) $$((($$5 - $$4) % 60)) "$$shown"; \
	done; \
	for step in $($(1)_STEPS); do \
		if grep -qs '^failed ' $($(1)_DIR)/$$step.result; then echo; echo "-- $$step, end of $($(1)_DIR)/$$step.log"; tail -n 25 $($(1)_DIR)/$$step.log; fi; \
	done; \
	peak=$$(cat $($(1)_DIR)/*.result 2>/dev/null | awk '{print $$4, $$3; print $$5, -$$3}' | sort -n -k1,1 -k2,2 \
		| awk '{threads += $$2; if (threads > peak) peak = threads} END {print peak + 0}'); \
	echo; echo "whole run $$(((end - start) / 60)):$$(printf %02d $$(((end - start) % 60))), at most $$peak threads at once on $$(nproc) cores"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# no Python bytecode during a run, because a cache folder in model/ or tests/ changes the stamp of the ECO and
# derivative copies and would make a later step rebuild a copy while others read it
ci signoff: export PYTHONDONTWRITEBYTECODE = 1

# release run: release 1.3 and the derivative built, each through the whole sign-off command with $(SIGNOFF_FLAGS),
# their views written and every own check and report run
signoff-run: bench-src synth final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/line_monitor $(SIGNOFF_FLAGS)

e3-signoff-run: e3-src e3-synth e3-final
	$(SIGNOFF) run $(E3_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/line_monitor_e3 $(SIGNOFF_FLAGS)

# The stages and then the whole sign-off runs take the signoff lane, one at a time, on 8 threads, since one run can
# take 36 GB. The views and own checks share the other 7 threads in the benches and checks lanes beside them.
RELEASE_STAGES = platform bench-src e3-src e3-synth e3-place e3-final synth place route final
RELEASE_RUNS = e3-signoff-run signoff-run
RELEASE_LANES = signoff benches checks
RELEASE_LANE.signoff = $(RELEASE_STAGES) $(RELEASE_RUNS)
RELEASE_LANE.benches = engines-bench write-hold-mutant link-faults link-faults-records link-faults-unmended link-faults-framing \
	link-faults-e3-released link-faults-mutants link-faults-1g5 e3-bench-run e3-assert-faults link-faults-e3 reset-random-start \
	e3-reset-random-start views e3-spef-spread spef-spread spare-picture
RELEASE_LANE.checks = skid-proof reset-xcheck engines-bench-four-state e3-reset-xcheck e3-equivalence e3-check e3-views \
	e3-routed-check e3-spare-check e3-scan-shift e3-equivalence-layout e3-clock-insertion e3-reset-paths e3-picture \
	e3-route-picture equivalence reset-xcheck-netlist routed-check spare-check scan-shift equivalence-layout reset-paths \
	clock-insertion
RELEASE_STEPS = $(foreach lane,$(RELEASE_LANES),$(RELEASE_LANE.$(lane)))

# threads of the lanes, 15 at any time; the bench builds take 4 jobs whatever they are given
RELEASE_STAGE_THREADS = 8
RELEASE_THREADS.signoff = 8
RELEASE_THREADS.benches = 4
RELEASE_THREADS.checks = 3

# what each step needs; a step that reads a sign-off run only waits for it, since a run that fails still leaves its
# extraction and slacks, and the step fails on its own where they are missing
$(call release_result,synth e3-synth): $(call release_result,platform)
$(call release_result,e3-synth e3-reset-xcheck e3-reset-random-start e3-bench-run e3-assert-faults link-faults-e3): \
	$(call release_result,e3-src)
$(call release_result,e3-place e3-equivalence): $(call release_result,e3-synth)
$(call release_result,e3-final e3-check e3-picture): $(call release_result,e3-place)
$(call release_result,e3-signoff-run e3-views e3-routed-check e3-spare-check e3-scan-shift e3-equivalence-layout \
	e3-clock-insertion e3-reset-paths e3-route-picture e3-spef-spread): $(call release_result,e3-final)
$(call release_result,place equivalence reset-xcheck-netlist): $(call release_result,synth)
$(call release_result,route): $(call release_result,place)
$(call release_result,final): $(call release_result,route)
$(call release_result,signoff-run views routed-check spare-check scan-shift equivalence-layout reset-paths \
	clock-insertion spare-picture spef-spread): $(call release_result,final)
$(call release_result,signoff-run): $(call release_result,bench-src)
$(call release_result,e3-spef-spread): | $(call release_result,e3-signoff-run)
$(call release_result,spef-spread): | $(call release_result,signoff-run)

# order within the lanes
$(foreach lane,$(RELEASE_LANES),$(call step_chain,RELEASE,$(RELEASE_LANE.$(lane))))

signoff:
	$(call run_lanes,RELEASE)

# landing run
CI_STAGES = platform bench-src e3-src synth place route final e3-synth e3-place 1g5-src 1g5-synth 1g5-place
CI_LANES = flow layout function checks
CI_LANE.flow = $(CI_STAGES) engines-bench routed-check scan-shift equivalence-layout 1g5-function 1g5-early \
	1g5-floorplan-match 1g5-check 1g5-slvt 1g5-withdrawn
CI_LANE.layout = layout-signoff spare-check early-check e3-check e3-early
CI_LANE.function = function-check e3-function link-faults link-faults-records link-faults-unmended link-faults-framing \
	link-faults-e3-released link-faults-mutants link-faults-e3 link-faults-1g5
CI_LANE.checks = model-check reset-random-start skid-proof reset-xcheck write-hold-mutant e3-assert-faults \
	1g5-sweep-proof 1g5-revision1-fails equivalence check slvt withdrawn 1g5-equivalence
CI_STEPS = $(foreach lane,$(CI_LANES),$(CI_LANE.$(lane)))

# threads of the lanes, 15 at any time
# the stages run on the 8 cores that flow/config.mk and e3/flow/config.mk give the flows, as the releases and the
# derivative's full pass were built, so the layout lane starts after the last stage and takes 4 of them. The engines
# bench and the write pin hold build with 4 Verilator jobs, and the scan shift simulates on 3 threads, whatever they
# are given.
CI_STAGE_THREADS = 8
CI_THREADS.flow = 4
CI_THREADS.layout = 4
CI_THREADS.function = 3
CI_THREADS.checks = 4

# what each step needs
$(call ci_result,synth): $(call ci_result,platform)
$(call ci_result,place equivalence equivalence-layout): $(call ci_result,synth)
$(call ci_result,route check slvt withdrawn early-check): $(call ci_result,place)
$(call ci_result,final): $(call ci_result,route)
$(call ci_result,routed-check scan-shift equivalence-layout layout-signoff spare-check): $(call ci_result,final)
$(call ci_result,function-check early-check layout-signoff): $(call ci_result,bench-src)
$(call ci_result,e3-synth e3-function e3-assert-faults link-faults-e3): $(call ci_result,e3-src)
$(call ci_result,e3-synth): $(call ci_result,platform)
$(call ci_result,e3-place): $(call ci_result,e3-synth)
$(call ci_result,e3-check e3-early): $(call ci_result,e3-place)
$(call ci_result,1g5-synth 1g5-function link-faults-1g5): $(call ci_result,1g5-src)
$(call ci_result,1g5-synth): $(call ci_result,platform)
$(call ci_result,1g5-place 1g5-equivalence): $(call ci_result,1g5-synth)
$(call ci_result,1g5-early 1g5-floorplan-match 1g5-check 1g5-slvt 1g5-withdrawn): $(call ci_result,1g5-place)
$(call ci_result,1g5-floorplan-match): $(call ci_result,final)

# order within the lanes
$(foreach lane,$(CI_LANES),$(call step_chain,CI,$(CI_LANE.$(lane))))
$(call ci_result,$(firstword $(CI_LANE.layout))): | $(call ci_result,$(lastword $(CI_STAGES)))

ci:
	$(call run_lanes,CI)
