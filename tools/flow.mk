# tool command lines, included by the top-level Makefile

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# synthesis of the design's RTL: netlist and reports into $(1)
synthesize = mkdir -p $(1) && PLATFORM_DIR=$(PROJECT)/build/platform/asap7 SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl $(1) constraints/line_monitor_synthesis.sdc $(RTL_FILES) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# synthesis of the RTL files $(2) in place of the design's: netlist and reports into $(1)
synthesize_files = mkdir -p $(1) && PLATFORM_DIR=$(PROJECT)/build/platform/asap7 SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl $(1) constraints/line_monitor_synthesis.sdc $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# synthesis of top module $(3) from the RTL files $(2): netlist $(1)/$(3).v and reports into $(1)
synthesize_top = mkdir -p $(1) && PLATFORM_DIR=$(PROJECT)/build/platform/asap7 SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(3) $(GATESYN) tools/synth.tcl $(1) constraints/line_monitor_synthesis.sdc $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# synthesis of top module $(3) from the RTL files $(2) against SDC $(4) with the threshold voltages $(5) and, if
# given, the layout estimate's figures $(6) as name and value pairs, at effort $(7) or medium: netlist $(1)/$(3).v and
# reports into $(1)
synthesize_vts = mkdir -p $(1) && PLATFORM_DIR=$(PROJECT)/build/platform/asap7 SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(3) SYNTH_VTS="$(5)" $(if $(6),SYNTH_FIGURES="$(6)") $(if $(7),SYNTH_EFFORT=$(7)) $(GATESYN) tools/synth.tcl $(1) $(4) $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# OpenROAD-flow-scripts target $(1) of design configuration $(2) in work folder $(3) on the layout tool, taking the
# stage results $(4) in results folder $(5) as they stand, log $(6)
config_stage = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(2) WORK_HOME=$(3) OPENROAD_EXE=$(LAYPNR) $(foreach result,$(4),-o $(5)/$(result)) $(1) > $(6) 2>&1 || { tail -30 $(6); exit 1; }

# repair on the routed database of design configuration $(1) in work folder $(2), results $(3) in folder $(4), log $(5)
config_eco_stage = $(call config_stage,run RUN_SCRIPT=$(PROJECT)/tools/eco.tcl RUN_LOG_NAME_STEM=5_4_eco,$(1),$(2),$(3),$(4),$(5))

# OpenROAD-flow-scripts target $(1) on the layout tool, taking the stage results $(2) as they stand, log $(3)
flow_stage = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(PROJECT)/build/flow OPENROAD_EXE=$(LAYPNR) $(foreach result,$(2),-o $(FLOW_RESULTS)/$(result)) $(1) > $(3) 2>&1 || { tail -30 $(3); exit 1; }

# layout database $(1) to DEF $(2)
odb_to_def = ODB_FILE=$(1) DEF_FILE=$(2) $(LAYPNR) -exit scripts/write_def.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

# timing of layout database $(1) at the slow and fast corners into $(2)
timing_report = PROJECT_DIR=$(PROJECT) PLATFORM_DIR=$(PROJECT)/build/platform/asap7 ODB_FILE=$(1) REPORT_FILE=$(2) SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" $(LAYPNR) -exit scripts/timing_report.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

# timing of a later stage's database $(1) at both corners into $(2), clocks propagated, SPEF $(3) if given
stage_timing = PROJECT_DIR=$(PROJECT) PLATFORM_DIR=$(PROJECT)/build/platform/asap7 ODB_FILE=$(1) REPORT_FILE=$(2) $(if $(3),SPEF_FILE=$(3)) SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" $(LAYPNR) -threads $(THREADS) -exit scripts/stage_timing.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

# block views of database $(1) with SPEF $(2) and SDC $(3) into $(4): a timing model of corner $(5) from libraries $(6), and the LEF with the first; log $(7);
# top module $(8), and its macros $(9) for the model's comment, each MASTER:INSTANCES:MW
views = PROJECT_DIR=$(PROJECT) TOP_MODULE=$(8) VIEW_MACROS="$(9)" CORNER=$(5) LIB_FILES="$(6)" ODB_FILE=$(1) SPEF_FILE=$(2) SDC_FILE=$(3) OUT_DIR=$(4) $(if $(filter slow,$(5)),WRITE_LEF=1) $(LAYPNR) -threads $(THREADS) -exit scripts/views.tcl > $(7) 2>&1 || { tail -5 $(7); exit 1; }

# view SDC $(4) of the committed SDC $(3), resolved on database $(1) with SPEF $(2) at the slow, typical and fast corners; log $(5);
# HELPER_SDC, set in front of it, names a copy without the clock gate lines
view_sdc = ODB_FILE=$(1) SPEF_FILE=$(2) SDC_FILE=$(3) VIEW_SDC=$(4) SLOW_LIB_FILES="$(SLOW_LIB_FILES)" TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" $(LAYPNR) -threads $(THREADS) -exit scripts/view_sdc.tcl > $(5) 2>&1 || { tail -5 $(5); exit 1; }

# timing of netlist $(1) with SPEF $(2) and SDC $(3) at the slow, typical and fast corners into $(4), libraries only, the SDC alone if $(5) is set; log $(6);
# top module $(7)
sdc_report = $(if $(5),SELF_CONTAINED=1) LEF_FILES="$(VIEW_LEF_FILES)" NETLIST_FILE=$(1) TOP_MODULE=$(7) SPEF_FILE=$(2) SDC_FILE=$(3) REPORT_DIR=$(4) SLOW_LIB_FILES="$(SLOW_LIB_FILES)" TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" $(LAYPNR) -threads $(THREADS) -exit scripts/sdc_report.tcl > $(6) 2>&1 || { tail -5 $(6); exit 1; }

# repair on the routed database, stage results $(1), log $(2)
eco_stage = $(call flow_stage,run RUN_SCRIPT=$(PROJECT)/tools/eco.tcl RUN_LOG_NAME_STEM=5_4_eco,$(1),$(2))

