=====================
Release 1.1 sign-off
=====================

The release 1.1 run is ``make signoff`` from a clean checkout at the release commit f1b9238, with an empty home folder and 8 threads. The target's default flags are the sign-off command's release bars (``--release``), which also compare the main figures with runs/signoff.csv. It rebuilt release 1.0 (route_8) from the RTL, added the spare groups (spares_1), wrote and checked the views of both, ran the whole sign-off command on each configuration, compared their slacks, and then ran every own check and report of the project.

First run
=========

The first run, at commit 092ce46, asked for ``--release --record``. The sign-off command refused both runs at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Every own check passed in that run, the spare check and the routed check of release 1.1 among them, and its release 1.0 and 1.1 layouts were identical to those of the working build. Release 1.1's figures were then recorded by a sign-off run of its own (``--record``, SIGNOFF PASS, 29 passed) and committed with the run record spares_1, and ``make signoff`` takes ``--release`` alone. The run was repeated from a new clean checkout at that commit, which is the release commit.

Release run
===========

The release run took 100 minutes and ended with status 0. The two sign-off runs ended::

   SIGNOFF PASS line_monitor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS line_monitor-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks passed (18 and 20 figures within their tolerance of runs/signoff.csv), and release 1.1's goals passed with 2,378 spare cells and 274.98 um2 of spare area. Its frozen check passed 8 of 8 items, with no release 1.0 cell moved, removed or resized and the 246 clock-tree and 164 logic changes all spare cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack at SS, TT and FF (func)
     - +15.7, +117.7, +170.7 ps
     - +15.6, +117.5, +170.2 ps
   * - hold slack at SS, TT and FF
     - +28.8, +15.6, +8.6 ps
     - +28.8, +15.6, +8.6 ps
   * - power at TT on the workload
     - 75.59 mW
     - 75.60 mW
   * - IR drop, VDD and VSS
     - 1.12%, 1.05%
     - 1.12%, 1.05%
   * - placed cells besides taps and fill
     - 107,649
     - 110,027
   * - cell area
     - 15,344.2 um2
     - 15,619.2 um2
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The slack comparison (build/checks/spare_slack.rpt) found the worst setup slack 0.1 ps lower in release 1.1 and the worst hold slack unchanged. No endpoint within 50 ps of its limit lost more than 1.9 ps, as run record spares_1 describes.

Every own check passed in the same run: the routed floorplan and scan checks of both releases (release 1.1 with its 164 spare flops off the chains), SLVT at 0% of 107,667 and 110,045 instances, no withdrawn macro in either netlist, DEF or GDS, the IR feed points of both, the spare group table against the release 1.1 DEF, the spare check (SPARES PASS) and its bad copies (SPARE FAULTS PASS), the write pin hold on the RTL and its mutant (WRITE HOLD PASS), the scan shift simulation through all 16 chains, both equivalence proofs, the engines bench at two and three engines, the four-state reset check on the RTL and the netlist, the resets run from 12 random start states, the skid proof, and the reset-paths and clock-insertion reports of release 1.0.

Not checked
===========

The reset-paths, clock-insertion, scan shift and layout equivalence reports run on release 1.0 alone. Release 1.1 has the same clock tree and logic, which its frozen check confirms, and the sign-off command's equivalence, RTL, gate simulation, timing and clock checks ran on it in full. The mutant survivor of the sign-off command's draw remains a survivor there, since the write pin hold check wraps the sign-off bench rather than joining it. The DRC deck ran on a sample of the die's windows.
