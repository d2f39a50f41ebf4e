# runs of the link fault bench, each a test and an engine count
POPPY ?= poppy
LINK_FAULTS_RTL ?= rtl
LINK_FAULTS_DIR = build/link_faults
LINK_FAULTS_FIXED = discarded_waiting@4 discarded_waiting@3 discarded_waiting@2 edge_pairs@4 edge_pairs@3 edge_pairs@2 \
	edge_throughput@2 edge_throughput@3 edge_throughput@4 phase_records@4 phase_records@3 phase_records@2
LINK_FAULTS_FRAMING = wrapped_unknown_tag@4 wrapped_unknown_tag@3 wrapped_unknown_tag@2
LINK_FAULTS_RUNS ?= $(LINK_FAULTS_FIXED) $(LINK_FAULTS_FRAMING) two_held@4 two_held@3 two_held@2
LINK_FAULTS_JOBS ?= 3
LINK_FAULTS_BENCH = memories/models/fakeram_256x64.sv memories/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
	tb/bench_pkg.sv tests/benches/link_faults_tb.sv

# listed misses: runs that fail on rtl/ on their own check, because of a limit that the release notes list; a miss
# that starts to pass fails the target, so that the list and the notes are brought up to date
LINK_FAULTS_MISSES ?= labels_lost@4 labels_lost@3 labels_lost@2

# the check that each test fails on where its fault is present
LINK_FAULTS_TESTS = discarded_waiting edge_pairs edge_throughput phase_records labels_lost wrapped_unknown_tag two_held
link_faults_reason_discarded_waiting = ^FAIL .* UNKNOWN_TAGS:
link_faults_reason_edge_pairs = ^FAIL spacing 1 FIT_UPDATES rise:
link_faults_reason_edge_throughput = ^FAIL ENGINES=[0-9] worst burst interval:
link_faults_reason_phase_records = ^FAIL phase records burst 6 start after the guard:
link_faults_reason_labels_lost = ^FAIL labels lost N=[0-9]+ RELEASED_PHASE rise:
link_faults_reason_wrapped_unknown_tag = ^FAIL wrapped tag k=[0-9]+ UNKNOWN_TAGS:
link_faults_reason_two_held = ^FAIL two held [a-z ]+ RELEASED_PHASE[a-z0-9 ]*:

# the unmended copies: rtl/ with a patch that takes a mend back, the runs that must fail there on their own check,
# and the guard runs, which hold a figure or rule that the copy already meets. The copy before the capture and sweep
# mends releases as the phase records do, and at two engines its unpaced guard bursts take the newer burst into the
# guard.
LINK_FAULTS_UNMEND_PATCH ?= tests/benches/unmended.patch
LINK_FAULTS_GUARDS ?= edge_throughput@3 edge_throughput@4 phase_records@3 phase_records@4
LINK_FAULTS_UNMENDED = $(LINK_FAULTS_DIR)/unmended
LINK_FAULTS_FRAMING_PATCH ?= tests/benches/framing.patch
LINK_FAULTS_UNFRAMED = $(LINK_FAULTS_DIR)/framing

# one build for each engine count of the runs $(3), from the RTL folder $(1), into folder $(2)
define link_faults_build
	rm -rf $(2)
	@test -f $(1)/line_monitor.sv || { echo "LINK FAULTS FAIL: no line_monitor.sv in $(1)"; exit 1; }
	@for engines in $(sort $(foreach run,$(3),$(lastword $(subst @, ,$(run))))); do \
		mkdir -p $(2)/engines$$engines; \
		$(POPPY) verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(LINK_FAULTS_JOBS) \
			--top-module link_faults_tb -GENGINES=$$engines -Mdir $(2)/engines$$engines/obj -o link_faults_tb \
			$(1)/*.sv $(LINK_FAULTS_BENCH) > $(2)/engines$$engines/build.log 2>&1 \
			|| { tail -20 $(2)/engines$$engines/build.log; echo "LINK FAULTS FAIL: the bench did not build at ENGINES=$$engines from $(1)"; exit 1; }; \
	done
endef

# the runs $(2), which must pass, and $(3), which must fail on their own check, in folder $(1); $(4) names the
# failing kind in the report
define link_faults_runs
	@failed=""; \
	for run in $(2) $(3); do \
		name=$${run%@*}; engines=$${run#*@}; \
		log=$(1)/$$name.engines$$engines.log; \
		start=$$(date +%s%N); \
		timeout 600 $(1)/engines$$engines/obj/link_faults_tb +test=$$name > $$log 2>&1; status=$$?; \
		tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		passed=0; \
		if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then passed=1; fi; \
		summary="$$(grep -m1 '^simulated' $$log), $$((tenths / 10)).$$((tenths % 10)) s"; \
		case "$$name" in \
			$(foreach test,$(LINK_FAULTS_TESTS),$(test)$(rparen) reason='$(link_faults_reason_$(test))';;) \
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
		elif [ $$passed -eq 0 ] && [ $$status -ne 0 ] && grep -qE "$$reason" $$log; then \
			echo "$$name at ENGINES=$$engines: $(4), fails on its check, exit $$status, $$summary"; \
			grep -E "$$reason" $$log | head -4; \
		else \
			echo "$$name at ENGINES=$$engines: $(4), does not fail on its check ($$reason), exit $$status, $$summary"; \
			grep -E '^FAIL|%Error' $$log | head -4; \
			failed="$$failed $$run"; \
		fi; \
	done; \
	test -z "$$failed" || { echo "LINK FAULTS FAIL:$$failed"; exit 1; }; \
	echo "LINK FAULTS PASS: $(words $(2)) runs passed$(if $(3),$(comma) and $(words $(3)) $(4) runs failed on their checks)"
endef
comma = ,
rparen = )

link-faults:
	$(call link_faults_build,$(LINK_FAULTS_RTL),$(LINK_FAULTS_DIR)/run,$(LINK_FAULTS_RUNS) $(LINK_FAULTS_MISSES))
	$(call link_faults_runs,$(LINK_FAULTS_DIR)/run,$(LINK_FAULTS_RUNS),$(LINK_FAULTS_MISSES),listed miss)

# a copy $(2) of rtl/ with patch $(1)
define link_faults_copy
	rm -rf $(2)
	mkdir -p $(2)
	cp -r rtl $(2)/rtl
	patch -f -s --no-backup-if-mismatch -d $(2) -p1 < $(1)
endef

link-faults-unmended:
	$(call link_faults_copy,$(LINK_FAULTS_UNMEND_PATCH),$(LINK_FAULTS_UNMENDED))
	$(call link_faults_build,$(LINK_FAULTS_UNMENDED)/rtl,$(LINK_FAULTS_UNMENDED)/run,$(LINK_FAULTS_FIXED))
	$(call link_faults_runs,$(LINK_FAULTS_UNMENDED)/run,$(LINK_FAULTS_GUARDS),$(filter-out $(LINK_FAULTS_GUARDS),$(LINK_FAULTS_FIXED)),unmended)

link-faults-framing:
	$(call link_faults_copy,$(LINK_FAULTS_FRAMING_PATCH),$(LINK_FAULTS_UNFRAMED))
	$(call link_faults_build,$(LINK_FAULTS_UNFRAMED)/rtl,$(LINK_FAULTS_UNFRAMED)/run,$(LINK_FAULTS_FRAMING))
	$(call link_faults_runs,$(LINK_FAULTS_UNFRAMED)/run,,$(LINK_FAULTS_FRAMING),unmended)

# mutants of the phase records, each a patch on a copy of rtl/, and the check that its runs must fail on
LINK_FAULTS_MUTANTS ?= record_tag record_distance
LINK_FAULTS_MUTANT_RUNS ?= phase_records@4 phase_records@3 phase_records@2
link_faults_mutant_record_tag = ^FAIL phase records RELEASED_TIMEOUT: read 1, expected 0$$
link_faults_mutant_record_distance = ^FAIL phase records RELEASED_PHASE: read 2, expected 1$$

# The record check in the tag table fires on every cycle that the tag mutant holds record 3, so the runs go on
# past failed RTL assertions to reach the bench's own checks.
link-faults-mutant-%:
	rm -rf $(LINK_FAULTS_DIR)/mutant_$*
	mkdir -p $(LINK_FAULTS_DIR)/mutant_$*
	cp -r $(LINK_FAULTS_RTL) $(LINK_FAULTS_DIR)/mutant_$*/rtl
	@test -f tests/benches/mutant_$*.patch || { echo "LINK FAULTS FAIL: no tests/benches/mutant_$*.patch"; exit 1; }
	patch -f -s -F 0 --no-backup-if-mismatch -d $(LINK_FAULTS_DIR)/mutant_$* -p1 < tests/benches/mutant_$*.patch
	@! diff -rq $(LINK_FAULTS_RTL) $(LINK_FAULTS_DIR)/mutant_$*/rtl > /dev/null || { echo "LINK FAULTS FAIL: mutant $* leaves the copy equal to $(LINK_FAULTS_RTL)"; exit 1; }
	@diff -rq $(LINK_FAULTS_RTL) $(LINK_FAULTS_DIR)/mutant_$*/rtl || true
	$(call link_faults_build,$(LINK_FAULTS_DIR)/mutant_$*/rtl,$(LINK_FAULTS_DIR)/mutant_$*/run,$(LINK_FAULTS_MUTANT_RUNS))
	@reason='$(link_faults_mutant_$*)'; \
	test -n "$$reason" || { echo "LINK FAULTS FAIL: no check named for mutant $*"; exit 1; }; \
	failed=""; \
	for run in $(LINK_FAULTS_MUTANT_RUNS); do \
		name=$${run%@*}; engines=$${run#*@}; \
		log=$(LINK_FAULTS_DIR)/mutant_$*/run/$$name.engines$$engines.log; \
		start=$$(date +%s%N); \
		timeout 600 $(LINK_FAULTS_DIR)/mutant_$*/run/engines$$engines/obj/link_faults_tb +test=$$name \
			+verilator+error+limit+10000000 > $$log 2>&1; status=$$?; \
		tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		summary="$$(grep -m1 '^simulated' $$log), $$((tenths / 10)).$$((tenths % 10)) s, $$(grep -c 'Assertion failed in link_faults_tb.dut' $$log) RTL assertion failures"; \
		if [ $$status -ne 0 ] && ! grep -qx "BENCH PASS" $$log && grep -qE "$$reason" $$log; then \
			echo "mutant $* $$name at ENGINES=$$engines: fails as it must, exit $$status, $$summary"; \
			grep -E "$$reason" $$log | head -2; \
		else \
			echo "mutant $* $$name at ENGINES=$$engines: does not fail on its check ($$reason), exit $$status, $$summary"; \
			grep -E '^FAIL' $$log | head -4; \
			failed="$$failed $$run"; \
		fi; \
	done; \
	test -z "$$failed" || { echo "LINK FAULTS FAIL: mutant $*:$$failed"; exit 1; }

link-faults-mutants: $(addprefix link-faults-mutant-,$(LINK_FAULTS_MUTANTS))
	@echo "LINK FAULTS PASS: every phase records run failed on its check on the mutants $(strip $(LINK_FAULTS_MUTANTS))"

.PHONY: link-faults link-faults-unmended link-faults-framing link-faults-mutants
