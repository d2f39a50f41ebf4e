# three-engine bench: its cases, written by the derivative's own model in the source copy, and the sign-off
# command's function checks on that copy
E3_CONFIG = signoff/line_monitor_e3.toml

.PHONY: e3-cases e3-function

# the copy's cases come with it
e3-cases: e3-src

e3-function: e3-cases
	$(SIGNOFF) run $(E3_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out build/signoff/e3_function
