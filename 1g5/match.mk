# the speed grade's outline, keep-out, pins and macros against release 1.3's DEF and abstract, which hold release
# 1.2's pins and macro places
G15_CHECKS = $(G15)/checks
G15_MATCH = $(PYTHON) scripts/check_outline_match.py --lef $(G15_LEF)
G15_MATCH_THREADS = 3
# a macro may move where a path report calls for it; pass --fixed-macros here to fail on any move
G15_MATCH_FLAGS =

.PHONY: 1g5-floorplan-match 1g5-abstract-match 1g5-floorplan-match-faults

# placed DEF, and the routed one once the final stage has written it
1g5-floorplan-match: 1g5-place final
	mkdir -p $(G15_CHECKS)
	$(G15_MATCH) --def $(G15_PLACE).def --reference $(FINAL).def $(G15_MATCH_FLAGS) --out $(G15_CHECKS)/match_place.rpt
	if [ -f $(G15_FINAL).def ]; then \
		$(G15_MATCH) --def $(G15_FINAL).def --reference $(FINAL).def $(G15_MATCH_FLAGS) --out $(G15_CHECKS)/match_final.rpt; \
	else \
		echo "1g5-floorplan-match: no routed DEF in $(G15)/flow/final yet, placed DEF alone checked"; \
	fi

# the abstract carries no rows or macros, and its keep-out side comes from the four-engine outline
1g5-abstract-match: 1g5-place views
	mkdir -p $(G15_CHECKS)
	$(G15_MATCH) --def $(G15_PLACE).def --reference $(VIEWS)/line_monitor.lef --outline flow/outline.mk \
		--out $(G15_CHECKS)/abstract_place.rpt
	if [ -f $(G15_FINAL).def ]; then \
		$(G15_MATCH) --def $(G15_FINAL).def --reference $(VIEWS)/line_monitor.lef --outline flow/outline.mk \
			--out $(G15_CHECKS)/abstract_final.rpt; \
	else \
		echo "1g5-abstract-match: no routed DEF in $(G15)/flow/final yet, placed DEF alone checked"; \
	fi
	rm -rf $(G15_CHECKS)/abstract_faults
	$(PYTHON) tests/outline_match_faults.py --def $(G15_PLACE).def --reference $(VIEWS)/line_monitor.lef \
		--outline flow/outline.mk --lef $(G15_LEF) --work $(G15_CHECKS)/abstract_faults --threads $(G15_MATCH_THREADS)

# bad copies of the placed DEF, each of which must fail on its own item
1g5-floorplan-match-faults: 1g5-place final
	rm -rf $(G15_CHECKS)/match_faults
	$(PYTHON) tests/outline_match_faults.py --def $(G15_PLACE).def --reference $(FINAL).def \
		--lef $(G15_LEF) --work $(G15_CHECKS)/match_faults --threads $(G15_MATCH_THREADS)
