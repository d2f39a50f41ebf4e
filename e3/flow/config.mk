export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
export BUILD_DIR := $(PROJECT_DIR)/build

# design
export DESIGN_NAME = line_monitor_e3
export DESIGN_NICKNAME = line_monitor_e3
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/e3/synth/line_monitor_e3.v
export SDC_FILE = $(PROJECT_DIR)/flow/line_monitor.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# platform, the run-time copy without the withdrawn macro
export PLATFORM = asap7
export PLATFORM_DIR = $(BUILD_DIR)/platform/asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_LIBS = $(BUILD_DIR)/platform/lib/fakeregfile_64x64.lib $(BUILD_DIR)/platform/lib/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNERS = slow fast
# SLVT masters are in the database from the floorplan on, but their timing is read only once SLVT_REPAIR is set,
# from the repair on the routed database on, so that no earlier repair can take them
without_slvt = $(foreach lib,$(1),$(if $(findstring _SLVT_,$(notdir $(lib))),,$(lib)))
export SLOW_LIB_FILES = $(if $(SLVT_REPAIR),$(WC_NLDM_LIB_FILES),$(call without_slvt,$(WC_NLDM_LIB_FILES))) $(MACRO_LIBS)
export FAST_LIB_FILES = $(if $(SLVT_REPAIR),$(BC_NLDM_LIB_FILES),$(call without_slvt,$(BC_NLDM_LIB_FILES))) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*
# no flop without a scan twin, no latch; the platform's own list is replaced
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*
export NUM_CORES = 8

# floorplan
# routed cell area over the synthesized area with scan flops, the four-engine block's route_6
export CELL_GROWTH = 1.08
include $(PROJECT_DIR)/e3/flow/outline.mk
export MACRO_MAP = $(PROJECT_DIR)/memories/histogram_map.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export KEEPOUT_HALO = 1.08
export OPTIMIZATION_TCL = $(PROJECT_DIR)/tools/spend_slack.tcl
export GPL_KEEP_OVERFLOW = 0
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/e3/flow/macro_place.tcl
# every engine's logic is held beside its macros: unheld, the placer pulled engine 2 west to the capture and left the
# readout between its columns, and with engine 2 held alone the fit took engine 0's place
export ENGINE_REGIONS = 0 1 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PLACE_DENSITY = 0.70
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# clock tree
# the SDC is read again once the tree stands, so that the port budgets follow it; the flow clears SDC_FILE by then
export LAYOUT_SDC = $(PROJECT_DIR)/flow/line_monitor.sdc
# the engine regions are released before the tree, whose buffers join no region; then the clock wires
export PRE_CTS_TCL = $(PROJECT_DIR)/e3/flow/release_regions.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the SRAMs stay on the register tree, where the tree builder balances them as sinks
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L -max_skew 25 -max_slew 50
export HOLD_SLACK_MARGIN = 5
# every repair aims 10 ps past the clock at SS, so that the macro read paths, timed on typical-only views, keep
# margin after extraction
export SETUP_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl

# repair on the routed database
export ECO_SETUP_MARGIN = 10

# final report
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final.tcl
