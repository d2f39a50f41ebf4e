# speed grade line_monitor_1g5: its source, release 1.2's (interface revision 2) with the grade's design file, written
# to a copy so that rtl/, tb/ and model/ keep building releases 1.0 to 1.2 and e3 1.0; the top stays line_monitor,
# since release 1.2's bench instantiates it
G15 = build/1g5
G15_SRC = $(G15)/src
G15_PATCHES = eco/tb.patch $(sort $(wildcard 1g5/*.patch))
# top parameters that the grade's copy sets, for generate branches that no earlier release elaborates
G15_PARAMETERS = SWEEP_PREFIX_ADD=1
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

# the engines' sweep with the grade's parallel-prefix lane sums against the released sweep, proved equal for all
# inputs and states; the same proof must fail on a copy whose carries come one bit late and on one whose group carry
# term is held at 0
G15_FORMAL = $(G15)/formal

.PHONY: 1g5-sweep-proof

1g5-sweep-proof:
	rm -rf $(G15_FORMAL)
	mkdir -p $(G15_FORMAL)/late_carry/rtl $(G15_FORMAL)/late_carry/formal
	yosys -q -l $(G15_FORMAL)/sweep_prefix.log formal/sweep_prefix.ys > /dev/null 2>&1 \
		|| { tail -20 $(G15_FORMAL)/sweep_prefix.log; echo "sweep proof: not proven"; exit 1; }
	grep -q "Equivalence successfully proven" $(G15_FORMAL)/sweep_prefix.log
	sed -e 's/{group_generate\[16:0\], 1/{group_generate[15:0], 2/' rtl/histogram_sweep.sv \
		> $(G15_FORMAL)/late_carry/rtl/histogram_sweep.sv
	! cmp -s rtl/histogram_sweep.sv $(G15_FORMAL)/late_carry/rtl/histogram_sweep.sv
	cp formal/sweep_prefix.ys $(G15_FORMAL)/late_carry/formal/
	cd $(G15_FORMAL)/late_carry && ! yosys -q -l sweep_prefix.log formal/sweep_prefix.ys > /dev/null 2>&1
	grep -q "unproven \$$equiv cells in 'equiv_status -assert'" $(G15_FORMAL)/late_carry/sweep_prefix.log
# the mutant that the bench's draw left alive in this code: a group carry term held at 0
	mkdir -p $(G15_FORMAL)/dropped_carry/rtl $(G15_FORMAL)/dropped_carry/formal
	sed -e 's/| (group_propagate\[bit_index\] & group_generate\[bit_index - span\]);/| 1{apos}b0;/' rtl/histogram_sweep.sv \
		| sed -e "s/{apos}/'/" > $(G15_FORMAL)/dropped_carry/rtl/histogram_sweep.sv
	! cmp -s rtl/histogram_sweep.sv $(G15_FORMAL)/dropped_carry/rtl/histogram_sweep.sv
	cp formal/sweep_prefix.ys $(G15_FORMAL)/dropped_carry/formal/
	cd $(G15_FORMAL)/dropped_carry && ! yosys -q -l sweep_prefix.log formal/sweep_prefix.ys > /dev/null 2>&1
	grep -q "unproven \$$equiv cells in 'equiv_status -assert'" $(G15_FORMAL)/dropped_carry/sweep_prefix.log
	@echo "sweep proof: PREFIX_ADD = 1 equals PREFIX_ADD = 0; the late-carry copy fails ($$(grep -c '^ *Unproven' $(G15_FORMAL)/late_carry/sweep_prefix.log) unproven), and so does the dropped-carry copy ($$(grep -c '^ *Unproven' $(G15_FORMAL)/dropped_carry/sweep_prefix.log) unproven)"
