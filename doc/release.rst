=============
Release notes
=============

Release 1.5
===========

Release 1.5 is the four-engine ``line_monitor`` at interface revision 2 on the RTL of commit 5eeb360, which mends one fault of releases 1.3 and 1.4 and of release e3 1.1:

- Labels of a discarded burst of a newer phase released nothing once four such discarded bursts were recorded. The tag table kept the tag and phase of at most four discarded bursts newer than a held burst, so the labels of a fifth found no record, and a held burst that only they would release waited for its timeout. The table now keeps a count of two bits for each tag: no waiting discarded burst, or one that is newer than none, one or both held bursts. The labels of any waiting discarded burst of a newer phase release the older held bursts, one cycle later than a held burst's labels would.

The mend changes the netlist, so release 1.5 is a new layout from synthesis (run record route_11). Its outline, keep-out, pins, pin order, macro places, power grid and feed points are those of releases 1.2 to 1.4, and its views have the same files and checks, so a top takes it in place of release 1.4. The scan chains are stitched again and now take the flops a clock gate's branch at a time, so the test program must be generated again. The repair on the routed database may use SLVT cells, and the layout holds 96 (0.09%). ``make final`` builds it and ``make views`` writes its views into ``build/views``.

Release 1.5 was signed off by ``signoff run signoff/line_monitor.toml --record`` on the layout of route_11 (run record signoff_9, SIGNOFF PASS, 28 passed):

.. list-table::
   :header-rows: 1

   * - Target (requirements and the locked limits)
     - Figure
   * - ``core_clk`` at 1.40 GHz (0.714 ns) at SS, both modes
     - setup +12.4 ps at SS (TT +134.6, FF +180.6), hold +7.8 ps at FF, functional mode; scan shift +7,319 ps
   * - ``hclk`` at 400 MHz and the port budgets
     - met in the same slack check, which times every port with the committed SDC
   * - one burst every 256 cycles, update latency at most 7 cycles
     - 256 cycles, 7 cycles
   * - die area 34,995 to 34,996 um2
     - 34,995.5 um2; 64.3% over the core less the keep-out routed, 61.8% of the whole core
   * - static IR drop at most 3%
     - 1.12% of VDD, 1.07% of VSS
   * - signal routing and supply pins on M7 at most
     - M2 to M7, supply pins on M7, 0 router violations, DRC and LVS passed
   * - size, at most 164,000 synthesized cells
     - 98,379 synthesized cells
   * - coverage and mutants
     - 100% of lines and branches; 30 of 30 mutants, 19 of 20 in control logic
   * - power (no target; macros at the specification's assumed figures)
     - 76.11 mW at TT on the workload, of which 58.07 mW are the 18 macros
   * - the release rule after lost discarded bursts
     - ``make link-faults``: ``labels_lost`` (5 and 12 discarded bursts) and every other run pass at two, three and four engines; ``make link-faults-records`` sees ``labels_lost`` fail on the four phase records

The release run of ``make signoff`` from a clean clone of commit 19ea6e7, with an empty HOME and a clean environment, built release 1.5 and release e3 1.2 from synthesis, signed both off with the release bars (SIGNOFF PASS, 28 passed each, with every recorded figure within its bounds) and passed all 53 steps, the views and own checks of both included (run record signoff_9, "Release run"). The lock check is not applicable in a clone without the lock folder beside it, and it passed in the recorded runs.

Known limits of release 1.5:

- A release by a discarded burst's labels takes effect one cycle later than one by a held burst's labels, because the tag table answers a cycle late. A held burst whose timeout expires in that cycle is counted in RELEASED_TIMEOUT, not RELEASED_PHASE. No test drives that cycle.
- The SRAM macros have typical-only timing views and no characterized power, so every slack through a macro is an estimate with a 10% derate, and the power and IR figures count each ``fakeregfile_64x64`` at 3 mW and each ``fakeram_256x64`` at 5 mW.
- The mutant survivors of the sign-off command's draw are listed in the verification notes.

Release e3 1.2
==============

Release e3 1.2 is ``line_monitor_e3`` on the RTL of release 1.5 at ``ENGINES = 3``, on e3 1.0's outline of 224.64 x 140.40 um, macro places and keep-out (run record e3_route_7). Its pins keep their edges and regions, but the pin placer places them again on the new placement: the label pins now lie at x = 74.6 to 77.1 um on the north edge and the symbol pins at y = 2.0 to 71.9 um on the west edge (release e3 1.1: 37.2 to 39.6 um and 2.0 to 102.7 um), so a top re-routes its links to them. It mends the fault above and the framing fault that release 1.4 mended and release e3 1.1 kept: a framing break's label burst whose tag was that of a discarded burst whose labels never came, once the tag counter had wrapped, was taken as that burst's labels, with no count in UNKNOWN_TAGS and no LABEL_ERROR. Its source is now rtl/ as it stands, with the framing clear. Its ID reads 0x4C4D0203. ``make e3-final`` builds it and ``make e3-views`` writes its views into ``build/e3/views``.

The count a tag adds about 140 um2 of cells to the derivative's capture on a fixed outline whose die area is a locked goal. The layout takes the scan chains a clock gate's branch at a time, keeps the cells off the keep-out's inner edges, leaves the timed placement's trial buffers to the repairs and gives setup slack beyond the repairs' target back for area, and reads 64.9% routed with its 77 spare groups.

Release e3 1.2 was signed off by ``signoff run signoff/line_monitor_e3.toml --record`` on that layout (run record e3_signoff_4, SIGNOFF PASS, 28 passed) and by the release run above:

.. list-table::
   :header-rows: 1

   * - Target (three-engine specification and its limits)
     - Figure
   * - ``core_clk`` at 1.40 GHz (0.714 ns) at SS, both modes
     - setup +24.5 ps at SS (TT +130.7, FF +180.4), hold +6.1 ps at FF, functional mode; scan shift +7,188 ps
   * - ``hclk`` at 400 MHz and the port budgets of the four-engine block
     - met in the same slack check, which times every port with the committed SDC
   * - worst interval between bursts, at most 342 cycles; worst span of three intervals, at most 1,024 cycles; update latency, at most 7 cycles
     - 342 cycles, 1,024 cycles, 7 cycles
   * - die area 31,539 to 31,540 um2
     - 31,539.5 um2; 64.9% over the core less the keep-out routed, 62.4% of the whole core
   * - static IR drop at most 3%
     - 1.06% of VDD, 1.10% of VSS
   * - signal routing and supply pins on M7 at most
     - M2 to M7, supply pins on M7, 0 router violations, DRC passed
   * - size (sign-off's size check)
     - 92,538 synthesized cells
   * - coverage and mutants
     - 100% of lines and branches; 30 of 30 mutants, 19 of 20 in control logic
   * - power (no target; macros at the specification's assumed figures)
     - 59.21 mW at TT on the workload, of which 46.05 mW are the 14 macros
   * - the two faults
     - ``make link-faults-e3``: every run passes on the derivative's source at two, three and four engines; ``make link-faults-e3-released`` sees ``wrapped_unknown_tag`` and ``labels_lost`` fail on release e3 1.1's capture

Known limits of release e3 1.2 are those of release 1.5.

Release 1.4
===========

Release 1.4 is the four-engine ``line_monitor`` at interface revision 2 on the RTL of commit 8f1f513, which mends one fault of release 1.3's capture:

- A framing break on a wrapped tag: a discarded burst whose labels never came kept its tag marked, so once the tag counter wrapped, the label burst of a framing break with that tag was taken as the discarded burst's labels, with no count in UNKNOWN_TAGS and no LABEL_ERROR. A burst start taken inside a burst now clears its tag in the tag table, as one outside a burst does.

The mend changes the netlist, so release 1.4 is a new layout from synthesis (run record route_10) with release 1.3's flow. Its outline, keep-out, pins, pin order, macro places, power grid and feed points are those of releases 1.2 and 1.3, and its views have the same files and checks, so a top takes it in place of release 1.3. The scan chains are stitched again on the new placement, so the test program must be generated again. Release 1.4 is commit 9b7c4f8, where ``make final`` builds it and ``make views`` writes its views.

Release 1.4 was signed off by ``signoff run signoff/line_monitor.toml --record`` on the layout of route_10 (run record signoff_8, SIGNOFF PASS, 28 passed):

.. list-table::
   :header-rows: 1

   * - Target (requirements and the locked limits)
     - Figure
   * - ``core_clk`` at 1.40 GHz (0.714 ns) at SS, both modes
     - setup +8.8 ps at SS (TT +126.4, FF +174.4), hold +8.6 ps at FF, functional mode; scan shift +7,291 ps
   * - ``hclk`` at 400 MHz and the port budgets
     - met in the same slack check, which times every port with the committed SDC
   * - one burst every 256 cycles, update latency at most 7 cycles
     - 256 cycles, 7 cycles
   * - die area 34,995 to 34,996 um2
     - 34,995.5 um2; 64.2% over the core less the keep-out routed, 61.8% of the whole core
   * - static IR drop at most 3%
     - 1.12% of VDD, 1.14% of VSS
   * - signal routing and supply pins on M7 at most
     - M2 to M7, supply pins on M7, 0 router violations, DRC and LVS passed
   * - size, at most 164,000 synthesized cells
     - 96,991 synthesized cells
   * - coverage and mutants
     - 100% of lines and branches; 28 of 30 mutants, 19 of 20 in control logic
   * - power (no target; macros at the specification's assumed figures)
     - 75.67 mW at TT on the workload, of which 58.07 mW are the 18 macros
   * - the framing fault
     - ``make link-faults``: ``wrapped_unknown_tag`` passes at two, three and four engines; ``make link-faults-framing`` sees it fail on the RTL before the mend

The release run of ``make signoff`` from a clean clone of commit 33719c2, with an empty HOME and a clean environment, built release 1.4 and release e3 1.1 again, signed both off with the release bars (SIGNOFF PASS, 28 passed each, with every recorded figure within its bounds) and passed all 49 steps, the views and own checks of both included (run record signoff_8, "Release run"). The lock check is not applicable in a clone without the lock folder beside it, and it passed in the recorded run.

Known limits of release 1.4:

- The SRAM macros have typical-only timing views and no characterized power, so every slack through a macro is an estimate with a 10% derate, and the power and IR figures count each ``fakeregfile_64x64`` at 3 mW and each ``fakeram_256x64`` at 5 mW.
- The mutant survivors of the sign-off command's draw are listed in the verification notes.

Release 1.3
===========

Release 1.3 is the four-engine ``line_monitor`` at interface revision 2 on the RTL of commit 61ada94, which mends three faults of release 1.2's capture and sweep:

- More than four discarded bursts waiting for their labels: the oldest records were overwritten, so their labels counted in UNKNOWN_TAGS and set LABEL_ERROR. The tag table now marks every waiting discarded burst with one bit for its tag.
- Two dither edges in consecutive cycles: the first half-period was posted as overrun with the phase and power of the sweep before it. The sweep sequencer now takes the head of its queue and its phase at the edge.
- At two engines the symbol link stalled for up to 1,023 cycles after each dither edge. Guard bursts now keep the kept bursts' pace at two engines as at three. Release 1.3 has four engines, so this mend does not change its netlist.

The mends change the four-engine netlist, so release 1.3 is a new layout from synthesis, not a metal change of release 1.2 (run record route_9). Its outline, keep-out, pins, pin order and macro places are release 1.2's, its power grid and feed points are the same, and its views have the same files and checks, so a top takes it in place of release 1.2. The scan chains are stitched again on the new placement, so the test program must be generated again. Release 1.3 is commit 1e07110, where ``make final`` builds it and ``make views`` writes its views.

Release 1.3 was signed off by ``signoff run signoff/line_monitor.toml --record`` on the layout of route_9 (run record signoff_7, SIGNOFF PASS, 28 passed):

.. list-table::
   :header-rows: 1

   * - Target (requirements and the locked limits)
     - Figure
   * - ``core_clk`` at 1.40 GHz (0.714 ns) at SS, both modes
     - setup +14.3 ps at SS (TT +123.6, FF +170.8), hold +7.9 ps at FF, functional mode; scan shift +7,300 ps
   * - ``hclk`` at 400 MHz and the port budgets
     - met in the same slack check, which times every port with the committed SDC
   * - one burst every 256 cycles, update latency at most 7 cycles
     - 256 cycles, 7 cycles
   * - die area 34,995 to 34,996 um2
     - 34,995.5 um2; 64.5% over the core less the keep-out routed, 62.0% of the whole core
   * - static IR drop at most 3%
     - 1.13% of VDD, 1.04% of VSS
   * - signal routing and supply pins on M7 at most
     - M2 to M7, supply pins on M7, 0 router violations, DRC and LVS passed
   * - size, at most 164,000 synthesized cells
     - 97,502 synthesized cells, 111,858 placed
   * - coverage and mutants
     - 100% of lines and branches; 28 of 30 mutants, 19 of 20 in control logic
   * - power (no target; macros at the specification's assumed figures)
     - 75.75 mW at TT on the workload, of which 58.07 mW are the 18 macros
   * - the three faults
     - ``make link-faults``: every run passes at two, three and four engines; ``make link-faults-unmended`` sees each fault's run fail on the RTL before the mends

Known limits of release 1.3:

- The SRAM macros have typical-only timing views and no characterized power, so every slack through a macro is an estimate with a 10% derate, and the power and IR figures count each ``fakeregfile_64x64`` at 3 mW and each ``fakeram_256x64`` at 5 mW.
- The mutant survivors of the sign-off command's draw are listed in the verification notes.
- ``signoff run signoff/line_monitor.toml --release`` on the same build passed with 29 checks and every recorded figure equal (run record signoff_7), but the release run of ``make signoff`` from a clean checkout has not been run on release 1.3.

Release e3 1.1
==============

Release e3 1.1 is ``line_monitor_e3`` on the same RTL at ``ENGINES = 3``, with the mends of release 1.3, on e3 1.0's outline of 224.64 x 140.40 um and its flow files (run record e3_route_5). Its ID reads 0x4C4D0203. Its pins, macro places and keep-out are e3 1.0's, but the placement and scan chains are new. Release e3 1.1 is commit 9b7c4f8, where ``make e3-final`` builds it and ``make e3-views`` writes its views. Its source there applies the patch that takes the framing clear back, which now stays outside the build as eco/e3_framing.patch.

Release e3 1.1 was signed off by ``signoff run signoff/line_monitor_e3.toml --record`` on that layout (run record e3_signoff_3, SIGNOFF PASS, 28 passed):

.. list-table::
   :header-rows: 1

   * - Target (three-engine specification and its limits)
     - Figure
   * - ``core_clk`` at 1.40 GHz (0.714 ns) at SS, both modes
     - setup +24.0 ps at SS (TT +121.5, FF +173.4), hold +6.1 ps at FF, functional mode; scan shift +7,297 ps
   * - ``hclk`` at 400 MHz and the port budgets of the four-engine block
     - met in the same slack check, which times every port with the committed SDC
   * - worst interval between bursts, at most 342 cycles
     - 342 cycles
   * - worst span of three intervals, at most 1,024 cycles
     - 1,024 cycles
   * - update latency, at most 7 cycles
     - 7 cycles
   * - die area 31,539 to 31,540 um2
     - 31,539.5 um2; 64.8% over the core less the keep-out routed, 62.4% of the whole core
   * - static IR drop at most 3%
     - 1.11%
   * - signal routing and supply pins on M7 at most
     - M2 to M7, supply pins on M7, 0 router violations, DRC passed
   * - size (sign-off's size check)
     - 90,722 synthesized cells, 103,004 placed
   * - coverage and mutants
     - 100% of lines and branches; 28 of 30 mutants, 19 of 20 in control logic
   * - power (no target; macros at the specification's assumed figures)
     - 59.00 mW at TT on the workload, of which 46.05 mW are the 14 macros

Known limits of release e3 1.1 are those of release 1.3, and:

- Its routed utilization of 64.8% is the closest of the products to the band's 65%.
- ``signoff run signoff/line_monitor_e3.toml --release`` on the same build passed with 29 checks and every recorded figure equal (run record e3_signoff_3). The release run of ``make signoff`` from a clean clone of commit 33719c2 rebuilt it and signed it off again with the release bars, SIGNOFF PASS with 28 passed and its 19 figures within their bounds (run record signoff_8, "Release run").

The releases below stay at their commits. The targets that their notes name (``make spares``, ``make metal-eco``, ``make eco-src``, ``make rebuild-check`` and the release run of ``make signoff`` over releases 1.0 to 1.2 and e3 1.0) run at commit 21faaf1, the last commit that builds them.

Release e3 1.0
==============

Release e3 1.0 is ``line_monitor_e3``, the three-engine derivative of the line monitor (three-engine specification). It is built from the release 1.2 source, the RTL with the interface revision 2 patch, at ``ENGINES = 3`` (``make e3-src``), so its ID register reads 0x4C4D0203, and its RTL was frozen at commit 9e5d681. Its own floorplan and flow files are in e3/flow, and ``make e3-final`` builds the layout of run record e3_route_4 from the netlist. Nothing of releases 1.0 to 1.2 changes: the three-engine logic stands in generate branches that four engines do not elaborate, and ``make rebuild-check`` compares the four-engine builds with the records of releases 1.0 and 1.1. ``make e3-views`` writes its hand-off views into ``build/e3/views``, with the same files and checks as the four-engine block's, and the integration notes give what a top must change to swap it in for release 1.2.

Release e3 1.0 is commit ce3917e. ``make signoff`` from a clean checkout of that commit built the four products and ran the whole sign-off command on each with the release bars: SIGNOFF PASS for release e3 1.0 (28 passed), with figures equal to its record, and for releases 1.0 (28), 1.1 (29) and 1.2 (29); all 63 steps, every own check and the views of all four included, passed in 190 minutes (run record signoff_6, "Release e3 1.0 sign-off").

Its figures were recorded by ``signoff run signoff/line_monitor_e3.toml --record`` on the layout of e3_route_4 (run record e3_signoff_2, SIGNOFF PASS, 28 passed):

.. list-table::
   :header-rows: 1

   * - Target (three-engine specification and its limits)
     - Figure
     - Run
   * - ``core_clk`` at 1.40 GHz (0.714 ns) at SS, both modes
     - setup +15.4 ps at SS, hold +6.4 ps at FF, functional mode; scan shift +7,285 ps
     - e3_signoff_2
   * - ``hclk`` at 400 MHz and the port budgets of the four-engine block
     - met in the same slack check, which times every port with the committed SDC
     - e3_signoff_2
   * - worst interval between bursts, at most 342 cycles
     - 342 cycles
     - e3_signoff_2, bench
   * - worst span of three intervals, at most 1,024 cycles
     - 1,024 cycles
     - e3_signoff_2, bench
   * - update latency, at most 7 cycles
     - 7 cycles
     - e3_signoff_2, bench
   * - die area 31,539 to 31,540 um2
     - 31,539.5 um2, 224.64 x 140.40 um, 61.3% of the core
     - e3_signoff_2
   * - static IR drop at most 3%
     - 1.09%
     - e3_signoff_2
   * - signal routing and supply pins on M7 at most
     - M2 to M7, supply pins on M7, 0 router violations
     - e3_signoff_2
   * - size (sign-off's size check)
     - 86,595 synthesized cells, 99,180 placed; passed
     - e3_signoff_2
   * - coverage and mutants
     - 100% of lines and branches; 30 of 30 mutants, 19 of 20 in control logic
     - e3_signoff_2
   * - power (no target; macros at the specification's assumed figures)
     - 58.3 mW at TT on the workload, of which 46.0 mW are the 14 macros
     - e3_signoff_2

Closed for release e3 1.0 (design review, "Derivative review"): the spare planner's reach, which now counts to the spare cells as placed (G1, 75 groups, farthest cell 19.43 um against 23.4 um); the ``core_clk`` register skew, 13.1 ps at SS and 14.0 ps at FF against 50.9 and 24.6 ps, after the engine regions were released before the clock tree (G2); and the DRC rule that the second sign-off run of the first pass counted and the first did not, LIG.SDT.S.8 inside the kit's DFFASRHQNx1, which release 1.2 shows too (G3).

Known limits of release e3 1.0, beside those of the four-engine releases below that apply to it too:

- The mutant survivor of the four-engine block (``word_valid`` stuck at 1 in ``histogram_update``) survives in the derivative's draw as well.
- Macro timing and power are estimates: the 12 ``fakeregfile_64x64`` and 2 ``fakeram_256x64`` macros have typical-only views with a 10% derate and count at 3 and 5 mW.
- The pins lie on the same edges and layers as release 1.2's but at other places, in another order within their groups, and the outline and keep-out are smaller, so a top must re-route to them.
- The hand-off SPEF is the layout tool's extraction; its spread against sign-off's extraction is in the integration notes.

Release 1.2
===========

Release 1.2 is release 1.1 with interface revision 2: IRQ_TEST at 0x010, which sets interrupt status bits from software, and ID version 2 (interface description, "Interface revision 2"). It is made in metal alone on 22 of release 1.1's spare cells by a scripted ECO on the routed release 1.1 database (run record eco_1, and the design specification's "Interface revision 2 by metal ECO"). Every cell of release 1.1 keeps its master, its place and its fill, and the masks of M8, M9, V7 and V8 are unchanged. The RTL, bench and model changes are patches in eco/, applied to a copy by ``make eco-src``, so rtl/, tb/, model/ and the scripts of releases 1.0 and 1.1 are unchanged, and ``make`` and ``make spares`` still rebuild those releases exactly. ``make metal-eco`` builds release 1.2 and ``make eco-views`` writes its views into ``build/eco/views``, with the same files and checks as those of release 1.0 below. Scan chain 15 holds the new register and is one flop longer, so the test program must be generated again.

Release 1.2 is commit 32221d8. ``make signoff`` from a clean checkout of that commit rebuilt the three releases and ran the whole sign-off command on each with the release bars. It ended with SIGNOFF PASS for release 1.2 (30 passed), release 1.1 (30 passed) and release 1.0 (29 passed), the slack comparison of releases 1.1 and 1.2 passed, and every own check passed. The run record is "Release 1.2 sign-off" in runs/.

Release 1.2's figures were recorded by a sign-off run of its own (``--record``). That run passed 28 checks and failed one goal: ``cells_added`` was 1 against at most 0, because the frozen check counts the spare flop that joins the hclk tree as a cell added to the tree, while its base-layer and placement items found no cell added, moved or removed. The goal now allows that one flop, with its reason in the configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack at SS, func
     - +15.6 ps
     - +15.6 ps
   * - hold slack at FF
     - +8.6 ps
     - +8.6 ps
   * - power at TT on the workload
     - 75.60 mW
     - 75.60 mW
   * - static IR drop, VDD
     - 1.12%
     - 1.12%
   * - placed cells besides taps and fill
     - 110,027
     - 110,027, of which 22 spares in use
   * - spares in use
     - none
     - 22 in groups 30, 36, 43, 51, 53, 55 and 56
   * - scan chain 15
     - 139 flops, inverted
     - 140 flops, true
   * - synthesized cells of the RTL
     - 95,027
     - 97,185 (the patched RTL, for the equivalence check only)

Closed in release 1.2: interface revision 2, the view SDCs that OpenSTA could not time in scan shift (design review E1, both the reference register and the scan ports behind the clock gates), and the CI time (E2). The review of the ECO's plan found one real fault, the spare flop left off the chains (V4), which release 1.2 fixes by putting it on chain 15. Still open: the items under Known limits.

Release 1.1
===========

Release 1.1 is release 1.0 with 82 spare groups for metal-only fixes, added by a scripted ECO on the routed release 1.0 database (run record spares_1). The RTL, the constraints and every script and setting of the release 1.0 flow are unchanged, so ``make`` still rebuilds release 1.0 exactly, and ``make spares`` builds release 1.1 from it. Ports, pins, pin order, outline, the placement of every release 1.0 cell, the clock tree and the logic are those of release 1.0, which the sign-off command's frozen check confirms against the release 1.0 DEF. The hand-off views of release 1.1 are written by ``make spare-views`` into ``build/spares/views`` with the same files and checks as those of release 1.0 below, and the integration notes list the spare groups.

Release 1.1 is commit f1b9238. ``make signoff`` from a clean checkout of that commit rebuilt both releases and ran the whole sign-off command on each with the release bars, which also hold the main figures to runs/signoff.csv. It ended with SIGNOFF PASS for release 1.1 (30 passed) and for release 1.0 (29 passed), and every own check passed, the spare check and the write pin hold among them. The run record is "Release 1.1 sign-off" in runs/.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack at SS, func
     - +15.7 ps
     - +15.6 ps
   * - hold slack at FF
     - +8.6 ps
     - +8.6 ps
   * - power at TT on the workload
     - 75.59 mW
     - 75.60 mW
   * - static IR drop, VDD
     - 1.12%
     - 1.12%
   * - placed cells besides taps and fill
     - 107,649
     - 110,027, of which 2,050 spare cells and 328 ties
   * - utilization over the core less the keep-out
     - 62.9%
     - 63.7%

Closed in release 1.1: spare cells (spare review S1), the write pin hold of the histogram macros, stated in the interface and asserted by a bench around the sign-off bench (S2), and the release bars on both sign-off runs (S3). Still open: the items under Known limits, of which the mutant survivor remains a survivor of the sign-off command's own draw, because its bench may not look inside the block.

Release 1.0
===========

Release 1.0 of ``line_monitor`` is commit fc65ab3, the route_8 layout of the frozen RTL. It was signed off by ``make signoff`` from a clean checkout of that commit, which rebuilt the block from the RTL to GDS and views, ran the whole sign-off command with ``--record`` and then the project's own checks and reports. The command ended with SIGNOFF PASS (28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record) against the locked limits, in the ``func`` and ``shift`` modes at the SS, TT and FF corners, and every own check passed. The run's figures are in runs/signoff.csv and its record is "Release sign-off" in runs/.

Contents
========

``make views`` writes the hand-off views into ``build/views`` from the final database and checks them. The integration notes describe each view and what the top must provide.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Checked by
   * - layout
     - ``line_monitor.gds``, merged with the standard cells; the macros are empty cells, since the kit's views have no layout
     - the GDS check (cells with a layout, macro count against the netlist)
   * - abstract
     - ``line_monitor.lef``: pins on their edges and layers, VDD and VSS on the M7 straps, obstructions on M1 to M7 outside the keep-out
     - the abstract check against the routed DEF
   * - timing models
     - ``line_monitor_slow.lib`` (SS) and ``line_monitor_fast.lib`` (FF), each written in a session with its corner alone and from an SDC without the input driving cell
     - the model check (header, every clock-to-output arc faster at FF)
   * - netlist and parasitics
     - ``line_monitor.v``, ``line_monitor.spef`` (one extraction, which serves the SS, TT and FF corners, since ASAP7 has one set of rules)
     - sign-off's equivalence, LVS and timing on the same layout
   * - constraints
     - ``line_monitor_func.sdc`` and ``line_monitor_shift.sdc``, which read no other file
     - the stand-alone timing session beside the committed SDC
   * - memory remap
     - ``remap/``: the remap script, the macro map that it writes and the technology set-up that removes the withdrawn macro's views
     - the remap check in the floorplan stage and in ``make views``, and the withdrawn-macro check of the netlist, DEF and GDS; a copy of the netlist that named ``fakeregfile_128x64`` was seen to fail to link against the set-up

The scripts that build the views, and every script and setting of the flow, are in the same commit. ``make signoff`` also writes the clock-insertion and reset-paths reports into ``build/checks``, whose figures the integration notes give.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, func
     - +15.7 ps (label link input); macro to flop +18.5 ps
   * - hold slack at FF
     - +8.6 ps; removal +32.2 ps
   * - power at TT on the workload
     - 75.59 mW, of which 58.07 mW are the macros' assumed power
   * - static IR drop
     - 1.12% of VDD, 1.05% of VSS, fed at the 146 M8 crossings of each net
   * - synthesized cells
     - 95,027
   * - routed cells besides taps and fill
     - 107,649
   * - die
     - 236.52 x 147.96 um, 62.9% over the core less the keep-out

Known limits
============

- The SRAM macros have typical-only timing views and no characterized power. Every slack through a macro is an estimate with a 10% derate, and the power and IR figures count each ``fakeregfile_64x64`` at 3 mW and each ``fakeram_256x64`` at 5 mW, as the specification assumes.
- The GDS holds the macros as empty cells, so DRC and LVS see the block's wiring over them but not their contents.
- One mutant of sign-off's draw survives. It holds engine 0's write register load in the increment pipeline on while no sample or clear is in that stage, which changes only the address and data pins of macros whose write enables are all low. No test can show it, and it is listed in the verification notes.
- Releases 1.0 to 1.2 are the four-engine block. The three-engine derivative ``line_monitor_e3``, with a burst every 1,024/3 cycles, is specified separately and released as release e3 1.0 above.
- The timing models leave out exceptions that end at or pass through an inner point, so they can be tighter than the block.
- The view SDCs of the release runs counted the core_clk port delays from a register behind no clock gate, and timed every core_clk input up to 4.5 ps optimistic in setup at SS and 5.7 ps in hold at FF against sign-off (design review H1). Views written since count from sign-off's register with margins, and ``make views`` and ``make eco-views`` fail where a view port path times more than 1 ps better than the committed SDC. Views of release 1.1 written by the new method were not yet checked. In scan shift the view SDCs set the SE pins of the six clock gates to 0 for OpenSTA, which prints a warning for each. The hand-off SPEF, the layout tool's extraction, times some AHB input paths up to 8.4 ps better at SS and 5.4 ps at FF than sign-off's own extraction, which a top must allow for.
- The reset-paths and clock-insertion reports run on releases 1.0 and 1.2 (H2), not on release 1.1, whose tree is that of release 1.0.
- The release 1.2 spare flop is clocked from an existing leaf net of the hclk tree, which the tree builder did not balance for it; sign-off's clock checks passed with it.
