# runs of the link fault bench, each a test and an engine count
POPPY ?= poppy
LINK_FAULTS_RTL ?= rtl
LINK_FAULTS_DIR = build/link_faults
LINK_FAULTS_FIXED = discarded_waiting@4 discarded_waiting@3 discarded_waiting@2 edge_pairs@4 edge_pairs@3 edge_pairs@2 \
	edge_throughput@2 edge_throughput@3 edge_throughput@4 phase_records@4 phase_records@3 phase_records@2
LINK_FAULTS_FRAMING = wrapped_unknown_tag@4 wrapped_unknown_tag@3 wrapped_unknown_tag@2
LINK_FAULTS_HELD = two_held@4 two_held@3 two_held@2
LINK_FAULTS_LOST = labels_lost@4 labels_lost@3 labels_lost@2
LINK_FAULTS_RUNS ?= $(LINK_FAULTS_FIXED) $(LINK_FAULTS_FRAMING) $(LINK_FAULTS_HELD) $(LINK_FAULTS_LOST)

# verilator jobs of a build, and runs side by side
LINK_FAULTS_JOBS ?= 3

# the bench's own file, and the models and register map that it takes from the root of the source under test
LINK_FAULTS_BENCH = tests/benches/link_faults_tb.sv
LINK_FAULTS_SUPPORT = memories/models/fakeram_256x64.sv memories/models/fakeregfile_64x64.sv \
	tb/models/ICGx1_ASAP7_75t_R.sv tb/bench_pkg.sv

# the check that each test fails on where its fault is present
LINK_FAULTS_TESTS = discarded_waiting edge_pairs edge_throughput phase_records labels_lost wrapped_unknown_tag two_held
link_faults_reason_discarded_waiting = ^FAIL .* UNKNOWN_TAGS:
link_faults_reason_edge_pairs = ^FAIL spacing 1 FIT_UPDATES rise:
link_faults_reason_edge_throughput = ^FAIL ENGINES=[0-9] worst burst interval:
link_faults_reason_phase_records = ^FAIL phase records burst 6 start after the guard:
link_faults_reason_labels_lost = ^FAIL labels lost N=[0-9]+ RELEASED_PHASE rise:
link_faults_reason_wrapped_unknown_tag = ^FAIL wrapped tag k=[0-9]+ UNKNOWN_TAGS:
link_faults_reason_two_held = ^FAIL two held [a-z ]+ RELEASED_PHASE[a-z0-9 ]*:

# one build for each engine count of the runs $(3), from the RTL folder $(1) and the models and register map under
# $(4) (the project when empty), into folder $(2)
define link_faults_build
	rm -rf $(2)
	@test -f $(1)/line_monitor.sv || { echo "LINK FAULTS FAIL: no line_monitor.sv in $(1)"; exit 1; }
	@for engines in $(sort $(foreach run,$(3),$(lastword $(subst @, ,$(run))))); do \
		mkdir -p $(2)/engines$$engines; \
		$(POPPY) verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(LINK_FAULTS_JOBS) \
			--top-module link_faults_tb -GENGINES=$$engines -Mdir $(2)/engines$$engines/obj -o link_faults_tb \
			$(1)/*.sv $(addprefix $(or $(4),.)/,$(LINK_FAULTS_SUPPORT)) $(LINK_FAULTS_BENCH) \
			> $(2)/engines$$engines/build.log 2>&1 \
			|| { tail -20 $(2)/engines$$engines/build.log; echo "LINK FAULTS FAIL: the bench did not build at ENGINES=$$engines from $(1)"; exit 1; }; \
	done
endef

# The runs $(2), which must pass, and $(3), which must fail on their own check or on the check $(6) where given, in
# folder $(1), with the run arguments $(5); $(4) names the failing kind in the report. The runs go side by side and
# are reported in their order, with each one's own time.
define link_faults_runs
	@for run in $(2) $(3); do echo $$run; done | xargs -P $(LINK_FAULTS_JOBS) -I RUN sh -c '\
		name=$${0%@*}; engines=$${0#*@}; log=$(1)/$$name.engines$$engines.log; \
		rm -f $$log.status; start=$$(date +%s%N); \
		timeout 600 $(1)/engines$$engines/obj/link_faults_tb +test=$$name $(5) > $$log 2>&1; status=$$?; \
		echo $$status $$(( ($$(date +%s%N) - start) / 100000000 )) > $$log.status' RUN
	@failed=""; \
	for run in $(2) $(3); do \
		name=$${run%@*}; engines=$${run#*@}; \
		log=$(1)/$$name.engines$$engines.log; \
		status=missing; tenths=0; \
		test -f $$log.status && read -r status tenths < $$log.status; \
		passed=0; \
		if [ "$$status" = 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then passed=1; fi; \
		summary="$$(grep -m1 '^simulated' $$log), $$((tenths / 10)).$$((tenths % 10)) s"; \
		asserts=$$(grep -c 'Assertion failed in link_faults_tb.dut' $$log); \
		if [ "$$asserts" -gt 0 ]; then summary="$$summary, $$asserts RTL assertion failures"; fi; \
		case "$$name" in \
			$(foreach test,$(LINK_FAULTS_TESTS),$(test)$(rparen) reason='$(or $(6),$(link_faults_reason_$(test)))';;) \
			*) echo "LINK FAULTS FAIL: no check named for test $$name"; exit 1;; \
		esac; \
		if echo " $(2) " | grep -q " $$run "; then \
			if [ $$passed -eq 1 ]; then \
				echo "$$name at ENGINES=$$engines: pass, $$summary"; \
			else \
				echo "$$name at ENGINES=$$engines: FAIL, exit $$status, $$summary"; \
				grep -E '^FAIL|%Error' $$log | head -8; \
				failed="$$failed $$run"; \
			fi; \
		elif [ $$passed -eq 0 ] && [ "$$status" != 0 ] && [ "$$status" != missing ] && grep -qE "$$reason" $$log; then \
			echo "$$name at ENGINES=$$engines: $(4), fails on its check, exit $$status, $$summary"; \
			grep -E "$$reason" $$log | head -4; \
		else \
			echo "$$name at ENGINES=$$engines: $(4), does not fail on its check ($$reason), exit $$status, $$summary"; \
			grep -E '^FAIL|%Error' $$log | head -4; \
			failed="$$failed $$run"; \
		fi; \
	done; \
	test -z "$$failed" || { echo "LINK FAULTS FAIL:$$failed"; exit 1; }; \
	echo "LINK FAULTS PASS: $(if $(2),$(call link_faults_count,$(2)) passed)$(if $(2),$(if $(3),$(comma) and ))$(if $(3),$(words $(3)) $(4) $(if $(word 2,$(3)),runs failed on their checks,run failed on its check))"
endef
link_faults_count = $(words $(1)) $(if $(word 2,$(1)),runs,run)
comma = ,
rparen = )

link-faults:
	$(call link_faults_build,$(LINK_FAULTS_RTL),$(LINK_FAULTS_DIR)/run,$(LINK_FAULTS_RUNS))
	$(call link_faults_runs,$(LINK_FAULTS_DIR)/run,$(LINK_FAULTS_RUNS))

# every run on the source of each product, with its own models and register map
link-faults-e3: e3-src
	$(call link_faults_build,$(E3_SRC)/rtl,$(LINK_FAULTS_DIR)/e3,$(LINK_FAULTS_RUNS),$(E3_SRC))
	$(call link_faults_runs,$(LINK_FAULTS_DIR)/e3,$(LINK_FAULTS_RUNS))

link-faults-1g5: 1g5-src
	$(call link_faults_build,$(G15_SRC)/rtl,$(LINK_FAULTS_DIR)/1g5,$(LINK_FAULTS_RUNS),$(G15_SRC))
	$(call link_faults_runs,$(LINK_FAULTS_DIR)/1g5,$(LINK_FAULTS_RUNS))

# Copies of rtl/ with a patch of tests/benches that takes a mend back, each with the runs that must fail there on
# their own check and guard runs that must pass, which hold a rule that the copy already meets. Every patch must
# apply without fuzz, so that a change of rtl/ shows here first.
define link_faults_copy
	rm -rf $(2)
	mkdir -p $(2)
	cp -r rtl $(2)/rtl
	patch -f -s -F 0 --no-backup-if-mismatch -d $(2) -p1 < $(1)
endef

# copy $(1) made with patch $(2), the guard runs $(3) and the failing runs $(4), reported as $(5)
define link_faults_copy_runs
	$(call link_faults_copy,$(2),$(LINK_FAULTS_DIR)/$(1))
	$(call link_faults_build,$(LINK_FAULTS_DIR)/$(1)/rtl,$(LINK_FAULTS_DIR)/$(1)/run,$(3) $(4))
	$(call link_faults_runs,$(LINK_FAULTS_DIR)/$(1)/run,$(3),$(4),$(5))
endef

# The RTL before the capture and sweep mends releases as the phase records do, and at two engines its unpaced
# guard bursts take the newer burst into the guard.
LINK_FAULTS_UNMENDED_GUARDS = edge_throughput@3 edge_throughput@4 phase_records@3 phase_records@4

link-faults-unmended:
	$(call link_faults_copy_runs,unmended,tests/benches/unmended.patch,$(LINK_FAULTS_UNMENDED_GUARDS),$(filter-out $(LINK_FAULTS_UNMENDED_GUARDS),$(LINK_FAULTS_FIXED)),unmended)

link-faults-framing:
	$(call link_faults_copy_runs,framing,tests/benches/framing.patch,$(LINK_FAULTS_LOST),$(LINK_FAULTS_FRAMING),unmended)

# the phase records hold every rule of the bench for up to four discarded bursts
LINK_FAULTS_RECORDS_GUARDS = $(filter-out $(LINK_FAULTS_LOST),$(LINK_FAULTS_RUNS))

link-faults-records:
	$(call link_faults_copy_runs,records,tests/benches/records.patch,$(LINK_FAULTS_RECORDS_GUARDS),$(LINK_FAULTS_LOST),unmended)

link-faults-e3-released:
	$(call link_faults_copy_runs,e3_released,tests/benches/e3_released.patch,$(LINK_FAULTS_FIXED) $(LINK_FAULTS_HELD),$(LINK_FAULTS_FRAMING) $(LINK_FAULTS_LOST),released)

# Mutants of the count a tag, each a patch that changes one line of rtl/tag_table.sv, with their runs and the
# bench check that those must fail on. The level checks of the tag table fire on every cycle that some of them
# hold a wrong count, so the runs go on past failed RTL assertions to reach the bench's own checks.
LINK_FAULTS_MUTANTS ?= drop_older low_kept drop_younger insert_without_c2 insert_one_as_two c1_ignores_order
link_faults_mutant_runs_drop_older = $(LINK_FAULTS_HELD)
link_faults_mutant_check_drop_older = ^FAIL two held labels RELEASED_PHASE after the second guard 1 labels: read 2, expected 1
link_faults_mutant_runs_low_kept = $(LINK_FAULTS_HELD)
link_faults_mutant_check_low_kept = ^FAIL two held labels RELEASED_PHASE after the second guard 1 labels: read 2, expected 1
link_faults_mutant_runs_drop_younger = two_held@4
link_faults_mutant_check_drop_younger = ^FAIL two held newer timeout RELEASED_PHASE after the guard 2 labels: read 2, expected 1
link_faults_mutant_runs_insert_without_c2 = two_held@4
link_faults_mutant_check_insert_without_c2 = ^FAIL two held labels RELEASED_PHASE after the guard 2 labels: read 1, expected 2
link_faults_mutant_runs_insert_one_as_two = $(LINK_FAULTS_HELD)
link_faults_mutant_check_insert_one_as_two = ^FAIL two held labels RELEASED_PHASE after the first guard 1 labels: read 2, expected 1
link_faults_mutant_runs_c1_ignores_order = $(LINK_FAULTS_HELD)
link_faults_mutant_check_c1_ignores_order = ^FAIL two held labels RELEASED_PHASE after the first guard 1 labels: read 2, expected 1

link-faults-mutant-%:
	@test -f tests/benches/mutant_$*.patch || { echo "LINK FAULTS FAIL: no tests/benches/mutant_$*.patch"; exit 1; }
	@test -n '$(link_faults_mutant_check_$*)' -a -n '$(link_faults_mutant_runs_$*)' || { echo "LINK FAULTS FAIL: no runs or check named for mutant $*"; exit 1; }
	$(call link_faults_copy,tests/benches/mutant_$*.patch,$(LINK_FAULTS_DIR)/mutant_$*)
	@! diff -rq rtl $(LINK_FAULTS_DIR)/mutant_$*/rtl > /dev/null || { echo "LINK FAULTS FAIL: mutant $* leaves the copy equal to rtl/"; exit 1; }
	@diff rtl $(LINK_FAULTS_DIR)/mutant_$*/rtl || true
	$(call link_faults_build,$(LINK_FAULTS_DIR)/mutant_$*/rtl,$(LINK_FAULTS_DIR)/mutant_$*/run,$(link_faults_mutant_runs_$*))
	$(call link_faults_runs,$(LINK_FAULTS_DIR)/mutant_$*/run,,$(link_faults_mutant_runs_$*),mutant $*,+verilator+error+limit+10000000,$(link_faults_mutant_check_$*))

link-faults-mutants: $(addprefix link-faults-mutant-,$(LINK_FAULTS_MUTANTS))
	@echo "LINK FAULTS PASS: every run failed on its check on the mutants $(strip $(LINK_FAULTS_MUTANTS))"

.PHONY: link-faults link-faults-e3 link-faults-1g5 link-faults-unmended link-faults-framing link-faults-records \
	link-faults-e3-released link-faults-mutants
