==================================
Whole sign-off of the route_7 block
==================================

The whole sign-off command ran twice on the route_7 layout (runs/route_7.rst), in both modes and at the slow, typical and fast corners, with ``make signoff``.

First run
=========

The first run ended SIGNOFF FAIL with 23 checks passed. The testbench was being edited during the run, so the bench, gatesim and mutants checks read three versions of it (runs/route_7.rst gives the cycle-by-cycle evidence that every model of the design agrees on each version).

.. code-block:: text

   FAIL  slack     removal/shift/FF: -0.007392 ns, core_rst_n to u_core_reset.stage1$_DFF_PN0_/RESETN
   FAIL  sdc       input_delay/func: hresetn: no [[timing.port]] gives input_ns
   FAIL  gatesim   final/test=dither: BENCH FAIL, record 1 word 0: read 0x00000104, expected 0x00000100
   ERROR mutants   with no mutant on, run test=dither does not pass on the RTL as Yosys reads it
   OPEN  coverage  branches: 89.174 % (at least 90), 1252 of 1404 covered

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix
   * - slack
     - the larger die's clock tree arrives later at the core reset synchronizer, and two delay buffers no longer covered shift-mode removal
     - four buffers in the repair stage; removal +15.2 ps at FF
   * - sdc
     - ``hresetn`` got a 500 ps input budget in the SDC and none in the configuration
     - port entry in signoff/line_monitor.toml, as the integration notes state
   * - gatesim, mutants
     - a half-edited testbench, whose last dither sub-test expected no overrun although its edge met the fit
     - none needed in the design; the committed bench paces that edge
   * - coverage
     - error, release and guard branches that no run reached
     - directed stimulus in eight runs and seven exclusions with their reasons; 100% of lines and branches

Recorded run
============

The second run, on the repaired layout with the committed testbench, was recorded (``--record``, runs/signoff.csv) and ended::

   SIGNOFF PASS line_monitor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   figures: bench_burst_interval_cycles=256 bench_update_latency_cycles=7 synth_cells=94887
            die_area_um2=34995 cell_area_um2=15390 power_mw=75.751 period_ns=0.714
            setup_slack_ns=0.00541 hold_slack_ns=0.008191 timed_endpoints=74171
   coverage  lines 100 % (2391 of 2391), branches 100 % (1393 of 1393)
   mutants   control 95 %, 19 of 20 caught; survivor 102: rtl/symbol_input.sv:201 'count == 2'd3' stuck at 0
   ir        drop/VDD 1.0787 % (at most 3), drop/VSS 1.0476 %, at g_engine[2]'s bank 2 macro
   drc       36652 markers in 15 rules that stock blocks break too, not judged; deck on 72 of 360 windows
   lvs       no LVS deck for asap7: metal and vias traced to the cells' pins, no device extracted

The project's own checks ran after it in the same ``make signoff``: the floorplan and scan check on the routed DEF (19 of 19), SLVT at 0% of 108,427 instances, no withdrawn macro in the netlist, DEF or GDS, the IR feed points on the DEF's straps, the scan shift simulation through all 16 chains, both equivalence proofs, the engines bench at two and three engines, and the four-state reset check on the RTL and the synthesized netlist.

Not checked or open
===================

The survivor mutant 102 needs a burst start in the third entry of the symbol skid, which 256-beat bursts never put there; it is listed in doc/verification.rst. Power and IR drop rest on the macros' stated power of 3 mW and 5 mW and are estimates, as are all paths through the macros' typical-only timing views. The cell count against the specification's 82,000 stands in signoff/pending.
