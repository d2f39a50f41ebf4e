# three-engine derivative line_monitor_e3: synthesis, layout and checks in build/e3, on flow files of its own in
# e3/flow and the four-engine block's stage scripts, which read the design from the flow's variables
E3_FLOW_THREADS = 8
E3_TOP = line_monitor_e3
E3_LEF = build/platform/asap7/lef
E3_SYNTH = $(E3)/synth
E3_NETLIST = $(E3_SYNTH)/$(E3_TOP).v
E3_FLOW_CONFIG = $(PROJECT)/e3/flow/config.mk
E3_WORK = $(PROJECT)/$(E3)/flow
E3_RESULTS = $(E3_WORK)/results/asap7/$(E3_TOP)/base
E3_REPORTS = $(E3_WORK)/reports/asap7/$(E3_TOP)/base
E3_STAMPS = $(STAMPS)/e3_

.PHONY: e3-synth e3-outline

# synthesis
E3_SYNTH_INPUTS = $(E3_RTL_FILES) tools/synth.tcl constraints/line_monitor.sdc constraints/line_monitor_synthesis.sdc \
	$(STAMPS)/platform e3/flow/cell_count.py scripts/cell_count.py

# stages keep their thread count whatever a caller passes, so that they repeat exactly
e3-synth e3-floorplan e3-place e3-cts e3-grt e3-route e3-eco e3-spares e3-final: override THREADS = $(E3_FLOW_THREADS)
e3-synth: e3-src platform
	@$(STAMP) check $(E3_STAMPS)synth $(E3_SYNTH_INPUTS) --outputs $(E3_NETLIST) || { \
		set -e; \
		rm -rf $(E3_SYNTH); \
		$(call synthesize_top,$(E3_SYNTH),$(E3_RTL_FILES),$(E3_TOP)); \
		$(PYTHON) e3/flow/cell_count.py $(E3_NETLIST) --lef $(E3_LEF) --out $(E3_SYNTH)/cell_count.rpt; \
		$(STAMP) write $(E3_STAMPS)synth $(E3_SYNTH_INPUTS); }

# outline from the synthesized area, written once into e3/flow/outline.mk at RTL freeze
e3-outline: e3-synth
	mkdir -p $(E3)
	$(PYTHON) scripts/outline.py --netlist $(E3_NETLIST) --platform build/platform/asap7 --config e3/flow/config.mk \
		--out e3/flow/outline.mk
	mv e3/flow/outline.rpt $(E3)/outline_derived.rpt

# floorplan: the outline measured against the netlist, keep-out, macros, taps, power grid, scan flops
E3_FLOORPLAN_INPUTS = $(E3_NETLIST) e3/flow/config.mk e3/flow/outline.mk e3/flow/macro_place.tcl flow/line_monitor.sdc \
	constraints/line_monitor.sdc flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl memories/histogram_map.tcl \
	scripts/outline.py tools/spend_slack.tcl $(STAMPS)/platform

e3-floorplan: e3-synth
	@$(STAMP) check $(E3_STAMPS)floorplan $(E3_FLOORPLAN_INPUTS) --outputs $(E3)/flow/floorplan/$(E3_TOP).odb || { \
		set -e; \
		$(PYTHON) memories/remap.py --check; \
		rm -rf $(E3)/flow; \
		mkdir -p $(E3)/flow/floorplan $(E3_RESULTS); \
		$(PYTHON) scripts/outline.py --netlist $(E3_NETLIST) --platform build/platform/asap7 \
			--config e3/flow/config.mk --frozen e3/flow/outline.mk --out $(E3)/flow/outline.rpt; \
		cp $(E3_NETLIST) $(E3_RESULTS)/1_2_yosys.v; \
		cp flow/line_monitor.sdc $(E3_RESULTS)/1_2_yosys.sdc; \
		$(call config_stage,floorplan,$(E3_FLOW_CONFIG),$(E3_WORK),1_2_yosys.v 1_2_yosys.sdc,$(E3_RESULTS),$(E3)/flow/floorplan/flow.log); \
		cp $(E3_RESULTS)/2_floorplan.odb $(E3)/flow/floorplan/$(E3_TOP).odb; \
		$(call odb_to_def,$(E3)/flow/floorplan/$(E3_TOP).odb,$(E3)/flow/floorplan/$(E3_TOP).def); \
		$(STAMP) write $(E3_STAMPS)floorplan $(E3_FLOORPLAN_INPUTS); }

# placement: pins, scan chains, repair at the slow corner
E3_PLACE = $(E3)/flow/place/$(E3_TOP)
E3_PLACE_INPUTS = $(E3_STAMPS)floorplan flow/pins.tcl flow/scan_stitch.tcl flow/place_repair.tcl \
	scripts/timing_report.tcl scripts/paths.py e3/flow/cell_count.py

e3-place: e3-floorplan
	@$(STAMP) check $(E3_STAMPS)place $(E3_PLACE_INPUTS) --outputs $(E3_PLACE).def || { \
		set -e; \
		rm -rf $(E3)/flow/place; \
		mkdir -p $(E3)/flow/place; \
		rm -f $(E3_RESULTS)/3_* $(E3_RESULTS)/4_* $(E3_RESULTS)/5_* $(E3_RESULTS)/6_*; \
		$(call config_stage,place,$(E3_FLOW_CONFIG),$(E3_WORK),1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc,$(E3_RESULTS),$(E3)/flow/place/flow.log); \
		cp $(E3_RESULTS)/3_place.odb $(E3_PLACE).odb; \
		$(call odb_to_def,$(E3_PLACE).odb,$(E3_PLACE).def); \
		$(call timing_report,$(E3_PLACE).odb,$(E3)/flow/place/timing.rpt); \
		$(PYTHON) scripts/paths.py $(E3)/flow/place/timing.rpt --out $(E3)/flow/place/paths.rpt; \
		$(PYTHON) e3/flow/cell_count.py $(E3_PLACE).def --lef $(E3_LEF) --out $(E3)/flow/place/cell_count.rpt > /dev/null; \
		$(STAMP) write $(E3_STAMPS)place $(E3_PLACE_INPUTS); }

# placed layout picture and unit map
e3-picture: e3-place
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PROJECT)/build/platform/asap7 DEF_FILE=$(E3_PLACE).def \
		IMAGE_FILE=$(E3)/flow/place/$(E3_TOP).png IMAGE_RESOLUTION=0.1 \
		openroad -no_init -exit scripts/picture.tcl > $(E3)/flow/place/picture.log 2>&1
	$(PYTHON) scripts/unit_map.py --def $(E3_PLACE).def --lef $(E3_LEF) --out $(E3)/flow/place/unit_map.png

.PHONY: e3-floorplan e3-place e3-picture

# clock tree: SRAMs on the register tree, port budgets from the tree, repair at both corners
E3_CTS_INPUTS = $(E3_STAMPS)place e3/flow/config.mk e3/flow/release_regions.tcl flow/clock_wires.tcl flow/cts.tcl \
	scripts/stage_timing.tcl
E3_KEPT = 1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc 3_place.odb 3_place.sdc

e3-cts: e3-place
	@$(STAMP) check $(E3_STAMPS)cts $(E3_CTS_INPUTS) --outputs $(E3)/flow/cts/$(E3_TOP).odb || { \
		set -e; \
		rm -rf $(E3)/flow/cts; \
		mkdir -p $(E3)/flow/cts; \
		rm -f $(E3_RESULTS)/4_* $(E3_RESULTS)/5_* $(E3_RESULTS)/6_* $(E3_RESULTS)/1_0_*; \
		$(call config_stage,cts,$(E3_FLOW_CONFIG),$(E3_WORK),$(E3_KEPT),$(E3_RESULTS),$(E3)/flow/cts/flow.log); \
		cp $(E3_RESULTS)/4_cts.odb $(E3)/flow/cts/$(E3_TOP).odb; \
		$(call stage_timing,$(E3)/flow/cts/$(E3_TOP).odb,$(E3)/flow/cts/timing.rpt); \
		$(STAMP) write $(E3_STAMPS)cts $(E3_CTS_INPUTS); }

# global route and repair on its parasitics; detailed routing waits for a clean congestion report
E3_GRT_INPUTS = $(E3_STAMPS)cts e3/flow/config.mk flow/fastroute.tcl flow/global_route.tcl

e3-grt: e3-cts
	@$(STAMP) check $(E3_STAMPS)grt $(E3_GRT_INPUTS) --outputs $(E3_RESULTS)/5_1_grt.odb || { \
		set -e; \
		rm -rf $(E3)/flow/grt; \
		mkdir -p $(E3)/flow/grt; \
		rm -f $(E3_RESULTS)/5_* $(E3_RESULTS)/6_* $(E3_RESULTS)/1_0_*; \
		$(call config_stage,grt,$(E3_FLOW_CONFIG),$(E3_WORK),$(E3_KEPT) 4_cts.odb 4_cts.sdc,$(E3_RESULTS),$(E3)/flow/grt/flow.log); \
		if [ -f $(E3_REPORTS)/congestion.rpt ]; then \
			cp $(E3_REPORTS)/congestion.rpt $(E3)/flow/grt/; \
		else \
			echo "no global-route overflow reported" > $(E3)/flow/grt/congestion.rpt; \
		fi; \
		$(STAMP) write $(E3_STAMPS)grt $(E3_GRT_INPUTS); }

# detailed route and fill cells, only on a global route without overflow
E3_ROUTE_INPUTS = $(E3_STAMPS)grt

e3-route: e3-grt
	@$(STAMP) check $(E3_STAMPS)route $(E3_ROUTE_INPUTS) --outputs $(E3_RESULTS)/5_route.odb || { \
		set -e; \
		grep -q "^no global-route overflow reported" $(E3)/flow/grt/congestion.rpt \
			|| { echo "e3-route: global route overflows, see $(E3)/flow/grt/congestion.rpt"; exit 1; }; \
		rm -rf $(E3)/flow/route; \
		mkdir -p $(E3)/flow/route; \
		rm -f $(E3_RESULTS)/5_2_* $(E3_RESULTS)/5_3_* $(E3_RESULTS)/5_4_* $(E3_RESULTS)/5_route.* $(E3_RESULTS)/6_* $(E3_RESULTS)/1_0_*; \
		$(call config_stage,route,$(E3_FLOW_CONFIG),$(E3_WORK),$(E3_KEPT) 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc,$(E3_RESULTS),$(E3)/flow/route/flow.log); \
		cp $(E3_REPORTS)/5_route_drc.rpt $(E3)/flow/route/drc.rpt; \
		$(STAMP) write $(E3_STAMPS)route $(E3_ROUTE_INPUTS); }

# repair on extracted wires of the routed database, which then stands in for the route stage's result. SLVT cells
# are open to this repair alone, and later stages and checks read their timing too: the fit's dB conversion misses
# by a few ps on 22 cells that are LVT already, with under 3 ps of wire.
E3_ECO_INPUTS = $(E3_STAMPS)route flow/eco.tcl tools/eco.tcl
E3_SLVT_SLOW = $(abspath $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
E3_SLVT_FAST = $(abspath $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_FF_nldm_2[12]*.lib*))

e3-eco e3-spares e3-final: private export SLVT_REPAIR = 1
e3-final e3-scan-shift: private SLOW_LIB_FILES += $(E3_SLVT_SLOW)
e3-final: private FAST_LIB_FILES += $(E3_SLVT_FAST)

e3-eco: e3-route
	@$(STAMP) check $(E3_STAMPS)eco $(E3_ECO_INPUTS) --outputs $(E3_RESULTS)/5_4_eco.odb || { \
		set -e; \
		rm -rf $(E3)/flow/eco; \
		mkdir -p $(E3)/flow/eco; \
		rm -f $(E3_RESULTS)/5_4_* $(E3_RESULTS)/6_* $(E3_RESULTS)/1_0_*; \
		$(call config_eco_stage,$(E3_FLOW_CONFIG),$(E3_WORK),$(E3_KEPT) 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc 5_3_fillcell.odb 5_route.sdc,$(E3_RESULTS),$(E3)/flow/eco/flow.log); \
		cp $(E3_RESULTS)/5_4_eco.odb $(E3_RESULTS)/5_route.odb; \
		cp $(E3_RESULTS)/5_4_eco.sdc $(E3_RESULTS)/5_route.sdc; \
		$(STAMP) write $(E3_STAMPS)eco $(E3_ECO_INPUTS); }

# spare groups at the four-engine block's density, on the fill sites of the repaired routed database, by the scripted
# ECO of release 1.1; the router then joins their ties with the rest in place, and the final stage reads its result
E3_SPARES = $(E3)/flow/spares
E3_SPARES_INPUTS = $(E3_STAMPS)eco e3/flow/spares.cfg flow/spares.tcl scripts/spare_plan.py

e3-spares: e3-eco
	@$(STAMP) check $(E3_STAMPS)spares $(E3_SPARES_INPUTS) --outputs $(E3_RESULTS)/6_0_spares.odb || { \
		set -e; \
		rm -rf $(E3_SPARES); \
		mkdir -p $(E3_SPARES); \
		rm -f $(E3_RESULTS)/6_* $(E3_RESULTS)/1_0_*; \
		cp $(E3_RESULTS)/5_4_eco.odb $(E3_RESULTS)/1_0_final.odb; \
		cp $(E3_RESULTS)/5_4_eco.sdc $(E3_RESULTS)/1_0_final.sdc; \
		$(call odb_to_def,$(E3_RESULTS)/1_0_final.odb,$(E3_SPARES)/routed.def); \
		$(PYTHON) scripts/spare_plan.py --def $(E3_SPARES)/routed.def --lef $(E3_LEF) --config e3/flow/spares.cfg \
			--tcl $(E3_SPARES)/plan.tcl --json $(E3_SPARES)/plan.json > $(E3_SPARES)/plan.rpt; \
		cat $(E3_SPARES)/plan.rpt; \
		$(call config_stage,run RUN_SCRIPT=$(PROJECT)/flow/spares.tcl RUN_LOG_NAME_STEM=6_0_spares SPARE_PLAN=$(PROJECT)/$(E3_SPARES)/plan.tcl,$(E3_FLOW_CONFIG),$(E3_WORK),,$(E3_RESULTS),$(E3_SPARES)/flow.log); \
		test -f $(E3_RESULTS)/5_route.odb; \
		cp $(E3_RESULTS)/5_route.odb $(E3_RESULTS)/6_0_spares.odb; \
		cp $(E3_RESULTS)/1_0_final.sdc $(E3_RESULTS)/5_route.sdc; \
		$(STAMP) write $(E3_STAMPS)spares $(E3_SPARES_INPUTS); }

# extraction, timing at both corners on it, and the GDS; the DEF and database are written before extraction
E3_FINAL = $(E3)/flow/final/$(E3_TOP)
E3_FINAL_INPUTS = $(E3_STAMPS)spares flow/final.tcl scripts/stage_timing.tcl

e3-final: e3-spares
	@$(STAMP) check $(E3_STAMPS)final $(E3_FINAL_INPUTS) --outputs $(E3_FINAL).def $(E3_FINAL).gds || { \
		set -e; \
		rm -rf $(E3)/flow/final; \
		mkdir -p $(E3)/flow/final; \
		rm -f $(E3_RESULTS)/6_1_* $(E3_RESULTS)/6_final.* $(E3_RESULTS)/6_report.*; \
		$(call config_stage,finish,$(E3_FLOW_CONFIG),$(E3_WORK),$(E3_KEPT) 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc 5_route.odb 5_route.sdc,$(E3_RESULTS),$(E3)/flow/final/flow.log); \
		for kind in gds v spef sdc odb; do cp $(E3_RESULTS)/6_final.$$kind $(E3_FINAL).$$kind; done; \
		$(call odb_to_def,$(E3_FINAL).odb,$(E3_FINAL).def); \
		$(call stage_timing,$(E3_FINAL).odb,$(E3)/flow/final/timing.rpt,$(E3_FINAL).spef); \
		$(STAMP) write $(E3_STAMPS)final $(E3_FINAL_INPUTS); }

# routed layout picture and unit map for the run records
e3-route-picture: e3-final
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PROJECT)/build/platform/asap7 DEF_FILE=$(E3_FINAL).def \
		IMAGE_FILE=$(E3)/flow/final/$(E3_TOP).png IMAGE_RESOLUTION=0.3 \
		openroad -no_init -exit scripts/route_picture.tcl > $(E3)/flow/final/picture.log 2>&1
	$(PYTHON) scripts/unit_map.py --def $(E3_FINAL).def --lef $(E3_LEF) --out $(E3)/flow/final/unit_map.png

.PHONY: e3-cts e3-grt e3-route e3-eco e3-spares e3-final e3-route-picture

# floorplan and scan targets held against the placed design
e3-check: e3-place
	mkdir -p $(E3)/checks
	$(PYTHON) e3/flow/check_floorplan.py --def $(E3_PLACE).def --lef $(E3_LEF) --config e3/flow/config.mk \
		--pdn flow/pdn.tcl --out $(E3)/checks/floorplan_place.rpt

.PHONY: e3-check

# sign-off's constraint and tap checks on the placed layout, on the threads of a sign-off run
E3_SIGNOFF_CONFIG = signoff/line_monitor_e3.toml

e3-early: e3-place
	$(SIGNOFF) run $(E3_SIGNOFF_CONFIG) --early $(E3_PLACE).def -j $(SIGNOFF_THREADS) --out build/signoff/e3_early

.PHONY: e3-early

# the routed layout against the floorplan and scan targets, SLVT share, withdrawn macro and IR feed points
E3_SOURCES = signoff/line_monitor_e3.sources.toml

e3-routed-check: e3-final
	mkdir -p $(E3)/checks
	$(PYTHON) e3/flow/check_floorplan.py --def $(E3_FINAL).def --lef $(E3_LEF) --config e3/flow/config.mk \
		--pdn flow/pdn.tcl --spares spare_g --out $(E3)/checks/floorplan_routed.rpt
	$(PYTHON) scripts/check_slvt.py $(E3_FINAL).def
	$(PYTHON) scripts/check_withdrawn.py $(E3_FINAL).v $(E3_FINAL).def $(E3_FINAL).gds
	$(PYTHON) scripts/ir_sources.py $(E3_FINAL).def $(E3_SOURCES) --check

# spare count, ties, open outputs and reach, and the check seen failing on bad copies
e3-spare-check: e3-final
	mkdir -p $(E3)/checks
	$(PYTHON) scripts/check_spares.py --netlist $(E3_FINAL).v --def $(E3_FINAL).def --lef $(E3_LEF) \
		--config e3/flow/spares.cfg --out $(E3)/checks/spares.rpt
	$(PYTHON) tests/spare_faults.py --netlist $(E3_FINAL).v --def $(E3_FINAL).def --lef $(E3_LEF) \
		--config e3/flow/spares.cfg --work $(E3)/checks/spare_faults

# every chain of the routed netlist flushed; the shift bench instantiates line_monitor, so it reads a copy of the
# netlist under that module name
E3_SCAN_SHIFT = $(E3)/checks/scan_shift

e3-scan-shift: e3-final
	mkdir -p $(E3_SCAN_SHIFT)
	sed '0,/^module $(E3_TOP) (/s//module line_monitor (/' $(E3_FINAL).v > $(E3)/checks/scan_shift_netlist.v
	grep -q '^module line_monitor (' $(E3)/checks/scan_shift_netlist.v
	$(call scan_shift_run,$(E3)/checks/scan_shift_netlist.v,$(E3_SCAN_SHIFT)/work,spare_g,$(E3_SCAN_SHIFT).log)

# synthesized netlist against the RTL, and the routed netlist against the synthesized one
E3_EQUIVALENCE_DIR = $(shell readlink -f build)/e3/checks/equivalence

e3-equivalence e3-equivalence-layout: EQUIVALENCE_TOP = $(E3_TOP)
e3-equivalence e3-equivalence-layout e3-reset-xcheck e3-reset-random-start e3-scan-shift: CHECK_THREADS = $(E3_FLOW_THREADS)

e3-equivalence: e3-synth
	$(call equivalence_synth,$(E3_SYNTH),$(E3_RTL_FILES),$(E3_EQUIVALENCE_DIR)/synth)

e3-equivalence-layout: private CHECK_LIBS += $(sort $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*))
e3-equivalence-layout: e3-synth e3-final
	$(call equivalence_netlists,$(E3_FINAL).odb,$(E3_SYNTH),$(E3_RTL_FILES),$(E3_EQUIVALENCE_DIR)/layout)

# four-state reset check on the derivative's RTL; the check's bench instantiates line_monitor and expects its ID, so
# a copy names the derivative's top and its ID, interface revision 2 with three engines
E3_XCHECK_DIR = $(E3)/checks/reset_xcheck
E3_MODELS = $(E3_SRC)/memories/models/fakeram_256x64.sv $(E3_SRC)/memories/models/fakeregfile_64x64.sv \
	$(E3_SRC)/tb/models/ICGx1_ASAP7_75t_R.sv

e3-reset-xcheck: e3-src
	rm -rf $(E3_XCHECK_DIR)
	mkdir -p $(E3_XCHECK_DIR)
	sed -e 's/^\( *\)line_monitor dut (/\1$(E3_TOP) dut (/' -e "s/{16'h4C4D, 8'h02, 8'd4}/{16'h4C4D, 8'h02, 8'd3}/" \
		$(E3_SRC)/tests/reset_xcheck.sv > $(E3_XCHECK_DIR)/reset_xcheck.sv
	grep -q '^ *$(E3_TOP) dut (' $(E3_XCHECK_DIR)/reset_xcheck.sv
	grep -q "{16'h4C4D, 8'h02, 8'd3}" $(E3_XCHECK_DIR)/reset_xcheck.sv
	for file in $(E3_RTL_FILES) $(E3_MODELS) $(E3_XCHECK_DIR)/reset_xcheck.sv; do echo $(PROJECT)/$$file; done \
		> $(E3_XCHECK_DIR)/rtl.f
	$(call xcheck_runs,rtl,,$(E3_XCHECK_DIR))

# the derivative's bench resets from random start states
E3_BENCH_FILES = $(addprefix $(E3_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("e3/design.json"))["bench"]["files"]))'))

e3-reset-random-start: e3-src
	$(call random_start_runs,$(E3_RTL_FILES) $(E3_MODELS) $(E3_BENCH_FILES),$(E3_TOP)_tb,$(E3)/checks/random_start)

.PHONY: e3-routed-check e3-spare-check e3-scan-shift e3-equivalence e3-equivalence-layout e3-reset-xcheck \
	e3-reset-random-start
