===================================================
route_10: four-engine block, release 1.4 layout
===================================================

The layout of release 1.4: the four-engine block on the RTL of commit 8f1f513, in which a burst start taken inside a burst clears its tag in the tag table, so that the label burst of a framing break after the tag counter has wrapped counts once as an unknown tag. The clear changes the netlist, so the block is a new run from synthesis with release 1.3's flow, outline, keep-out, pin and macro tables and spare rules. ``make final`` built it at commit 6937161, whose RTL equals that of 8f1f513. The sign-off run on it is run record signoff_8.

.. image:: route_10.png
   :width: 640

.. image:: route_10_units.png
   :width: 450

.. image:: route_10_spares.png
   :width: 450

The first picture is the routed layout, the second the layout by unit (capture in orange, engines 0 to 3 in blue, light blue, light green and green, the readout in magenta, the fit in red, the core registers in yellow, macros in grey, the keep-out in dark red), and the third the 87 spare groups in cyan over the cells.

Synthesis
=========

The netlist has 96,991 cells and 13,141.3 um2, against release 1.3's 97,502. The capture has 5,263 cells and 741.3 um2 (release 1.3: 5,348 and 749.3 um2). The two changed enables of the tag table add nothing measurable, and the other units moved by a few cells each, as synthesis does for any change of its input.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Timed on
   * - placement, scan stitch, repair
     - +1.6
     -
     - placement estimate, ideal clocks
   * - clock tree, repair at both corners
     - +3.0
     - +5.2
     - placement estimate
   * - repair on the routed database
     - +4.1
     - +8.7
     - the flow's extraction
   * - final, GDS
     - +4.8
     - +8.7
     - the flow's SPEF at SS and FF

Before its repair the placement read -64.1 ps on 180 endpoints, and the repair left it at +12.1 ps ahead of legalization. The tree stage added 1,437 hold buffers and the repair after global routing 1,250, most of them on scan inputs. Global routing left four gcell edges one track over their capacity (two on M2, two on M6, the tightest spot 108% of what detailed routing can fill, 0.0% of the die above 100%), and detailed routing and the repair on the routed database ended with 0 violations. The routed repair's second round was undone by the tool for too little gain, so the flow's setup slack ends at +4.1 ps against release 1.3's +11.0 ps; sign-off read +8.8 ps (signoff_8).

Utilization over the core less the keep-out is 62.2% placed and 64.2% routed with the spares (release 1.3: 62.2% and 64.5%), 59.8% and 61.8% over the whole core.

Spare groups
============

The planner gave 87 groups (39 on the grid, 21 over the control logic, 27 for reach) by release 1.1's rules, 2,523 cells with their ties, the farthest standard cell 21.6 um from a group's site and 20.19 um from a spare cell. flow/spares.cfg held release 1.3's 88, so the first spare stage failed on the count, and it now holds 87. The routed check then failed on the spare table of the integration notes, which still listed release 1.3's groups, and the table was written again (doc/spare_groups.rst).

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check``, ``make routed-check``
     - passed: 62.2% placed and 64.2% routed against 63% +- 2; 16 chains of 18,067 flops, 174 spare flops off them; 0% SLVT; no withdrawn macro in netlist, DEF or GDS; IR feed points match; spare table matches the DEF once written again
   * - ``make spare-check``
     - SPARES PASS: 87 groups, 2,175 spare cells and 348 ties, farthest cell 20.19 um from a spare cell against 22 um; the bad copies each fail on their own fault
   * - ``make link-faults``, ``make link-faults-unmended``, ``make link-faults-framing``, ``make link-faults-mutants``
     - 18 runs pass on the RTL and the three ``labels_lost`` runs fail on their listed check; on the unmended copy every fault's run fails on its own check and the four guard runs pass; on the copy without the framing clear ``wrapped_unknown_tag`` fails at every engine count; both phase record mutants fail ``phase_records``

The remaining own checks of release 1.4 ran in the release run of ``make signoff`` (run record signoff_8).
