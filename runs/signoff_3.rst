================
Release sign-off
================

The release run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at the release commit, with an empty home folder and 8 threads. It rebuilt the route_8 layout from the RTL, wrote and checked the views, ran the whole sign-off command against the locked limits in both modes at SS, TT and FF, and then every own check and report of the project.

First run
=========

The first run, at commit b99be49, ended with SIGNOFF PASS (28 passed) from the sign-off command, but one own check failed::

   FileNotFoundError: [Errno 2] No such file or directory: 'build/checks/floorplan_routed.rpt'
   FAILED routed-check

In a clean checkout the whole sign-off reaches the routed floorplan check before any other target has made ``build/checks``, and the check did not make it. Every other own check passed. Commit fc65ab3 makes the folder in the check's recipe, and the run was repeated from a new clean checkout at that commit, which is the release commit.

Recorded run
============

The recorded run ended::

   SIGNOFF PASS line_monitor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   figures: bench_burst_interval_cycles=256 bench_update_latency_cycles=7 synth_cells=95027
            die_area_um2=34995 cell_area_um2=15344 power_mw=75.594 period_ns=0.714
            setup_slack_ns=0.015746 hold_slack_ns=0.008634 timed_endpoints=74171
   slack     setup/func/SS +15.7 ps (lbl_tag[2]), TT +117.7, FF +170.7; hold/func/FF +8.6 ps; removal/func/FF +32.2 ps (hresetn)
   clocks    port skew core_clk 7.2 ps at SS (at most 35.7), clock-pin slew 31.6 ps at TT (at most 60)
   coverage  lines 100 % (2443 of 2443), branches 100 % (1419 of 1419)
   mutants   all 30 of 30 caught (1 proved equivalent); control 19 of 20 (2 proved equivalent),
             survivor 111: rtl/histogram_update.sv:109 word_valid stuck at 1
   ir        drop/VDD 1.1177 % (at most 3), drop/VSS 1.0477 %, at engine 2's bank 2 and bank 1 macros
   drc       0 violations; 35747 markers in 16 rules that stock blocks break too, not judged; deck on 72 of 360 windows
   lvs       no LVS deck for asap7: metal and vias traced to the cells' pins, no device extracted

Its 16 figures are in runs/signoff.csv. The first run at b99be49 gave the same figures.

Every own check passed in the same run: the routed floorplan and scan check, SLVT at 0% of 107,667 instances, no withdrawn macro in the netlist, DEF or GDS, the IR feed points, the scan shift simulation through all 16 chains (17,809 flops, longest 1,178), both equivalence proofs, the engines bench at two and three engines, the four-state reset check on the RTL and the netlist, the resets run from 12 random start states, the skid proof, and the reset-paths and clock-insertion reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_7 (previous sign-off)
     - route_8 (release)
   * - setup, func, SS
     - +5.4 ps, macro to flop
     - +15.7 ps, port; macro to flop +18.5 ps
   * - hold, FF
     - +8.2 ps
     - +8.6 ps
   * - removal, FF
     - +15.2 ps (shift)
     - +32.2 ps (``hresetn``, both modes)
   * - ``hresetn`` input budget
     - 500 ps
     - 1.1 ns
   * - power at TT
     - 75.75 mW
     - 75.59 mW, of which 58.07 mW macros
   * - IR drop, VDD and VSS
     - 1.08% and 1.05%
     - 1.12% and 1.05%
   * - coverage, lines and branches
     - 100% and 100%
     - 100% (2,443) and 100% (1,419)
   * - mutants, all and control
     - 19 of 20 in control
     - 30 of 30, and 19 of 20 in control
   * - synthesized cells
     - 94,887
     - 95,027

Worst paths by class
====================

The ten worst setup ends at SS and hold ends at FF in functional mode, from sign-off's timing tables of the recorded run (``scripts/path_classes.py``):

.. code-block:: text

   10 worst setup ends, mode func, corner SS (func/SS/sta.tsv)

     slack ps  class          check          start -> end
         15.7  port           setup          lbl_tag[2] -> u_capture.u_label_input.pin_tag[2]$_DFF_P_/D
         16.2  flop to flop   setup          u_fit.u_sequencer.u_db.s0_slope[2]$_DFF_P_/QN -> u_fit.u_sequencer.u_db.s1_log2_mantissa[9]$_DFF_P_/D
         16.8  flop to flop   setup          u_fit.u_sequencer.u_db.s0_slope[3]$_DFF_P_/QN -> u_fit.u_sequencer.u_db.s1_log2_mantissa[10]$_DFF_P_/D
         17.4  flop to flop   setup          u_fit.u_sequencer.u_db.s0_slope[2]$_DFF_P_/QN -> u_fit.u_sequencer.u_db.s1_log2_mantissa[13]$_DFF_P_/D
         17.6  flop to flop   setup          u_fit.u_sequencer.u_db.s0_slope[2]$_DFF_P_/QN -> u_fit.u_sequencer.u_db.s1_log2_mantissa[7]$_DFF_P_/D
         17.9  flop to flop   setup          u_fit.u_sequencer.u_db.s0_slope[3]$_DFF_P_/QN -> u_fit.u_sequencer.u_db.s1_log2_mantissa[6]$_DFF_P_/D
         18.3  flop to flop   setup          u_fit.u_sequencer.u_db.s0_slope[3]$_DFF_P_/QN -> u_fit.u_sequencer.u_db.s1_log2_mantissa[14]$_DFF_P_/D
         18.5  macro to flop  setup          g_engine[2].u_engine.u_store.g_bank[1].u_macro/rdata_out[32] -> g_engine[2].u_engine.u_sweep.sum_out_count[123]$_DFFE_PP_/D
         18.7  flop to flop   setup          u_fit.u_sequencer.u_db.s0_slope[2]$_DFF_P_/QN -> u_fit.u_sequencer.u_db.s1_log2_mantissa[15]$_DFF_P_/D
         18.9  flop to flop   setup          u_fit.u_sequencer.u_db.s0_slope[2]$_DFF_P_/QN -> u_fit.u_sequencer.u_db.s1_log2_mantissa[8]$_DFF_P_/D

   worst setup end of each class

         15.7  port           setup          lbl_tag[2] -> u_capture.u_label_input.pin_tag[2]$_DFF_P_/D
         16.2  flop to flop   setup          u_fit.u_sequencer.u_db.s0_slope[2]$_DFF_P_/QN -> u_fit.u_sequencer.u_db.s1_log2_mantissa[9]$_DFF_P_/D
         18.5  macro to flop  setup          g_engine[2].u_engine.u_store.g_bank[1].u_macro/rdata_out[32] -> g_engine[2].u_engine.u_sweep.sum_out_count[123]$_DFFE_PP_/D
         36.0  flop to macro  setup          u_capture.u_dither.guard_left[12]$_SDFFE_PP0P_/QN -> u_capture.u_buffer1.u_ram/addr_in[6]
        106.2  reset          setup          core_rst_n -> u_fit.point_results[8][124]$_SDFFE_PP0P_/D

   10 worst hold ends, mode func, corner FF (func/FF/sta.tsv)

     slack ps  class          check          start -> end
          8.6  flop to flop   hold           u_fit.u_sequencer.u_divider.remainder[5]$_DFFE_PP_/QN -> u_fit.u_sequencer.misc_result[19]$_DFF_P_/SI
          8.8  flop to flop   hold           u_fit.u_sequencer.u_db.s2_log2_value[0]$_DFF_P_/QN -> u_fit.u_sequencer.u_db.s1_log2_mantissa[12]$_DFF_P_/SI
          8.9  flop to flop   hold           g_engine[2].u_engine.u_penalty.product_low[3][4]$_DFFE_PP_/QN -> g_engine[2].u_engine.u_penalty.llr[2][9]$_DFFE_PP_/SI
          8.9  flop to flop   hold           g_engine[3].u_engine.u_penalty.product_low[3][4]$_DFFE_PP_/QN -> g_engine[3].u_engine.u_penalty.llr_label[2]$_DFFE_PP_/SI
          9.0  flop to flop   hold           u_fit.u_sequencer.u_divider.quotient[26]$_DFFE_PP_/QN -> u_fit.u_sequencer.u_divider.quotient[16]$_DFFE_PP_/SI
          9.1  flop to flop   hold           u_fit.u_sequencer.operand_a[28]$_DFF_P_/QN -> u_fit.u_sequencer.operand_c[15]$_DFF_P_/SI
          9.2  flop to flop   hold           g_engine[0].u_engine.u_penalty.product_high[1][0]$_DFFE_PP_/QN -> g_engine[0].u_engine.u_penalty.product_high[1][1]$_DFFE_PP_/SI
          9.3  flop to flop   hold           u_fit.u_sequencer.u_divider.quotient[23]$_DFFE_PP_/QN -> u_fit.u_sequencer.misc_result[24]$_DFF_P_/SI
          9.3  flop to flop   hold           g_engine[2].u_engine.u_penalty.product_high[0][0]$_DFFE_PP_/QN -> g_engine[2].u_engine.u_penalty.product_low[0][4]$_DFFE_PP_/SI
          9.3  flop to flop   hold           u_fit.u_sequencer.u_divider.divisor_mantissa[19]$_DFFE_PP_/QN -> u_fit.u_sequencer.u_db.s1_log2_mantissa[15]$_DFF_P_/SI

   worst hold end of each class

          8.6  flop to flop   hold           u_fit.u_sequencer.u_divider.remainder[5]$_DFFE_PP_/QN -> u_fit.u_sequencer.misc_result[19]$_DFF_P_/SI
         15.0  flop to macro  hold           g_engine[0].u_engine.u_update.write_data[58]$_SDFFE_PP0P_/QN -> g_engine[0].u_engine.u_store.g_bank[0].u_macro/wdata_in[58]
         17.1  port           hold           hwrite -> u_ahb.br_write$_DFFE_PP_/D
         32.2  reset          removal        hresetn -> u_ahb.transfer_held$_DFF_PN0_/RESETN

The setup ends are the label link's tag inputs, whose budget of 390 ps leaves 15.7 ps at SS, the fit's dB conversion and one histogram macro read. Every hold end in the list is a scan path into an SI pin, repaired to the flow's hold margin of 5 ps and read a few ps better by sign-off.

Not checked or open
===================

Power, IR drop and every path through a macro rest on the macros' stated power and typical-only timing views and are estimates. The DRC deck ran on 72 of the die's 360 windows, and its 35,747 markers in the rules that stock blocks break too are not judged. ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins. The control-logic survivor of the mutant check (``rtl/histogram_update.sv``, engine 0's ``word_valid`` stuck at 1) changes only the pins of idle macros and is listed in the verification notes.
