# speed grade line_monitor_1g5: synthesis, layout and checks in build/1g5, on flow files of its own in 1g5/flow and
# the four-engine block's stage scripts, which read the design from the flow's variables. The module stays
# line_monitor; the layout's files carry the level's name.
G15_FLOW_THREADS = 8
G15_TOP = line_monitor
G15_NAME = line_monitor_1g5
G15_LEF = build/platform/asap7/lef
G15_SYNTH = $(G15)/synth
G15_NETLIST = $(G15_SYNTH)/$(G15_TOP).v
G15_FLOW_CONFIG = $(PROJECT)/1g5/flow/config.mk
G15_WORK = $(PROJECT)/$(G15)/flow
G15_RESULTS = $(G15_WORK)/results/asap7/$(G15_NAME)/base
G15_REPORTS = $(G15_WORK)/reports/asap7/$(G15_NAME)/base
G15_STAMPS = $(STAMPS)/1g5_
# SLVT cells stand in the netlist from synthesis on, so every stage and report of the grade reads their timing
G15_SLVT_SLOW = $(abspath $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
G15_SLVT_FAST = $(abspath $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_FF_nldm_2[12]*.lib*))
1g5-%: private SLOW_LIB_FILES += $(G15_SLVT_SLOW)
1g5-%: private FAST_LIB_FILES += $(G15_SLVT_FAST)
# and every timing report of the grade reads its own functional constraints
G15_SDC = $(PROJECT)/1g5/constraints/line_monitor_1g5.sdc
1g5-%: export TIMING_SDC = $(G15_SDC)

.PHONY: 1g5-synth 1g5-outline

# synthesis
G15_SYNTH_SDC = 1g5/constraints/line_monitor_1g5_synthesis.sdc
# every threshold voltage offered; SLVT counts 4% larger than its twins, synthesis's default price of leakage
G15_VTS = RVT LVT SLVT
G15_SYNTH_FIGURES =
G15_SYNTH_EFFORT = high
G15_SYNTH_INPUTS = $(G15_RTL_FILES) tools/synth.tcl tools/flow.mk 1g5/constraints/line_monitor_1g5.sdc $(G15_SYNTH_SDC) \
	1g5/flow.mk $(STAMPS)/platform scripts/cell_count.py scripts/check_slvt.py

# stages keep their thread count whatever a caller passes, so that they repeat exactly
1g5-synth 1g5-floorplan 1g5-place 1g5-cts 1g5-grt 1g5-route 1g5-eco 1g5-spares 1g5-final: override THREADS = $(G15_FLOW_THREADS)
1g5-synth: 1g5-src platform
	@$(STAMP) check $(G15_STAMPS)synth $(G15_SYNTH_INPUTS) --outputs $(G15_NETLIST) || { \
		set -e; \
		rm -rf $(G15_SYNTH); \
		$(call synthesize_vts,$(G15_SYNTH),$(G15_RTL_FILES),$(G15_TOP),$(G15_SYNTH_SDC),$(G15_VTS),$(G15_SYNTH_FIGURES),$(G15_SYNTH_EFFORT)); \
		$(PYTHON) scripts/cell_count.py $(G15_NETLIST) --lef $(G15_LEF) --out $(G15_SYNTH)/cell_count.rpt; \
		$(PYTHON) scripts/check_slvt.py $(G15_NETLIST) > $(G15_SYNTH)/slvt.rpt || true; \
		$(STAMP) write $(G15_STAMPS)synth $(G15_SYNTH_INPUTS); }

# outline from the synthesized area, written once into 1g5/flow/outline.mk at RTL freeze
1g5-outline: 1g5-synth
	mkdir -p $(G15)
	$(PYTHON) scripts/outline.py --netlist $(G15_NETLIST) --platform build/platform/asap7 --config 1g5/flow/config.mk \
		--out 1g5/flow/outline.mk
	mv 1g5/flow/outline.rpt $(G15)/outline_derived.rpt

# floorplan: the outline measured against the netlist, keep-out, macros, taps, power grid, scan flops
G15_FLOORPLAN_INPUTS = $(G15_NETLIST) 1g5/flow/config.mk 1g5/flow/outline.mk flow/macro_place.tcl flow/macro_positions.tcl flow/pin_positions.tcl \
	1g5/flow/line_monitor_1g5.sdc 1g5/constraints/line_monitor_1g5.sdc flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl memories/histogram_map.tcl \
	scripts/outline.py $(STAMPS)/platform

1g5-floorplan: 1g5-synth
	@$(STAMP) check $(G15_STAMPS)floorplan $(G15_FLOORPLAN_INPUTS) --outputs $(G15)/flow/floorplan/$(G15_NAME).odb || { \
		set -e; \
		$(PYTHON) memories/remap.py --check; \
		rm -rf $(G15)/flow; \
		mkdir -p $(G15)/flow/floorplan $(G15_RESULTS); \
		$(PYTHON) scripts/outline.py --netlist $(G15_NETLIST) --platform build/platform/asap7 \
			--config 1g5/flow/config.mk --frozen 1g5/flow/outline.mk --out $(G15)/flow/outline.rpt; \
		cp $(G15_NETLIST) $(G15_RESULTS)/1_2_yosys.v; \
		cp 1g5/flow/line_monitor_1g5.sdc $(G15_RESULTS)/1_2_yosys.sdc; \
		$(call config_stage,floorplan,$(G15_FLOW_CONFIG),$(G15_WORK),1_2_yosys.v 1_2_yosys.sdc,$(G15_RESULTS),$(G15)/flow/floorplan/flow.log); \
		cp $(G15_RESULTS)/2_floorplan.odb $(G15)/flow/floorplan/$(G15_NAME).odb; \
		$(call odb_to_def,$(G15)/flow/floorplan/$(G15_NAME).odb,$(G15)/flow/floorplan/$(G15_NAME).def); \
		$(STAMP) write $(G15_STAMPS)floorplan $(G15_FLOORPLAN_INPUTS); }

# placement: pins, scan chains, repair at the slow corner
G15_PLACE = $(G15)/flow/place/$(G15_NAME)
G15_PLACE_INPUTS = $(G15_STAMPS)floorplan 1g5/flow/config.mk flow/sync_pairs.tcl flow/pin_positions.tcl 1g5/constraints/line_monitor_1g5.sdc flow/scan_stitch.tcl flow/place_repair.tcl \
	scripts/timing_report.tcl scripts/paths.py scripts/cell_count.py

1g5-place: 1g5-floorplan
	@$(STAMP) check $(G15_STAMPS)place $(G15_PLACE_INPUTS) --outputs $(G15_PLACE).def || { \
		set -e; \
		rm -rf $(G15)/flow/place; \
		mkdir -p $(G15)/flow/place; \
		rm -f $(G15_RESULTS)/3_* $(G15_RESULTS)/4_* $(G15_RESULTS)/5_* $(G15_RESULTS)/6_*; \
		$(call config_stage,place,$(G15_FLOW_CONFIG),$(G15_WORK),1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc,$(G15_RESULTS),$(G15)/flow/place/flow.log); \
		cp $(G15_RESULTS)/3_place.odb $(G15_PLACE).odb; \
		$(call odb_to_def,$(G15_PLACE).odb,$(G15_PLACE).def); \
		$(call timing_report,$(G15_PLACE).odb,$(G15)/flow/place/timing.rpt); \
		$(PYTHON) scripts/paths.py $(G15)/flow/place/timing.rpt --out $(G15)/flow/place/paths.rpt; \
		$(PYTHON) scripts/cell_count.py $(G15_PLACE).def --lef $(G15_LEF) --out $(G15)/flow/place/cell_count.rpt > /dev/null; \
		$(STAMP) write $(G15_STAMPS)place $(G15_PLACE_INPUTS); }

# placed layout picture and unit map
1g5-picture: 1g5-place
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PROJECT)/build/platform/asap7 DEF_FILE=$(G15_PLACE).def \
		IMAGE_FILE=$(G15)/flow/place/$(G15_NAME).png IMAGE_RESOLUTION=0.1 \
		openroad -no_init -exit scripts/picture.tcl > $(G15)/flow/place/picture.log 2>&1
	$(PYTHON) scripts/unit_map.py --def $(G15_PLACE).def --lef $(G15_LEF) --out $(G15)/flow/place/unit_map.png

.PHONY: 1g5-floorplan 1g5-place 1g5-picture

# clock tree: SRAMs on the register tree, port budgets from the tree, repair at both corners
G15_CTS_INPUTS = $(G15_STAMPS)place 1g5/flow/config.mk flow/clock_wires.tcl flow/cts.tcl \
	scripts/stage_timing.tcl
G15_KEPT = 1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc 3_place.odb 3_place.sdc

1g5-cts: 1g5-place
	@$(STAMP) check $(G15_STAMPS)cts $(G15_CTS_INPUTS) --outputs $(G15)/flow/cts/$(G15_NAME).odb || { \
		set -e; \
		rm -rf $(G15)/flow/cts; \
		mkdir -p $(G15)/flow/cts; \
		rm -f $(G15_RESULTS)/4_* $(G15_RESULTS)/5_* $(G15_RESULTS)/6_* $(G15_RESULTS)/1_0_*; \
		$(call config_stage,cts,$(G15_FLOW_CONFIG),$(G15_WORK),$(G15_KEPT),$(G15_RESULTS),$(G15)/flow/cts/flow.log); \
		cp $(G15_RESULTS)/4_cts.odb $(G15)/flow/cts/$(G15_NAME).odb; \
		$(call stage_timing,$(G15)/flow/cts/$(G15_NAME).odb,$(G15)/flow/cts/timing.rpt); \
		$(STAMP) write $(G15_STAMPS)cts $(G15_CTS_INPUTS); }

# global route and repair on its parasitics; detailed routing waits for a clean congestion report
G15_GRT_INPUTS = $(G15_STAMPS)cts 1g5/flow/config.mk 1g5/flow/fastroute.tcl flow/global_route.tcl

1g5-grt: 1g5-cts
	@$(STAMP) check $(G15_STAMPS)grt $(G15_GRT_INPUTS) --outputs $(G15_RESULTS)/5_1_grt.odb || { \
		set -e; \
		rm -rf $(G15)/flow/grt; \
		mkdir -p $(G15)/flow/grt; \
		rm -f $(G15_RESULTS)/5_* $(G15_RESULTS)/6_* $(G15_RESULTS)/1_0_*; \
		$(call config_stage,grt,$(G15_FLOW_CONFIG),$(G15_WORK),$(G15_KEPT) 4_cts.odb 4_cts.sdc,$(G15_RESULTS),$(G15)/flow/grt/flow.log); \
		if [ -f $(G15_REPORTS)/congestion.rpt ]; then \
			cp $(G15_REPORTS)/congestion.rpt $(G15)/flow/grt/; \
		else \
			echo "no global-route overflow reported" > $(G15)/flow/grt/congestion.rpt; \
		fi; \
		$(STAMP) write $(G15_STAMPS)grt $(G15_GRT_INPUTS); }

# detailed route and fill cells, only on a global route without overflow
G15_ROUTE_INPUTS = $(G15_STAMPS)grt

1g5-route: 1g5-grt
	@$(STAMP) check $(G15_STAMPS)route $(G15_ROUTE_INPUTS) --outputs $(G15_RESULTS)/5_route.odb || { \
		set -e; \
		grep -q "^no global-route overflow reported" $(G15)/flow/grt/congestion.rpt \
			|| { echo "1g5-route: global route overflows, see $(G15)/flow/grt/congestion.rpt"; exit 1; }; \
		rm -rf $(G15)/flow/route; \
		mkdir -p $(G15)/flow/route; \
		rm -f $(G15_RESULTS)/5_2_* $(G15_RESULTS)/5_3_* $(G15_RESULTS)/5_4_* $(G15_RESULTS)/5_route.* $(G15_RESULTS)/6_* $(G15_RESULTS)/1_0_*; \
		$(call config_stage,route,$(G15_FLOW_CONFIG),$(G15_WORK),$(G15_KEPT) 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc,$(G15_RESULTS),$(G15)/flow/route/flow.log); \
		cp $(G15_REPORTS)/5_route_drc.rpt $(G15)/flow/route/drc.rpt; \
		$(STAMP) write $(G15_STAMPS)route $(G15_ROUTE_INPUTS); }

# repair on extracted wires of the routed database, which then stands in for the route stage's result
G15_ECO_INPUTS = $(G15_STAMPS)route flow/eco.tcl tools/eco.tcl

1g5-eco: 1g5-route
	@$(STAMP) check $(G15_STAMPS)eco $(G15_ECO_INPUTS) --outputs $(G15_RESULTS)/5_4_eco.odb || { \
		set -e; \
		rm -rf $(G15)/flow/eco; \
		mkdir -p $(G15)/flow/eco; \
		rm -f $(G15_RESULTS)/5_4_* $(G15_RESULTS)/6_* $(G15_RESULTS)/1_0_*; \
		$(call config_eco_stage,$(G15_FLOW_CONFIG),$(G15_WORK),$(G15_KEPT) 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc 5_3_fillcell.odb 5_route.sdc,$(G15_RESULTS),$(G15)/flow/eco/flow.log); \
		cp $(G15_RESULTS)/5_4_eco.odb $(G15_RESULTS)/5_route.odb; \
		cp $(G15_RESULTS)/5_4_eco.sdc $(G15_RESULTS)/5_route.sdc; \
		$(STAMP) write $(G15_STAMPS)eco $(G15_ECO_INPUTS); }

# spare groups at the four-engine block's density, on the fill sites of the repaired routed database, by the scripted
# ECO of release 1.1; the router then joins their ties with the rest in place, and the final stage reads its result
G15_SPARES = $(G15)/flow/spares
G15_SPARES_INPUTS = $(G15_STAMPS)eco 1g5/flow/spares.cfg flow/spares.tcl scripts/spare_plan.py

1g5-spares: 1g5-eco
	@$(STAMP) check $(G15_STAMPS)spares $(G15_SPARES_INPUTS) --outputs $(G15_RESULTS)/6_0_spares.odb || { \
		set -e; \
		rm -rf $(G15_SPARES); \
		mkdir -p $(G15_SPARES); \
		rm -f $(G15_RESULTS)/6_* $(G15_RESULTS)/1_0_*; \
		cp $(G15_RESULTS)/5_4_eco.odb $(G15_RESULTS)/1_0_final.odb; \
		cp $(G15_RESULTS)/5_4_eco.sdc $(G15_RESULTS)/1_0_final.sdc; \
		$(call odb_to_def,$(G15_RESULTS)/1_0_final.odb,$(G15_SPARES)/routed.def); \
		$(PYTHON) scripts/spare_plan.py --def $(G15_SPARES)/routed.def --lef $(G15_LEF) --config 1g5/flow/spares.cfg \
			--tcl $(G15_SPARES)/plan.tcl --json $(G15_SPARES)/plan.json > $(G15_SPARES)/plan.rpt; \
		cat $(G15_SPARES)/plan.rpt; \
		$(call config_stage,run RUN_SCRIPT=$(PROJECT)/flow/spares.tcl RUN_LOG_NAME_STEM=6_0_spares SPARE_PLAN=$(PROJECT)/$(G15_SPARES)/plan.tcl,$(G15_FLOW_CONFIG),$(G15_WORK),,$(G15_RESULTS),$(G15_SPARES)/flow.log); \
		test -f $(G15_RESULTS)/5_route.odb; \
		cp $(G15_RESULTS)/5_route.odb $(G15_RESULTS)/6_0_spares.odb; \
		cp $(G15_RESULTS)/1_0_final.sdc $(G15_RESULTS)/5_route.sdc; \
		$(STAMP) write $(G15_STAMPS)spares $(G15_SPARES_INPUTS); }

# extraction, timing at both corners on it, and the GDS; the DEF and database are written before extraction
G15_FINAL = $(G15)/flow/final/$(G15_NAME)
G15_FINAL_INPUTS = $(G15_STAMPS)spares flow/final.tcl scripts/stage_timing.tcl

1g5-final: 1g5-spares
	@$(STAMP) check $(G15_STAMPS)final $(G15_FINAL_INPUTS) --outputs $(G15_FINAL).def $(G15_FINAL).gds || { \
		set -e; \
		rm -rf $(G15)/flow/final; \
		mkdir -p $(G15)/flow/final; \
		rm -f $(G15_RESULTS)/6_1_* $(G15_RESULTS)/6_final.* $(G15_RESULTS)/6_report.*; \
		$(call config_stage,finish,$(G15_FLOW_CONFIG),$(G15_WORK),$(G15_KEPT) 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc 5_route.odb 5_route.sdc,$(G15_RESULTS),$(G15)/flow/final/flow.log); \
		for kind in gds v spef sdc odb; do cp $(G15_RESULTS)/6_final.$$kind $(G15_FINAL).$$kind; done; \
		$(call odb_to_def,$(G15_FINAL).odb,$(G15_FINAL).def); \
		$(call stage_timing,$(G15_FINAL).odb,$(G15)/flow/final/timing.rpt,$(G15_FINAL).spef); \
		$(STAMP) write $(G15_STAMPS)final $(G15_FINAL_INPUTS); }

# routed layout picture and unit map for the run records
1g5-route-picture: 1g5-final
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PROJECT)/build/platform/asap7 DEF_FILE=$(G15_FINAL).def \
		IMAGE_FILE=$(G15)/flow/final/$(G15_NAME).png IMAGE_RESOLUTION=0.3 \
		openroad -no_init -exit scripts/route_picture.tcl > $(G15)/flow/final/picture.log 2>&1
	$(PYTHON) scripts/unit_map.py --def $(G15_FINAL).def --lef $(G15_LEF) --out $(G15)/flow/final/unit_map.png

.PHONY: 1g5-cts 1g5-grt 1g5-route 1g5-eco 1g5-spares 1g5-final 1g5-route-picture

