# three-engine derivative line_monitor_e3: its source, the release 1.2 source at ENGINES = 3 with the derivative's
# own patches, written to a copy so that rtl/, tb/ and model/ keep building releases 1.0 to 1.2; the copy's cases
# are made again by its own model, since the guard discards three bursts after an edge at three engines
E3 = build/e3
E3_SRC = $(E3)/src
E3_PATCHES = eco/tb.patch $(sort $(wildcard e3/*.patch))
E3_BENCH = $(sort $(wildcard e3/tb/*.sv))
E3_RTL_FILES = $(addprefix $(E3_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("e3/design.json"))["files"]))'))
E3_SRC_INPUTS = $(E3_PATCHES) $(E3_BENCH) e3/design.json scripts/e3_source.py rtl tb model tests memories/models

.PHONY: e3-src

e3-src:
	@$(STAMP) check $(STAMPS)/e3_src $(E3_SRC_INPUTS) --outputs $(E3_SRC)/design.json || { \
		set -e; \
		$(PYTHON) scripts/e3_source.py --design e3/design.json --patches $(E3_PATCHES) --bench $(E3_BENCH) --out $(E3_SRC); \
		cd $(E3_SRC) && $(PYTHON) -m model.make_cases --quiet --out tests/cases && cd $(PROJECT); \
		$(STAMP) write $(STAMPS)/e3_src $(E3_SRC_INPUTS); }
