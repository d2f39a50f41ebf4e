# project checks on the simulator and the equivalence checker, included by the top-level Makefile

POPPY ?= poppy
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
CHECK_THREADS ?= 3
EQUIVALENCE_WALL_S ?= 1800
LAYOUT_DB ?= build/flow/final/line_monitor.odb
SYNTH_DIR ?= build/synth
EQUIVALENCE_TOP ?= line_monitor

CHECK_LIB_DIR = $(shell readlink -f build)/platform/asap7/lib/NLDM
CHECK_LIBS = $(foreach vt,RVT LVT,$(sort $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
	$(CHECK_LIB_DIR)/fakeregfile_64x64.lib $(CHECK_LIB_DIR)/fakeram_256x64.lib

.PHONY: reset-xcheck reset-xcheck-netlist equivalence equivalence-layout

# four-state reset check: power-on from x with three release orders, then each reset alone
XCHECK_RUNS := together:1 bus_first:2 core_first:3
XCHECK_DIR := build/checks/reset_xcheck

# runs of source list $(1) with simulator options $(2) in folder $(3)
define xcheck_runs
	cd $(3) && for run in $(XCHECK_RUNS); do \
		$(POPPY) sim -f $(1).f --top reset_xcheck --threads 1 $(2) +order=$${run%:*} +seed=$${run#*:} \
			> $(1)_$${run%:*}.log 2>&1; \
		echo "simulator exit $$?" >> $(1)_$${run%:*}.log; \
	done
	$(PYTHON) scripts/reset_xcheck.py judge $(foreach run,$(XCHECK_RUNS),$(3)/$(1)_$(firstword $(subst :, ,$(run))).log)
endef

reset-xcheck:
	mkdir -p $(XCHECK_DIR)
	$(PYTHON) scripts/reset_xcheck.py files --out $(XCHECK_DIR)/rtl.f
	$(call xcheck_runs,rtl,,$(XCHECK_DIR))

reset-xcheck-netlist: synth
	mkdir -p $(XCHECK_DIR)
	$(GATESYN) models $(addprefix --lib ,$(CHECK_LIBS)) -o $(XCHECK_DIR)/cells.v > $(XCHECK_DIR)/cells.log 2>&1 \
		|| { tail -5 $(XCHECK_DIR)/cells.log; exit 1; }
	$(PYTHON) scripts/reset_xcheck.py files --out $(XCHECK_DIR)/netlist.f \
		--netlist $(abspath $(SYNTH_DIR))/line_monitor.v --cells $(PROJECT)/$(XCHECK_DIR)/cells.v
	$(call xcheck_runs,netlist,-nospecify,$(XCHECK_DIR))

# equivalence of a netlist and the RTL; the checker refuses links and inputs in its own folder
EQUIVALENCE_DIR = $(shell readlink -f build)/checks/equivalence

# job file into $(1)/job.yaml; $(2) holds extra keys
define equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(EQUIVALENCE_TOP)'"; \
	  echo "verilog_design2_top: '$(EQUIVALENCE_TOP)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(CHECK_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
	  echo "threads: $(CHECK_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  $(2) } > $(1)/job.yaml
endef

define equivalence_run
	cd $(1) && start=$$(date +%s); $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -h "Verdict" eqcheck.log eqcheck.out | tail -1; \
		echo "equivalence exit $$status after $$(( $$(date +%s) - start )) s" | tee -a eqcheck.out; exit $$status
endef

comma := ,

# synthesized netlist in folder $(1) against the RTL files $(2), in checker folder $(3)
define equivalence_synth
	@test -d $(1)/stages || { echo "equivalence: $(1)/stages is missing, so synthesis must write its stages"; exit 1; }
	rm -rf $(3)
	mkdir -p $(3)/in
	cp $(1)/$(EQUIVALENCE_TOP).v $(3)/in/net.v
	cp -r $(1)/stages $(3)/in/stages
	$(GATESYN) ref --top $(EQUIVALENCE_TOP) $(addprefix --lib ,$(CHECK_LIBS)) -o $(3)/in/ref.v \
		--findings $(3)/in/ref.findings $(2) > $(3)/ref.log 2>&1 \
		|| { tail -5 $(3)/ref.log; exit 1; }
	$(call equivalence_job,$(3),)
	$(call equivalence_run,$(3))
endef

equivalence: synth
	$(call equivalence_synth,$(SYNTH_DIR),$(RTL_FILES),$(EQUIVALENCE_DIR)/synth)

# the layout's netlist is proved equal to the synthesized netlist, which `equivalence` proves equal to the RTL,
# so CI runs both on one synthesized netlist.
# It carries stitched scan chains, so scan_en is held at 0 and scan_out is taken off both sides.
# Proved straight against the RTL it ended undecided after 20 minutes; against the synthesized netlist it takes about two.
# layout database $(1) against the synthesized netlist in folder $(2) of the RTL files $(3), in checker folder $(4)
define equivalence_netlists
	@test -f $(1) || { echo "equivalence-layout: no layout database $(1)"; exit 1; }
	rm -rf $(4)
	mkdir -p $(4)/in
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(1)) $(4)/layout.v > $(4)/write_netlist.tcl
	$(LAYPNR) -exit $(4)/write_netlist.tcl > $(4)/write_netlist.log 2>&1 \
		|| { tail -5 $(4)/write_netlist.log; exit 1; }
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
		$(4)/layout.v > $(4)/in/net.v
	sed -e 's/, scan_out);$$/);/' -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
		$(2)/$(EQUIVALENCE_TOP).v > $(4)/in/ref.v
	@for side in net ref; do grep -q '^ wire \[15:0\] scan_out;' $(4)/in/$$side.v \
		|| { echo "equivalence-layout: scan_out is not a port of the $$side netlist"; exit 1; }; done
	$(GATESYN) ref --top $(EQUIVALENCE_TOP) $(addprefix --lib ,$(CHECK_LIBS)) -o $(4)/rtl_ref.v \
		$(3) > $(4)/ref.log 2>&1 || { tail -5 $(4)/ref.log; exit 1; }
	cp $(4)/rtl_ref.v.boxes $(4)/in/ref.v.boxes
	$(call equivalence_job,$(4),echo "constants: {scan_en: 0}"; echo "reset: {core_rst_n: 0$(comma) hresetn: 0}"; echo "reset_cycles: 32";)
	sed -i '/^hints:/d' $(4)/job.yaml
	$(call equivalence_run,$(4))
endef

equivalence-layout: synth
	$(call equivalence_netlists,$(LAYOUT_DB),$(SYNTH_DIR),$(RTL_FILES),$(EQUIVALENCE_DIR)/layout)

# clock insertion delay and skew of layout $(3) (database and SPEF), corner $(1) from libraries $(2), report into
# folder $(4), one session a corner, since a session with both corners mixes their latencies
clock_insertion = PROJECT_DIR=$(PROJECT) PLATFORM_DIR=$(PROJECT)/build/platform/asap7 CORNER=$(1) LIB_FILES="$(2)" ODB_FILE=$(3).odb SPEF_FILE=$(3).spef REPORT_FILE=$(4)/$(1).rpt $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/clock_insertion.tcl > $(4)/$(1).log 2>&1 || { tail -5 $(4)/$(1).log; exit 1; }

# both corners of layout $(1) into folder $(2) and report $(3); the layout is read as it stands, so a missing one
# fails here instead of being built
define clock_insertion_report
	@for kind in odb spef; do test -f $(1).$$kind || { echo "clock insertion: no layout $(1).$$kind"; exit 1; }; done
	rm -rf $(2) $(3)
	mkdir -p $(2)
	$(call clock_insertion,slow,$(SLOW_LIB_FILES),$(1),$(2))
	$(call clock_insertion,fast,$(FAST_LIB_FILES),$(1),$(2))
	cat $(2)/slow.rpt $(2)/fast.rpt > $(3)
endef

.PHONY: clock-insertion

clock-insertion: final
	$(call clock_insertion_report,$(FINAL),build/checks/clock_insertion,build/checks/clock_insertion.rpt)

# timing of every path that the reset pins start on layout $(3), corner $(1) from libraries $(2), report into folder
# $(4), one session a corner, under the functional SDC $(5) or the four-engine block's
reset_paths = CORNER=$(1) LIB_FILES="$(2)" ODB_FILE=$(abspath $(3).odb) SPEF_FILE=$(abspath $(3).spef) SDC_FILE=$(or $(5),$(PROJECT)/constraints/line_monitor.sdc) RESET_PORTS="hresetn core_rst_n" REPORT_FILE=$(4)/$(1).rpt $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/reset_paths.tcl > $(4)/$(1).log 2>&1 || { tail -5 $(4)/$(1).log; exit 1; }

# both corners of layout $(1) into folder $(2) and report $(3), SDC $(4) if given
define reset_paths_report
	@for kind in odb spef; do test -f $(1).$$kind || { echo "reset paths: no layout $(1).$$kind"; exit 1; }; done
	rm -rf $(2) $(3)
	mkdir -p $(2)
	$(call reset_paths,slow,$(SLOW_LIB_FILES),$(1),$(2),$(4))
	$(call reset_paths,fast,$(FAST_LIB_FILES),$(1),$(2),$(4))
	cat $(2)/slow.rpt $(2)/fast.rpt > $(3)
endef

.PHONY: reset-paths

reset-paths: final
	$(call reset_paths_report,$(FINAL),build/checks/reset_paths,build/checks/reset_paths.rpt)

# the same reports on the derivative's routed layout, whose cells include SLVT; its paths come from the derivative's
# flow include
.PHONY: e3-clock-insertion e3-reset-paths

e3-clock-insertion: SLOW_LIB_FILES += $(E3_SLVT_SLOW)
e3-clock-insertion: FAST_LIB_FILES += $(E3_SLVT_FAST)
e3-clock-insertion:
	@test -n "$(E3_FINAL)" -a -n "$(E3_SLVT_SLOW)" -a -n "$(E3_SLVT_FAST)" \
		|| { echo "clock insertion: the derivative's flow names no final layout or SLVT libraries"; exit 1; }
	$(call clock_insertion_report,$(E3_FINAL),build/checks/h2_e3_clock_insertion,build/checks/h2_e3_clock_insertion.rpt)

e3-reset-paths: SLOW_LIB_FILES += $(E3_SLVT_SLOW)
e3-reset-paths: FAST_LIB_FILES += $(E3_SLVT_FAST)
e3-reset-paths:
	@test -n "$(E3_FINAL)" -a -n "$(E3_SLVT_SLOW)" -a -n "$(E3_SLVT_FAST)" \
		|| { echo "reset paths: the derivative's flow names no final layout or SLVT libraries"; exit 1; }
	$(call reset_paths_report,$(E3_FINAL),build/checks/h2_e3_reset_paths,build/checks/h2_e3_reset_paths.rpt)

# synchronizer resolution time at SS: each first stage to its second with SDC $(1) into report $(2), on the design
# that the settings $(3) name (a routed DEF with its SPEF, or a netlist and its top), LEF files $(4) and $(5)
# synchronizer bits expected, one session
sync_resolution = CORNER=slow LEF_FILES="$(4)" LIB_FILES="$(SLOW_LIB_FILES)" SDC_FILE=$(1) SYNCHRONIZER_BITS=$(5) REPORT_FILE=$(2) $(3) $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/sync_resolution.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
