==================================================
signoff_9: release 1.5, whole sign-off recorded
==================================================

``signoff run signoff/line_monitor.toml --record -j 8`` on the layout of run record route_11 (built at commit b5abde4, RTL of 5eeb360), with the revision 2 bench copy that ``make bench-src`` wrote, the netlist and the layout of that build. It took about 40 minutes and ended:

::

    SIGNOFF PASS line_monitor-1.5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the run's 16 figures to runs/signoff.csv as ``line_monitor-1.5``, beside the rows of releases 1.0 to 1.4. The lock check passed with tb/, tests/cases and eco/tb.patch equal to the lock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (signoff_8)
     - Release 1.5 (this run)
   * - setup slack, func, SS / TT / FF
     - +8.8 / +126.4 / +174.4 ps
     - +12.4 / +134.6 / +180.6 ps
   * - hold slack, func, FF / TT / SS
     - +8.6 / +16.7 / +30.6 ps
     - +7.8 / +15.9 / +28.5 ps
   * - setup slack, scan shift, SS
     - +7,291 ps
     - +7,319 ps
   * - burst interval, update latency
     - 256, 7 cycles
     - 256, 7 cycles
   * - synthesized cells
     - 96,991
     - 98,379
   * - cell area
     - 15,787.8 um2
     - 15,808.6 um2
   * - power at TT on the workload
     - 75.67 mW
     - 76.11 mW, of which 58.07 mW are the 18 macros at their assumed figures
   * - static IR drop, VDD / VSS
     - 1.12% / 1.14%
     - 1.12% / 1.07% (7.84 mV)
   * - coverage
     - 100% of lines (2,452) and branches (1,421)
     - 100% of lines (2,475) and branches (1,442)
   * - mutants, general draw and control logic
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20

The worst setup path at SS now runs from a histogram macro's read data into engine 1's sweep (``g_bank[0].u_macro/rdata_out[32]`` to ``u_sweep.sum_out_count[53]``), an estimate on the macro's typical-only view. The fit's dB conversion, which missed in the flow before the SLVT repair, is no longer the worst. The worst hold path at FF is a scan input (``u_tree.mirror_diff[133]`` to ``beat_addr[5]`` SI). The only survivor of the draw is the skid's ``count == 2'd3`` term, which ``make skid-proof`` covers. The two phase record mutants of the earlier draws are gone with the records.

::

    survivor 102 (control): src/rtl/symbol_input.sv:203: 'count == 2'd3' stuck at 0, in the logic of u_capture.u_symbol_input.holds_current

Release run
===========

``make signoff`` then ran from a clean clone of commit 19ea6e7 under /var/cache, with an empty HOME and a clean environment whose path held only /usr/local/bin, /usr/bin and /bin, at most 15 threads at once. It built release 1.5 and release e3 1.2 from synthesis, ran the whole sign-off command on each with the release bars, wrote and checked the views of both and ran every own check and report, the link fault runs on all three products' sources included, 53 steps in all. It took 95 minutes, and every step passed.

::

    SIGNOFF PASS line_monitor_e3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS line_monitor-1.5: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The longest steps, from the run's table of steps:

::

    step                     lane      threads   start    time  result
    e3-final                 signoff         8    1:45    2:08  pass
    final                    signoff         8    5:49    1:27  pass
    e3-signoff-run           signoff         8    7:16   37:10  pass
    signoff-run              signoff         8   44:26   39:08  pass
    views                    benches         4    7:16   36:34  pass
    e3-views                 checks          3    3:53   39:23  pass
    e3-spef-spread           benches         4   44:26   10:23  pass
    spef-spread              benches         4   83:34   11:05  pass

    whole run 95:00, at most 15 threads at once on 15 cores
    53 passed, 0 failed

The record check found all 18 figures of release 1.5 and all 19 of release e3 1.2 within their bounds of the recorded ones (this run record and e3_signoff_4). Both rebuilt layouts gave the recorded figures exactly (release 1.5: setup +12.4 ps at SS, hold +7.8 ps at FF, 76.11 mW, 98,379 synthesized cells; release e3 1.2: +24.5 ps, +6.1 ps, 59.21 mW, 92,538 cells). The lock check was not applicable in the clone, which has no lock folder beside it; it passed in both recorded runs. The draws left the skid term alive on release 1.5 and engine 0's write register load on the derivative, as in the recorded runs.
