PROJECT := $(abspath .)
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 6
KIT := $(FLOW_HOME)/platforms/asap7
STAMP := $(PYTHON) scripts/stamp.py
STAMPS := build/stamps
FLOW_RESULTS := $(PROJECT)/build/flow/results/asap7/line_monitor/base

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LIB_DIR = build/platform/asap7/lib/NLDM
MACRO_LIBS = build/platform/lib/fakeregfile_64x64.lib build/platform/lib/fakeram_256x64.lib
SLOW_LIB_FILES = $(abspath $(wildcard $(LIB_DIR)/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*) $(MACRO_LIBS))
FAST_LIB_FILES = $(abspath $(wildcard $(LIB_DIR)/asap7sc7p5t_*_[RL]VT_FF_nldm_2[12]*.lib*) $(MACRO_LIBS))

.DEFAULT_GOAL := all

include tools/flow.mk
include tools/checks.mk
include tools/sim.mk
include tools/bench.mk
include tools/link_faults.mk
include ci.mk
include e3/source.mk
include e3/flow.mk
include e3/bench.mk
include e3/views.mk
include 1g5/source.mk
include 1g5/flow.mk
include 1g5/bench.mk
include 1g5/match.mk
include 1g5/doc.mk
include 1g5/checks.mk

.PHONY: all platform synth floorplan place check picture route-picture cts grt route eco spares final views spef-spread \
	spare-check spare-picture bench-src clean

all: place check picture

# technology set-up
PLATFORM_INPUTS = scripts/platform.py $(KIT)

platform:
	@$(STAMP) check $(STAMPS)/platform $(PLATFORM_INPUTS) --outputs build/platform/asap7 build/platform/lib || { \
		$(PYTHON) scripts/platform.py --out build/platform && \
		$(STAMP) write $(STAMPS)/platform $(PLATFORM_INPUTS); }

# synthesis
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl constraints/line_monitor.sdc constraints/line_monitor_synthesis.sdc $(STAMPS)/platform scripts/cell_count.py

synth: platform
	@$(STAMP) check $(STAMPS)/synth $(SYNTH_INPUTS) --outputs build/synth/line_monitor.v || { \
		set -e; \
		$(call synthesize,build/synth); \
		$(PYTHON) scripts/cell_count.py build/synth/line_monitor.v --lef build/platform/asap7/lef --out build/synth/cell_count.rpt; \
		$(STAMP) write $(STAMPS)/synth $(SYNTH_INPUTS); }

# floorplan: the frozen outline measured against the netlist, keep-out, macros, taps, power grid, scan flops
FLOORPLAN_INPUTS = build/synth/line_monitor.v flow/config.mk flow/line_monitor.sdc constraints/line_monitor.sdc \
	flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/macro_positions.tcl flow/pin_positions.tcl flow/pdn.tcl \
	memories/histogram_map.tcl \
	flow/outline.mk scripts/outline.py $(STAMPS)/platform

floorplan: synth
	@$(STAMP) check $(STAMPS)/floorplan $(FLOORPLAN_INPUTS) --outputs build/flow/floorplan/line_monitor.odb || { \
		set -e; \
		$(PYTHON) memories/remap.py --check; \
		mkdir -p build/flow/floorplan; \
		$(PYTHON) scripts/outline.py --netlist build/synth/line_monitor.v --platform build/platform/asap7 \
			--config flow/config.mk --frozen flow/outline.mk --out build/flow/outline.rpt; \
		rm -rf build/flow/results build/flow/logs build/flow/reports build/flow/objects; \
		mkdir -p $(FLOW_RESULTS); \
		cp build/synth/line_monitor.v $(FLOW_RESULTS)/1_2_yosys.v; \
		cp flow/line_monitor.sdc $(FLOW_RESULTS)/1_2_yosys.sdc; \
		$(call flow_stage,floorplan,1_2_yosys.v 1_2_yosys.sdc,build/flow/floorplan/flow.log); \
		cp $(FLOW_RESULTS)/2_floorplan.odb build/flow/floorplan/line_monitor.odb; \
		$(call odb_to_def,build/flow/floorplan/line_monitor.odb,build/flow/floorplan/line_monitor.def); \
		$(STAMP) write $(STAMPS)/floorplan $(FLOORPLAN_INPUTS); }

# placement: pins, scan chains, repair at the slow corner
PLACE_INPUTS = $(STAMPS)/floorplan flow/pin_positions.tcl flow/sync_pairs.tcl flow/scan_stitch.tcl flow/place_repair.tcl \
	scripts/timing_report.tcl scripts/paths.py

place: floorplan
	@$(STAMP) check $(STAMPS)/place $(PLACE_INPUTS) --outputs build/flow/place/line_monitor.def || { \
		set -e; \
		mkdir -p build/flow/place; \
		rm -f $(FLOW_RESULTS)/3_*; \
		$(call flow_stage,place,1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc,build/flow/place/flow.log); \
		cp $(FLOW_RESULTS)/3_place.odb build/flow/place/line_monitor.odb; \
		$(call odb_to_def,build/flow/place/line_monitor.odb,build/flow/place/line_monitor.def); \
		$(call timing_report,build/flow/place/line_monitor.odb,build/flow/place/timing.rpt); \
		$(PYTHON) scripts/paths.py build/flow/place/timing.rpt --out build/flow/place/paths.rpt; \
		$(PYTHON) scripts/cell_count.py build/flow/place/line_monitor.def --lef build/platform/asap7/lef \
			--out build/flow/place/cell_count.rpt > /dev/null; \
		$(STAMP) write $(STAMPS)/place $(PLACE_INPUTS); }

# floorplan and scan targets held against the placed design
check: place
	mkdir -p build/checks
	$(PYTHON) scripts/check_floorplan.py --def build/flow/place/line_monitor.def --lef build/platform/asap7/lef \
		--config flow/config.mk --pdn flow/pdn.tcl --out build/checks/floorplan.rpt

# layout picture, and a small map of the units
picture: place
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PROJECT)/build/platform/asap7 DEF_FILE=build/flow/place/line_monitor.def \
		IMAGE_FILE=build/flow/place/line_monitor.png IMAGE_RESOLUTION=0.1 \
		openroad -no_init -exit scripts/picture.tcl > build/flow/place/picture.log 2>&1
	$(PYTHON) scripts/unit_map.py --def build/flow/place/line_monitor.def --lef build/platform/asap7/lef \
		--out build/flow/place/unit_map.png

# routed layout picture for the run records
route-picture: final
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PROJECT)/build/platform/asap7 DEF_FILE=build/flow/final/line_monitor.def \
		IMAGE_FILE=build/flow/final/line_monitor.png IMAGE_RESOLUTION=0.3 \
		openroad -no_init -exit scripts/route_picture.tcl > build/flow/final/picture.log 2>&1

# clock tree: SRAMs on the register tree, port budgets from the tree, repair at both corners
CTS_INPUTS = $(STAMPS)/place flow/config.mk flow/clock_wires.tcl flow/cts.tcl

cts: place
	@$(STAMP) check $(STAMPS)/cts $(CTS_INPUTS) --outputs build/flow/cts/line_monitor.odb || { \
		set -e; \
		mkdir -p build/flow/cts; \
		rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*; \
		$(call flow_stage,cts,1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc 3_place.odb 3_place.sdc,build/flow/cts/flow.log); \
		cp $(FLOW_RESULTS)/4_cts.odb build/flow/cts/line_monitor.odb; \
		$(call stage_timing,build/flow/cts/line_monitor.odb,build/flow/cts/timing.rpt); \
		$(STAMP) write $(STAMPS)/cts $(CTS_INPUTS); }

# global route and repair on its parasitics; detailed routing waits for a clean congestion report
GRT_INPUTS = $(STAMPS)/cts flow/config.mk flow/fastroute.tcl flow/global_route.tcl scripts/stage_timing.tcl

grt: cts
	@$(STAMP) check $(STAMPS)/grt $(GRT_INPUTS) --outputs $(FLOW_RESULTS)/5_1_grt.odb || { \
		set -e; \
		mkdir -p build/flow/grt; \
		rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*; \
		$(call flow_stage,grt,1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc 3_place.odb 3_place.sdc 4_cts.odb 4_cts.sdc,build/flow/grt/flow.log); \
		if [ -f build/flow/reports/asap7/line_monitor/base/congestion.rpt ]; then \
			cp build/flow/reports/asap7/line_monitor/base/congestion.rpt build/flow/grt/; \
		else \
			echo "no global-route overflow reported" > build/flow/grt/congestion.rpt; \
		fi; \
		$(STAMP) write $(STAMPS)/grt $(GRT_INPUTS); }

# detailed route and fill cells
ROUTE_INPUTS = $(STAMPS)/grt

route: grt
	@$(STAMP) check $(STAMPS)/route $(ROUTE_INPUTS) --outputs $(FLOW_RESULTS)/5_route.odb || { \
		set -e; \
		mkdir -p build/flow/route; \
		rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*; \
		$(call flow_stage,route,1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc 3_place.odb 3_place.sdc 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc,build/flow/route/flow.log); \
		cp build/flow/reports/asap7/line_monitor/base/5_route_drc.rpt build/flow/route/drc.rpt; \
		$(STAMP) write $(STAMPS)/route $(ROUTE_INPUTS); }

# repair on extracted wires of the routed database, which then stands in for the route stage's result. SLVT cells
# are open to this repair alone, as in the derivative, and later stages and checks read their timing too: the fit's
# dB conversion misses by up to 17 ps on cells that are LVT already.
ECO_INPUTS = $(STAMPS)/route flow/eco.tcl tools/eco.tcl
SLVT_SLOW = $(abspath $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
SLVT_FAST = $(abspath $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_FF_nldm_2[12]*.lib*))
SLVT_TYPICAL = $(abspath $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*))
SLVT_LEF = $(abspath $(wildcard build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_*.lef))

eco spares final: private export SLVT_REPAIR = 1
final scan-shift clock-insertion reset-paths views spef-spread: private SLOW_LIB_FILES += $(SLVT_SLOW)
final clock-insertion reset-paths views spef-spread: private FAST_LIB_FILES += $(SLVT_FAST)
views spef-spread: private TYPICAL_LIB_FILES += $(SLVT_TYPICAL)
views spef-spread: private VIEW_LEF_FILES += $(SLVT_LEF)
equivalence-layout: private CHECK_LIBS += $(sort $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*))

eco: route
	@$(STAMP) check $(STAMPS)/eco $(ECO_INPUTS) --outputs $(FLOW_RESULTS)/5_4_eco.odb || { \
		set -e; \
		mkdir -p build/flow/eco; \
		rm -f $(FLOW_RESULTS)/5_4_* $(FLOW_RESULTS)/6_*; \
		$(call eco_stage,1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc 3_place.odb 3_place.sdc 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc 5_3_fillcell.odb 5_route.sdc,build/flow/eco/flow.log); \
		cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb; \
		cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc; \
		$(STAMP) write $(STAMPS)/eco $(ECO_INPUTS); }

# spare groups on the fill sites of the repaired routed database, by the scripted ECO of flow/spares.tcl; the router
# then joins their ties with the rest in place, and the final stage reads its result
SPARES = build/flow/spares
SPARES_INPUTS = $(STAMPS)/eco flow/spares.cfg flow/spares.tcl scripts/spare_plan.py

spares: eco
	@$(STAMP) check $(STAMPS)/spares $(SPARES_INPUTS) --outputs $(FLOW_RESULTS)/6_0_spares.odb || { \
		set -e; \
		rm -rf $(SPARES); \
		mkdir -p $(SPARES); \
		rm -f $(FLOW_RESULTS)/6_* $(FLOW_RESULTS)/1_0_*; \
		cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/1_0_final.odb; \
		cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/1_0_final.sdc; \
		$(call odb_to_def,$(FLOW_RESULTS)/1_0_final.odb,$(SPARES)/routed.def); \
		$(PYTHON) scripts/spare_plan.py --def $(SPARES)/routed.def --lef build/platform/asap7/lef --config flow/spares.cfg \
			--tcl $(SPARES)/plan.tcl --json $(SPARES)/plan.json > $(SPARES)/plan.rpt; \
		cat $(SPARES)/plan.rpt; \
		$(call flow_stage,run RUN_SCRIPT=$(PROJECT)/flow/spares.tcl RUN_LOG_NAME_STEM=6_0_spares SPARE_PLAN=$(PROJECT)/$(SPARES)/plan.tcl,,$(SPARES)/flow.log); \
		test -f $(FLOW_RESULTS)/5_route.odb; \
		cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/6_0_spares.odb; \
		cp $(FLOW_RESULTS)/1_0_final.sdc $(FLOW_RESULTS)/5_route.sdc; \
		$(STAMP) write $(STAMPS)/spares $(SPARES_INPUTS); }

# extraction, timing at both corners on it, and the GDS; the DEF and database are written before extraction
FINAL_INPUTS = $(STAMPS)/spares flow/final.tcl scripts/stage_timing.tcl
FINAL = build/flow/final/line_monitor

final: spares
	@$(STAMP) check $(STAMPS)/final $(FINAL_INPUTS) --outputs $(FINAL).def $(FINAL).gds || { \
		set -e; \
		mkdir -p build/flow/final; \
		rm -f $(FLOW_RESULTS)/6_1_* $(FLOW_RESULTS)/6_final.* $(FLOW_RESULTS)/6_report.*; \
		$(call flow_stage,finish,1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc 3_place.odb 3_place.sdc 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc 5_route.odb 5_route.sdc,build/flow/final/flow.log); \
		for kind in gds v spef sdc odb; do cp $(FLOW_RESULTS)/6_final.$$kind $(FINAL).$$kind; done; \
		$(call odb_to_def,$(FINAL).odb,$(FINAL).def); \
		$(call stage_timing,$(FINAL).odb,build/flow/final/timing.rpt,$(FINAL).spef); \
		$(STAMP) write $(STAMPS)/final $(FINAL_INPUTS); }

# hand-off views: GDS, abstract, timing model for each corner in a session of its own, netlist, parasitics,
# constraints of each mode without the sign-off helper, and the memory remap
# the models take their SDC without set_driving_cell, which would count the clock port's driver into every arc
VIEWS = build/views
TYPICAL_LIB_FILES = $(abspath $(wildcard $(LIB_DIR)/asap7sc7p5t_*_[RL]VT_TT_nldm_2*.lib*) $(MACRO_LIBS))
LEF_DIR = build/platform/asap7/lef
VIEW_LEF_FILES = $(abspath $(wildcard $(LEF_DIR)/asap7_tech_*.lef $(LEF_DIR)/asap7sc7p5t_28_[RL]_1x_*.lef) \
	$(LEF_DIR)/fakeregfile_64x64.lef $(LEF_DIR)/fakeram_256x64.lef)
VIEW_SCRIPTS = scripts/views.tcl scripts/view_sdc.tcl scripts/sdc_report.tcl scripts/check_views.py \
	scripts/check_abstract.py constraints/line_monitor.sdc constraints/line_monitor_shift.sdc \
	memories/remap.py memories/histogram_map.tcl scripts/platform.py scripts/compare_sdc_reports.py \
	scripts/check_port_delays.tcl scripts/port_slack.tcl scripts/view_margins.py
VIEWS_INPUTS = $(STAMPS)/final $(VIEW_SCRIPTS) flow/outline.mk

# macros for the models' comment, each MASTER:INSTANCES:MW at the specification's assumed power
VIEW_MACROS = fakeregfile_64x64:16:3 fakeram_256x64:2:5

# no port path of a view SDC may time more than this many ps better than the committed SDC timed as sign-off times it,
# a thirtieth of the 30 ps that sign-off allows port registers around the mean
VIEW_OPTIMISM_PS = 1

# port paths of layout $(1) (DEF and SPEF) under SDC $(2) at the corners $(3), timed as sign-off times them, slacks
# into folder $(4), the SDC alone if $(5) is set; log $(6); SPEF $(7) in place of the layout's own if given
port_slack = $(if $(5),SELF_CONTAINED=1,CLOCK_GATE_CELLS='ICG*') CORNERS="$(3)" LEF_FILES="$(VIEW_LEF_FILES)" \
	DEF_FILE=$(abspath $(1).def) SPEF_FILE=$(abspath $(or $(7),$(1).spef)) SDC_FILE=$(2) REPORT_DIR=$(4) \
	SLOW_LIB_FILES="$(SLOW_LIB_FILES)" TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	openroad -no_init -no_splash -threads $(THREADS) -exit scripts/port_slack.tcl > $(6) 2>&1 || { tail -5 $(6); exit 1; }

# view SDC of mode $(1) from the committed SDC $(2) for layout $(3) into views folder $(4), top $(5). The committed SDC
# is timed as sign-off times it, one corner a session, and the view's delays take the margins that the registers of
# those sessions give against the view's own. The view is then timed on the view netlist in sessions that refuse
# source: a copy on the helper's own registers without margins must give the port delays and worst slacks of the
# committed SDC, and the view must differ from it in margins the pessimistic way alone. Timed one corner a session, no
# port path of the view may time more than VIEW_OPTIMISM_PS better than the committed SDC. OpenSTA then reads the view
# alone and must time every port with a delay at every corner, unless no register reads the port or case analysis
# holds it.
define view_mode
	HELPER_SDC=$(4)/work/$(1)_helper.sdc \
		$(call view_sdc,$(abspath $(3).odb),$(abspath $(3).spef),$(2),$(4)/$(5)_$(1).sdc,$(4)/work/$(1)_sdc.log); \
	for corner in slow typical fast; do \
		REGISTERS_SDC=$(4)/$(5)_$(1).sdc \
			$(call port_slack,$(3),$(2),$$corner,$(4)/work/$(1)_ports_committed,,$(4)/work/$(1)_ports_committed_$$corner.log); \
	done; \
	$(PYTHON) scripts/view_margins.py $(4)/$(5)_$(1).sdc --arrivals $(4)/work/$(1)_ports_committed \
		--corners slow typical fast --out $(4)/work/$(1)_margins.rpt; \
	mkdir -p $(4)/work/$(1)_committed $(4)/work/$(1)_helper $(4)/work/$(1)_view; \
	$(call sdc_report,$(4)/$(5).v,$(4)/$(5).spef,$(2),$(4)/work/$(1)_committed,,$(4)/work/$(1)_committed.log,$(5)); \
	$(call sdc_report,$(4)/$(5).v,$(4)/$(5).spef,$(4)/work/$(1)_helper.sdc,$(4)/work/$(1)_helper,alone,$(4)/work/$(1)_helper.log,$(5)); \
	diff $(4)/work/$(1)_committed/port_delays.txt $(4)/work/$(1)_helper/port_delays.txt; \
	diff $(4)/work/$(1)_committed/slack.txt $(4)/work/$(1)_helper/slack.txt; \
	$(call sdc_report,$(4)/$(5).v,$(4)/$(5).spef,$(4)/$(5)_$(1).sdc,$(4)/work/$(1)_view,alone,$(4)/work/$(1)_view.log,$(5)); \
	for corner in slow typical fast; do \
		$(call port_slack,$(3),$(4)/$(5)_$(1).sdc,$$corner,$(4)/work/$(1)_ports_view,alone,$(4)/work/$(1)_ports_view_$$corner.log); \
	done; \
	$(PYTHON) scripts/compare_sdc_reports.py $(4)/work/$(1)_helper $(4)/work/$(1)_view \
		--committed-ports $(4)/work/$(1)_ports_committed --view-ports $(4)/work/$(1)_ports_view \
		--corners slow typical fast --optimism-ps $(VIEW_OPTIMISM_PS) --out $(4)/work/$(1)_compare.rpt; \
	NETLIST_FILE=$(4)/$(5).v TOP_MODULE=$(5) SPEF_FILE=$(4)/$(5).spef SDC_FILE=$(4)/$(5)_$(1).sdc \
		REPORT_DIR=$(4)/work/$(1)_sta SLOW_LIB_FILES="$(SLOW_LIB_FILES)" TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" \
		FAST_LIB_FILES="$(FAST_LIB_FILES)" sta -no_init -no_splash -threads $(THREADS) -exit scripts/check_port_delays.tcl \
		> $(4)/work/$(1)_port_delays.log 2>&1 || { grep -e '^FAIL' -e '^Error' $(4)/work/$(1)_port_delays.log | tail -5; exit 1; }; \
	grep '^PASS  port delays' $(4)/work/$(1)_port_delays.log; \
	echo "views: $(1) SDC stands alone, matches the committed one but for its margins, times no port path better than sign-off would, and OpenSTA times its ports"
endef

# every view of layout $(1) into folder $(2): top $(3), outline $(4) with the keep-out, macros $(5) as VIEW_MACROS
define write_views
	rm -rf $(2); \
	mkdir -p $(2)/work $(2)/remap; \
	cp $(1).gds $(2)/$(3).gds; \
	$(PYTHON) scripts/check_views.py gds $(2)/$(3).gds --netlist $(1).v --top $(3) --allow-empty 'fake.*' \
		--out $(2)/work/gds.rpt; \
	grep -v set_driving_cell constraints/line_monitor.sdc > $(2)/work/model.sdc; \
	$(call views,$(abspath $(1).odb),$(abspath $(1).spef),$(abspath $(2)/work/model.sdc),$(2),slow,$(SLOW_LIB_FILES),$(2)/work/slow.log,$(3),$(5)); \
	$(call views,$(abspath $(1).odb),$(abspath $(1).spef),$(abspath $(2)/work/model.sdc),$(2),fast,$(FAST_LIB_FILES),$(2)/work/fast.log,$(3),$(5)); \
	$(PYTHON) scripts/check_views.py models $(2)/$(3)_slow.lib $(2)/$(3)_fast.lib \
		--out $(2)/work/models.rpt; \
	for kind in v spef; do cp $(1).$$kind $(2)/$(3).$$kind; done; \
	$(call view_mode,func,constraints/line_monitor.sdc,$(1),$(2),$(3)); \
	$(call view_mode,shift,constraints/line_monitor_shift.sdc,$(1),$(2),$(3)); \
	for mode in func shift; do grep -o -e '-clock [a-z_]* -reference_pin \[get_pins {[^}]*}\]' \
		$(2)/$(3)_$$mode.sdc | sort -u > $(2)/work/$${mode}_references.txt; done; \
	diff $(2)/work/func_references.txt $(2)/work/shift_references.txt; \
	$(PYTHON) memories/remap.py --check; \
	cp memories/remap.py memories/histogram_map.tcl scripts/platform.py $(2)/remap/; \
	$(PYTHON) scripts/check_abstract.py --lef $(2)/$(3).lef --def $(1).def --outline $(4) \
		--out $(2)/work/abstract.rpt
endef

views: final
	@$(STAMP) check $(STAMPS)/views $(VIEWS_INPUTS) --outputs $(VIEWS)/line_monitor.lef || { \
		set -e; \
		$(call write_views,$(FINAL),$(VIEWS),line_monitor,flow/outline.mk,$(VIEW_MACROS)); \
		$(STAMP) write $(STAMPS)/views $(VIEWS_INPUTS); }

# hand-off SPEF against sign-off's extraction: the port paths of layout $(1) under the functional SDC, timed as
# sign-off times them on each extraction, setup at SS and hold at FF in sessions of their own, with sign-off's SPEF of
# each corner from its run folder $(2); sessions in folder $(3), report $(4). The run must have read the layout's DEF,
# or the two extractions would describe different wires.
define spef_spread
	@for file in $(1).def $(1).spef $(2)/report.json $(2)/parasitics/SS.spef $(2)/parasitics/FF.spef; do \
		test -f $$file || { echo "spef spread: $$file is missing"; exit 1; }; done
	rm -rf $(3) $(4)
	mkdir -p $(3)
	$(PYTHON) scripts/spef_spread.py run $(2) --def $(1).def
	$(call port_slack,$(1),constraints/line_monitor.sdc,slow,$(3)/handoff,,$(3)/handoff_slow.log)
	$(call port_slack,$(1),constraints/line_monitor.sdc,fast,$(3)/handoff,,$(3)/handoff_fast.log)
	$(call port_slack,$(1),constraints/line_monitor.sdc,slow,$(3)/signoff,,$(3)/signoff_slow.log,$(2)/parasitics/SS.spef)
	$(call port_slack,$(1),constraints/line_monitor.sdc,fast,$(3)/signoff,,$(3)/signoff_fast.log,$(2)/parasitics/FF.spef)
	$(PYTHON) scripts/spef_spread.py report $(3)/handoff $(3)/signoff --layout $(1) --run $(2) --out $(4)
endef

# release 1.0's layout as it stands against its sign-off run
SIGNOFF_RUN ?= build/signoff/line_monitor

spef-spread:
	$(call spef_spread,$(FINAL),$(SIGNOFF_RUN),build/checks/spef_spread,build/checks/spef_spread.rpt)

# spare count, ties, open outputs and reach, and the check seen failing on bad copies
spare-check: final
	mkdir -p build/checks
	$(PYTHON) scripts/check_spares.py --netlist $(FINAL).v --def $(FINAL).def --lef build/platform/asap7/lef \
		--config flow/spares.cfg --out build/checks/spares.rpt
	$(PYTHON) tests/spare_faults.py --netlist $(FINAL).v --def $(FINAL).def --lef build/platform/asap7/lef \
		--config flow/spares.cfg --work build/checks/spare_faults

# the spare groups in cyan over the cells
spare-picture: final
	$(PYTHON) scripts/unit_map.py --def $(FINAL).def --lef build/platform/asap7/lef --spares \
		--out build/flow/final/spare_map.png

clean:
	rm -rf build/platform build/synth build/flow build/checks $(STAMPS)

# the RTL with the interface revision 2 bench: tb/ holds the revision 1 bench, which eco/tb.patch brings to revision
# 2, so the bench, the model and the cases are copied and patched together
BENCH_SRC = build/src
BENCH_PATCHES = eco/tb.patch
BENCH_SRC_INPUTS = $(BENCH_PATCHES) scripts/eco_source.py rtl tb model tests memories/models design.json

bench-src:
	@$(STAMP) check $(STAMPS)/bench_src $(BENCH_SRC_INPUTS) --outputs $(BENCH_SRC)/design.json || { \
		set -e; \
		$(PYTHON) scripts/eco_source.py --patches $(BENCH_PATCHES) --out $(BENCH_SRC); \
		$(STAMP) write $(STAMPS)/bench_src $(BENCH_SRC_INPUTS); }
