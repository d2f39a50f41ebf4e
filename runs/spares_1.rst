=============================================
spares_1: spare groups by ECO on route_8
=============================================

spares_1 is the routed route_8 database of release 1.0 with 82 spare groups added by the scripted ECO stage (``make spares``), and it is the layout of release 1.1. The planner read the routed DEF and placed every group on fill and decap sites, the stage tied the inputs and routed the tie nets incrementally, and the flow's final report, extraction and GDS merge ran on the result as for release 1.0. No RTL, setting or script of the release 1.0 flow changed, and ``make`` still ends at route_8.

.. image:: spares_1.png
   :width: 474

The picture shows the spare groups in cyan over the standard cells in grey, with the macros in light grey and the keep-out in dark red (``make spare-picture``).

ECO
===

The plan took 15 s and put 39 groups on the 30 um grid, 24 over the control logic and 19 more at cells still beyond reach, 2,378 cells in all. 2,954 fill and decap cells gave way to them, and 869 new fill cells took the sites left over. The router started from 435 violations, mostly M2 spacing and shorts where the new cells' pins met release 1.0 wires over the freed sites, and ended with none after five iterations, in 2.3 s. It moved 601 release 1.0 nets aside to do so (``nets_rerouted`` of the frozen check). The final report, extraction and GDS took two minutes.

::

    [INFO DRT-0199]   Number of violations = 435.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DPL-0001] Placed 869 filler instances.

The frozen check held ports, pins, pin order, outline, placement, clock tree and logic to the route_8 DEF and passed 8 of 8 items, with no cell moved, removed or resized. The spare flops and clock gates are the 246 clock-tree changes that its ``except`` allows, and the spare flops the 164 logic changes.

Slack
=====

The rerouted nets changed the slack of some release 1.0 paths. ``scripts/slack_diff.py`` compares every endpoint between the release 1.0 sign-off run (``--release`` on route_8) and that of spares_1 (``spares_full1``). The largest loss at SS was 18.5 ps, on a scan input of engine 1's penalty accumulator with 543 ps left, and the counters of the core registers lost 8.6 ps with 176 ps left. No endpoint within 50 ps of its limit lost more than 1.9 ps (hold of ``u_capture.u_distributor.smp_first`` at TT, 41.4 to 39.6 ps). The worst setup slack moved by 0.1 ps and the worst hold slack not at all, both well inside the record's tolerance of 2% of the period, so no repair ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_8 (release 1.0)
     - spares_1 (release 1.1)
   * - setup slack at SS, TT and FF
     - +15.7, +117.7, +170.7 ps
     - +15.6, +117.5, +170.2 ps
   * - hold slack at SS, TT and FF
     - +28.8, +15.6, +8.6 ps
     - +28.8, +15.6, +8.6 ps
   * - power at TT on the workload
     - 75.59 mW (leakage 0.051 mW)
     - 75.60 mW (leakage 0.051 mW)
   * - IR drop, VDD
     - 1.12%
     - 1.12%
   * - placed cells besides taps and fill
     - 107,649
     - 110,027
   * - cell area
     - 15,344.2 um2
     - 15,619.2 um2
   * - utilization, whole core
     - 60.5%
     - 61.3%
   * - wire length
     - 630,780 um
     - 635,868 um

Spare check
===========

``make spare-check`` found all 82 groups complete (2,050 spare cells and 328 ties, 275.0 um2), 4,674 inputs on ties of their own group with fanouts of 9 to 16, every spare output open, and every spare cell in a row, clear of the blockages and of the macros grown by 3 um. The farthest standard cell (``u_fit._40136_``) lies 17.7 um from a spare cell, against 22 um. The check was seen to fail on a floating input, a missing clock pin, a removed group, a loaded output and a cell moved onto a macro.

What failed first
=================

The routed floorplan check counted the 164 spare flops as scan flops off the chains and without ``scan_en``. Spare flops are named by a prefix now, and the check holds them off the chains and off ``scan_en`` instead. The first sign-off run of the spare configuration failed its record check only, because the record had no row for it, and the sign-off command refuses ``--record`` with ``--release``. The figures were recorded in a run of their own.

Not checked
===========

The spare cells do nothing until a fix uses them, so no simulation exercises them, and gate simulation leaves the spare flops unknown. The DRC deck ran on a sample of the die's windows, as for release 1.0.
