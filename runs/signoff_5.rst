=====================
Release 1.2 sign-off
=====================

The release 1.2 run is ``make signoff`` from a clean checkout at the release commit 32221d8, with an empty home folder and 8 threads. The target's default flags are the sign-off command's release bars (``--release``), which also compare the main figures with runs/signoff.csv. It rebuilt release 1.0 (route_8) from the RTL, added the spare groups (spares_1), made the metal ECO (eco_1), wrote and checked the views of all three, ran the whole sign-off command on each configuration, compared the slacks of each release with the one before, and then ran every own check and report of the project.

First run
=========

The first attempt ran ``make -j3 signoff`` so that the three views would be written side by side. The flow's floorplan stage stopped at once after its first step with no message of its own, because the flow's Makefile ran under the parallel job server. The run was started again at once without ``-j``, from a new clean checkout at the same commit. The CI runner already runs each step's make serially for this reason.

Release run
===========

The three sign-off runs ended::

   SIGNOFF PASS line_monitor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS line_monitor-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS line_monitor-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check found every figure within its tolerance of runs/signoff.csv. Release 1.2's frozen check against the release 1.1 DEF passed 12 of 12 items (ports, pins, pin order, outline, base layers, placement, clock tree, and the layers M8, M9, V7 and V8), with the spare flop's clock pin the one clock-tree change. Its goals passed with 2,378 spare cells, 274.98 um2 of spare area, no cell moved, removed or resized, and the one cell that the frozen check counts as added to the tree. Its bench, coverage (100% of 2,445 lines and 1,419 branches) and mutants (30 of 30, 19 of 20 in control logic, the known survivor) ran on the patched copy, and its equivalence and RTL checks against the patched RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - setup slack at SS (func)
     - +15.7 ps
     - +15.6 ps
     - +15.6 ps
   * - hold slack at FF
     - +8.6 ps
     - +8.6 ps
     - +8.6 ps
   * - power at TT on the workload
     - 75.59 mW
     - 75.60 mW
     - 75.60 mW
   * - cell area
     - 15,344.2 um2
     - 15,619.2 um2
     - 15,619.2 um2
   * - wire length
     - 630,784 um
     - 635,868 um
     - 636,285 um

The slack comparison of releases 1.1 and 1.2 (build/checks/eco_slack.rpt) ended::

   SLACK DIFF PASS: setup at SS and hold at FF at least 0 in both modes, every endpoint outside the patch's cone (549 cells and ports) within 14.0 ps of its start

Outside the cone no endpoint moved by more than 3.1 ps. The comparison of releases 1.0 and 1.1 was that of the release 1.1 run.

Every own check passed in the same run, which took 156 minutes and ended with status 0: the routed floorplan and scan checks of releases 1.0, 1.1 and 1.2, the spare check and its bad copies of release 1.1, the used-spare check, the scan shift through every chain of releases 1.0 (17,809 flops) and 1.2 (17,810), the equivalence proofs of both RTLs and both layouts, the registers of the patch against release 1.1 (ECO DIFFERENCE PASS, 16 registers), the paths through the used spares (168 timed, none negative), the views of all three releases with the OpenSTA check of each view SDC in both modes, the engines bench, the four-state reset checks, the resets from 12 random start states, the write pin hold on the RTL and its mutant, the skid proof, and the reset-paths and clock-insertion reports of release 1.0.

Not run
=======

The reset-paths and clock-insertion reports ran on release 1.0 only. No CI trial ran at the release commit. The last one ran at commit 802b344 and passed 33 steps in 31 minutes, and the one later change to what CI runs is the engines bench's faster build, which passed on its own.
