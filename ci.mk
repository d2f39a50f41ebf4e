# landing checks: the bench through sign-off, the flow as far as it goes, and the project's own checks

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/line_monitor.toml
SIGNOFF_THREADS ?= 8
CI_DIR = build/ci

.PHONY: ci model-check function-check early-check slvt withdrawn

model-check:
	$(PYTHON) -m model.selftest
	$(PYTHON) -m model.make_cases --check

function-check:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_THREADS) --out build/signoff/function

early-check: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early build/flow/place/line_monitor.def -j $(SIGNOFF_THREADS) --out build/signoff/early

slvt: place
	$(PYTHON) scripts/check_slvt.py build/synth/line_monitor.v build/flow/place/line_monitor.def

withdrawn: place
	$(PYTHON) scripts/check_withdrawn.py build/synth/line_monitor.v build/flow/place/line_monitor.def

# every step runs; the summary line counts them
CI_STEPS = model-check function-check engines-bench place check early-check slvt withdrawn reset-xcheck equivalence

ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
