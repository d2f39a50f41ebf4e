# three-engine bench: its cases, written by the derivative's own model in the source copy, and the sign-off
# command's function checks on that copy
E3_CONFIG = signoff/line_monitor_e3.toml
E3_THREADS = 4

.PHONY: e3-cases e3-function

# the guard discards three bursts after an edge at three engines, so the copy's cases are made again
e3-cases: e3-src
	cd $(E3_SRC) && $(PYTHON) -m model.make_cases --quiet --out tests/cases

e3-function: e3-cases
	$(SIGNOFF) run $(E3_CONFIG) --only lock,design,bench,mutants,coverage -j $(E3_THREADS) --out build/signoff/e3_function
