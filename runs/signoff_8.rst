==================================================
signoff_8: release 1.4, whole sign-off recorded
==================================================

``signoff run signoff/line_monitor.toml --record -j 8`` on the layout of run record route_10 (built at commit 6937161, RTL of 8f1f513), with the revision 2 bench copy that ``make bench-src`` wrote, the netlist and the layout of that build. It took 33 minutes and ended:

::

    SIGNOFF PASS line_monitor-1.4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the run's 16 figures to runs/signoff.csv as ``line_monitor-1.4``, beside the rows of releases 1.0 to 1.3. The lock check passed with tb/, tests/cases and eco/tb.patch equal to the lock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff_7)
     - Release 1.4 (this run)
   * - setup slack, func, SS / TT / FF
     - +14.3 / +123.6 / +170.8 ps
     - +8.8 / +126.4 / +174.4 ps
   * - hold slack, func, FF / TT / SS
     - +7.9 ps at FF
     - +8.6 / +16.7 / +30.6 ps
   * - setup slack, scan shift, SS
     - +7,300 ps
     - +7,291 ps
   * - burst interval, update latency
     - 256, 7 cycles
     - 256, 7 cycles
   * - synthesized cells
     - 97,502
     - 96,991
   * - cell area
     - 15,854.7 um2
     - 15,787.8 um2
   * - power at TT on the workload
     - 75.75 mW
     - 75.67 mW, of which 58.07 mW are the 18 macros at their assumed figures
   * - static IR drop, VDD / VSS
     - 1.13%
     - 1.12% / 1.14% (7.99 mV)
   * - coverage
     - 100% of lines and branches
     - 100% of lines (2,452) and branches (1,421)
   * - mutants, general draw and control logic
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The worst setup path at SS runs inside the fit's dB conversion (``u_db.s0_slope[3]`` to ``s1_log2_mantissa[7]``), and the worst hold path at FF is a scan input (``u_divider.divisor_mantissa[11]`` to ``misc_b[13]`` SI). The three survivors of the draw are those of release 1.3's run: the two phase record mutants in record 3, which ``make link-faults-mutants`` catches, and the skid's ``count == 2'd3`` term, which ``make skid-proof`` covers.

::

    survivor 5 (all): src/rtl/tag_table.sv:200: u_capture.u_tag_table.record_tag[30] inverted (bit 6 of 8)
    survivor 8 (all): src/rtl/drain_sequencer.sv:120: u_capture.u_drain.g_release[0].g_record[3].distance[1] inverted
    survivor 102 (control): src/rtl/symbol_input.sv:203: 'count == 2'd3' stuck at 0, in the logic of u_capture.u_symbol_input.holds_current

Release run
===========

``make signoff`` then ran from a clean clone of commit 33719c2 under /var/cache, with an empty HOME and a clean environment, at most 15 threads at once. It built release 1.4 and the derivative from synthesis, ran the whole sign-off command on each with the release bars, wrote and checked the views of both and ran every own check and report, 49 steps in all. It took 84 minutes, and every step passed.

::

    SIGNOFF PASS line_monitor_e3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS line_monitor-1.4: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The longest steps, from the run's table of steps:

::

    step                     lane      threads   start    time  result
    e3-final                 signoff         8    1:06    1:49  pass
    final                    signoff         8    5:17    1:25  pass
    e3-signoff-run           signoff         8    6:42   32:54  pass
    signoff-run              signoff         8   39:36   34:16  pass
    views                    benches         4    6:42   36:11  pass
    e3-views                 checks          3    2:55   39:49  pass
    e3-spef-spread           benches         4   42:53   10:56  pass
    spef-spread              benches         4   73:52    9:51  pass

    whole run 84:03, at most 15 threads at once on 15 cores
    49 passed, 0 failed

The record check found all 18 figures of release 1.4 within its bounds of the recorded ones, and all 19 of the derivative's within those of e3 1.1's record (e3_signoff_3). The rebuilt layout of release 1.4 gave the recorded figures exactly (setup +8.8 ps at SS, hold +8.6 ps at FF, 75.67 mW, 96,991 synthesized cells), and the derivative's build is that of e3_route_5. The lock check was not applicable in the clone, which has no lock folder beside it; it passed in the recorded run above. The draws left the same survivors as the recorded runs: the two phase record mutants and the skid term on release 1.4, the two phase record mutants and the write register load on the derivative. Two earlier attempts were stopped. The first, at commit 60ce91a, was stopped in its stages once the routed check, run by hand on the working tree's build, failed on the spare table of the integration notes (commit 9ed4ab8 writes it again). The second, at 9ed4ab8, failed its skid proof step on elaboration, because the proof's top did not declare the symbol input's new output (commit 33719c2).
