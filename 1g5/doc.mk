# synchronizer resolution time at SS: the grade's synthesized netlist and routed layout, and release 1.2's layout at
# 714 ps beside them
G15_SYNC_LEF_FILES = $(abspath $(wildcard $(LEF_DIR)/asap7_tech_*.lef $(LEF_DIR)/asap7sc7p5t_28_[RL]_1x_*.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_*.lef) $(LEF_DIR)/fakeregfile_64x64.lef $(LEF_DIR)/fakeram_256x64.lef)
G15_SYNC_BITS = 11
G15_CHECKS = $(G15)/checks

# SDC $(1), report $(2), design $(3)
sync_resolution = CORNER=slow LEF_FILES="$(G15_SYNC_LEF_FILES)" LIB_FILES="$(SLOW_LIB_FILES)" SDC_FILE=$(1) \
	SYNCHRONIZER_BITS=$(G15_SYNC_BITS) REPORT_FILE=$(2) $(3) \
	openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/sync_resolution.tcl > $(2).log 2>&1 \
	|| { tail -5 $(2).log; exit 1; }

.PHONY: 1g5-sync-resolution

1g5-sync-resolution:
	mkdir -p $(G15_CHECKS)
	$(call sync_resolution,$(G15_SDC),$(G15_CHECKS)/sync_resolution_synth.rpt,NETLIST_FILE=$(G15_NETLIST) TOP_MODULE=$(G15_TOP))
	$(call sync_resolution,$(G15_SDC),$(G15_CHECKS)/sync_resolution.rpt,DEF_FILE=$(G15_FINAL).def SPEF_FILE=$(G15_FINAL).spef)
	$(call sync_resolution,constraints/line_monitor.sdc,$(G15_CHECKS)/sync_resolution_release_1.2.rpt,DEF_FILE=$(ECO_FINAL).def SPEF_FILE=$(ECO_FINAL).spef)
	cat $(G15_CHECKS)/sync_resolution_synth.rpt $(G15_CHECKS)/sync_resolution.rpt $(G15_CHECKS)/sync_resolution_release_1.2.rpt
