=======================================================
eco_1: interface revision 2 in metal on spares_1
=======================================================

eco_1 is the routed spares_1 database of release 1.1 with interface revision 2 made on 22 of its spare cells by the scripted ECO stage (``make metal-eco``), and it is the layout of release 1.2. The RTL, bench and model changes are patches in eco/, applied to a copy (``make eco-src``), so that rtl/, tb/ and model/ and every script of releases 1.0 and 1.1 stay as they were. The flow's final report, extraction and GDS merge ran on the result as for release 1.1.

.. image:: eco_1_map.png
   :width: 474

The picture shows the used spares in red, the cells whose pins moved in black, the other spares in cyan and the standard cells in grey (``make eco-picture``, which also draws the routed layout into ``build/eco/final/line_monitor.png``).

Patch
=====

The registers that had to change were found by judging spares_1 against the patched RTL's synthesized netlist with the sign-off command's equivalence check (``make eco-difference``). It failed at 16 registers, which are exactly those that eco/gates.txt declares: ``write_test`` (new), ``irq_status[5:0]``, ``irq``, ``hrdata[5:0]`` and ``hrdata[9:8]``. Nine multiplier and converter registers far from the slave were undecided in that run, and the proof of eco_1 decides them.

The planner (``scripts/eco_plan.py``) mapped the gate patch onto the nearest free spares of each kind:

::

    eco plan: 22 spares in groups 30, 36, 43, 51, 53, 55, 56, 19 pins moved, 22 new nets, 61 nets rerouted, farthest reach 40.63 um
    spare_g43_sdff_1 CLK on clknet_leaf_6_hclk (driver clkbuf_leaf_6_hclk, 1.84 um, 16 loads before)

The stage freed the used spares and their tie nets from don't-touch, moved 19 existing input pins and 82 pins of the spares to their nets, destroyed the wires of the 61 nets that gained or lost a pin, and routed them again on M2 to M7. The router started from 3 violations and ended with none after three passes, in under 2 s. No cell was added, removed, moved or resized, and the fill stayed.

What failed first
=================

- The first stage run stopped at the first pin it moved, because the tie nets of the spares are don't-touch (``spare_g43_lo_0``). The stage now takes the tie nets that lose a pin off don't-touch for the edit and marks them again afterwards.
- The first release 1.2 scan shift check failed with 17,809 of 17,973 scan flops on the chains: it counted the 164 spare flops as chain flops. It now takes a spare prefix, and a spare flop that sits on a chain is flushed like any other.
- The reviewer of the plan (design review, V4) showed that the spare flop, left off the chains with its scan pins tied low, would hold an unknown value at every capture and hide faults of the W1C and enable logic. The flop now joins chain 15 ahead of ``write_status``. The layout was built again with three more pin moves, and the router again ended with none of its three violations.
- A whole sign-off trial of the first layout failed its ``ahb`` run, because the new same-cycle test measured time with ``$realtime`` arithmetic that the sign-off command's Verilator build got wrong. The test now counts hclk cycles, and the bench, coverage and mutants pass.
- The first record run was killed by the kernel for lack of memory while a CI trial ran three sign-off subsets beside it. It was run again alone.

Checks
======

Sign-off's frozen check held ports, pins, pin order, outline, base layers, placement and the clock tree to the spares_1 DEF, and the layers M8, M9, V7 and V8, and passed 12 of 12 items. It counted 61 nets rerouted and one cell added, the spare flop that joins the hclk tree, which its ``except`` allows. Its equivalence check proved the layout netlist equal to the patched RTL's synthesized netlist, and ``make eco-equivalence`` proved that netlist equal to the patched RTL and the layout netlist equal to it. The same proof of spares_1 against the patched RTL's netlist ended NOT-EQUIVALENT, as it must. ``make eco-check`` held the 22 used spares to the plan's pins and the rest to their ties, found every chain whole (16 chains, 17,810 flops, chain 15 now 140 flops with a true output) and flushed them all.

Slack
=====

``scripts/slack_diff.py`` compared every endpoint of a slack run of spares_1 with the release 1.2 record run. The patch's cone is its 16 registers, its 22 spares and every register or port that a touched net reaches through logic, 549 cells and ports. Outside the cone no endpoint moved by more than 3.1 ps, against the record's tolerance of 2% of the period (14 ps). Inside it the largest loss within 50 ps of a limit was 7.7 ps of hold at FF on ``irq_status[0]`` (47.4 to 39.6 ps). The worst setup and hold slacks did not move. An earlier cone that held only the patch's own cells failed the comparison on scan inputs of ``br_addr`` (up to 23.4 ps, with over 2 ns left), whose chain neighbours' outputs the patch reads and whose wires were rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - spares_1 (release 1.1)
     - eco_1 (release 1.2)
   * - setup slack at SS, TT and FF
     - +15.6, +117.5, +170.2 ps
     - +15.6, +117.7, +170.3 ps
   * - hold slack at FF, both modes
     - +8.6 ps
     - +8.6 ps
   * - worst setup and hold through the patch
     - none
     - +455.0 ps (SS), +27.7 ps (FF)
   * - power at TT on the workload
     - 75.60 mW
     - 75.60 mW
   * - IR drop, VDD and VSS
     - 1.12%, 1.05%
     - 1.12%, 1.05%
   * - placed cells besides taps and fill
     - 110,027
     - 110,027
   * - wire length
     - 635,868 um
     - 636,285 um

The record run passed 28 checks and failed the goal ``cells_added`` (1, at most 0), which counts the spare flop added to the clock tree. The goal was set to at most 1 with that reason, since base layers and placement show no cell added.
