# releases 1.0, 1.1, 1.2 and e3 1.0 rebuilt against their records: the synthesized netlists of releases 1.0 and e3 1.0
# and the routed layouts of releases 1.0 to 1.2 must hold the same items as when the releases were signed off,
# because the release 1.2 patch names nets that only the layout creates, and because the speed grade shares the RTL
# files with all four

REBUILD = build/rebuild
REBUILD_RECORDS = runs/rebuild
REBUILD_RECORD = $(PYTHON) scripts/rebuild_record.py

.PHONY: rebuild-check rebuild-check-faults

rebuild-check: synth final spares metal-eco e3-synth
	@status=0; \
	$(REBUILD_RECORD) check $(REBUILD_RECORDS)/release_1.0_netlist.json build/synth/line_monitor.v || status=1; \
	$(REBUILD_RECORD) check $(REBUILD_RECORDS)/release_1.0_layout.json $(FINAL).def || status=1; \
	$(REBUILD_RECORD) check $(REBUILD_RECORDS)/release_1.1_layout.json $(SPARE_FINAL).def || status=1; \
	$(REBUILD_RECORD) check $(REBUILD_RECORDS)/release_1.2_layout.json $(ECO_FINAL).def || status=1; \
	$(REBUILD_RECORD) check $(REBUILD_RECORDS)/release_e3_1.0_netlist.json $(E3_NETLIST) || status=1; \
	exit $$status

# bad copy $(2) checked against record $(1) must fail with exit 1 and name $(3); the copy is removed after its check
define rebuild_fault
	$(REBUILD_RECORD) check $(1) $(2) > $(2).log; status=$$?; rm -f $(2); \
	if [ $$status -eq 1 ] && grep -q -F "$(3)" $(2).log; then \
		echo "rebuild fault: $(notdir $(2)) fails and names $(3)"; \
	else \
		cat $(2).log; echo "rebuild fault: $(notdir $(2)) was not caught (exit $$status)"; exit 1; \
	fi
endef

REBUILD_FAULTS = $(REBUILD)/faults

rebuild-check-faults: synth final spares
	rm -rf $(REBUILD_FAULTS)
	mkdir -p $(REBUILD_FAULTS)

# one AND2 of the netlist made an OR2
	@cell=$$(awk '$$1 == "AND2x2_ASAP7_75t_R" { print $$2; exit }' build/synth/line_monitor.v); \
	sed '0,/^  AND2x2_ASAP7_75t_R /s//  OR2x2_ASAP7_75t_R /' build/synth/line_monitor.v > $(REBUILD_FAULTS)/cell.v; \
	$(call rebuild_fault,$(REBUILD_RECORDS)/release_1.0_netlist.json,$(REBUILD_FAULTS)/cell.v,changed $$cell)

# the input buffer that drives net131 moved by one site
	@awk '$$1 == "-" && $$2 == "input131" { for (i = 1; i <= NF; i++) if ($$i == "PLACED") $$(i + 2) += 54 } 1' \
		$(FINAL).def > $(REBUILD_FAULTS)/moved.def; \
	$(call rebuild_fault,$(REBUILD_RECORDS)/release_1.0_layout.json,$(REBUILD_FAULTS)/moved.def,changed input131)

# net131 renamed
	@sed 's/^    - net131 (/    - net131_renamed (/' $(FINAL).def > $(REBUILD_FAULTS)/renamed.def; \
	$(call rebuild_fault,$(REBUILD_RECORDS)/release_1.0_layout.json,$(REBUILD_FAULTS)/renamed.def,added net131_renamed)

# net131 and net2647 swap names, so the set of names stays the same
	@sed -e 's/^    - net131 (/    - net2647 (/' -e t -e 's/^    - net2647 (/    - net131 (/' $(SPARE_FINAL).def \
		> $(REBUILD_FAULTS)/swapped.def; \
	$(call rebuild_fault,$(REBUILD_RECORDS)/release_1.1_layout.json,$(REBUILD_FAULTS)/swapped.def,changed net2647)

# the first wire of clknet_leaf_6_hclk moved by one M3 track
	@awk 'net && /ROUTED/ { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 36; break }; net = 0 } $$1 == "-" { net = ($$2 == "clknet_leaf_6_hclk") } 1' \
		$(SPARE_FINAL).def > $(REBUILD_FAULTS)/wire.def; \
	$(call rebuild_fault,$(REBUILD_RECORDS)/release_1.1_layout.json,$(REBUILD_FAULTS)/wire.def,changed clknet_leaf_6_hclk)

	@echo "rebuild faults: every bad copy failed and named its change"

# landing run: after the release 1.1 checks of the function lane, once the stages they read have passed
CI_LANE.function += rebuild-check rebuild-check-faults
$(call ci_result,rebuild-check rebuild-check-faults): $(call ci_result,synth final spares)
$(call ci_result,rebuild-check): $(call ci_result,metal-eco e3-synth)
$(call ci_result,rebuild-check): | $(call ci_result,spare-routed-check)
$(call ci_result,rebuild-check-faults): | $(call ci_result,rebuild-check)
