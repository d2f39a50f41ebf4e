# speed grade line_monitor_1g5: its source, release 1.2's (interface revision 2) with the grade's design file, written
# to a copy so that rtl/, tb/ and model/ keep building releases 1.0 to 1.2 and e3 1.0; the top stays line_monitor,
# since release 1.2's bench instantiates it
G15 = build/1g5
G15_SRC = $(G15)/src
G15_PATCHES = eco/rtl.patch eco/tb.patch $(sort $(wildcard 1g5/*.patch))
# top parameters that the grade's copy sets, for generate branches that no earlier release elaborates
G15_PARAMETERS =
G15_RTL_FILES = $(addprefix $(G15_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("1g5/design.json"))["files"]))'))
G15_SRC_INPUTS = $(G15_PATCHES) 1g5/design.json 1g5/source.mk scripts/grade_source.py rtl tb model tests memories/models

.PHONY: 1g5-src 1g5-function

1g5-src:
	@$(STAMP) check $(STAMPS)/1g5_src $(G15_SRC_INPUTS) --outputs $(G15_SRC)/design.json || { \
		set -e; \
		$(PYTHON) scripts/grade_source.py --design 1g5/design.json --patches $(G15_PATCHES) \
			$(foreach setting,$(G15_PARAMETERS),--parameter $(setting)) --out $(G15_SRC); \
		$(STAMP) write $(STAMPS)/1g5_src $(G15_SRC_INPUTS); }

# release 1.2's bench, coverage and mutants on the grade's source, through the sign-off command
G15_CONFIG = signoff/line_monitor_1g5.toml

1g5-function: 1g5-src
	$(SIGNOFF) run $(G15_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out build/signoff/1g5_function
