# synchronizer resolution time at SS: the grade's synthesized netlist and routed layout, and release 1.3's layout at
# 714 ps beside them
G15_SYNC_LEF_FILES = $(abspath $(wildcard $(LEF_DIR)/asap7_tech_*.lef $(LEF_DIR)/asap7sc7p5t_28_[RL]_1x_*.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_*.lef) $(LEF_DIR)/fakeregfile_64x64.lef $(LEF_DIR)/fakeram_256x64.lef)
G15_SYNC_BITS = 11
G15_CHECKS = $(G15)/checks

.PHONY: 1g5-sync-resolution

1g5-sync-resolution:
	mkdir -p $(G15_CHECKS)
	$(call sync_resolution,$(G15_SDC),$(G15_CHECKS)/sync_resolution_synth.rpt,NETLIST_FILE=$(G15_NETLIST) TOP_MODULE=$(G15_TOP),$(G15_SYNC_LEF_FILES),$(G15_SYNC_BITS))
	$(call sync_resolution,$(G15_SDC),$(G15_CHECKS)/sync_resolution.rpt,DEF_FILE=$(G15_FINAL).def SPEF_FILE=$(G15_FINAL).spef,$(G15_SYNC_LEF_FILES),$(G15_SYNC_BITS))
	$(call sync_resolution,constraints/line_monitor.sdc,$(G15_CHECKS)/sync_resolution_release_1.3.rpt,DEF_FILE=$(FINAL).def SPEF_FILE=$(FINAL).spef,$(G15_SYNC_LEF_FILES),$(G15_SYNC_BITS))
	cat $(G15_CHECKS)/sync_resolution_synth.rpt $(G15_CHECKS)/sync_resolution.rpt $(G15_CHECKS)/sync_resolution_release_1.3.rpt
