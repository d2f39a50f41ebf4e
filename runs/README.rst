====
Runs
====

Each row is one layout run of the committed RTL and scripts. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAM macros, the clock uncertainty and scan flops in. Before the clock tree the clocks are ideal, and hold is shown before any hold repair. SRAM timing rests on the kit's typical-only abstract views, so every slack through a macro is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Die (um2)
     - Cell area (um2)
   * - `place_1 <place_1.rst>`_
     - a257b18
     - placement
     - -5.3
     - -13.0
     - -1.4
     - 0.098 (global placement)
     - not routed
     - 33,729
     - 14,923 and 5,150 of macros
   * - `place_2_engine_fences <place_2_engine_fences.rst>`_
     - 7cf9e55
     - placement
     - -95.0
     - -2,660.2
     - -10.7
     - 0.098 (global placement)
     - not routed
     - 33,729
     - 15,204 and 5,150 of macros
   * - `route_1 <route_1.rst>`_
     - work tree before the sum-chain change
     - GDS, views
     - 5.3 (sign-off)
     - 0.0
     - 4.8 (sign-off, shift mode)
     - 4 edges, one track each (global route)
     - 0
     - 33,448
     - 15,312 and 5,150 of macros

   * - `route_2 <route_2.rst>`_
     - 093fff4
     - GDS, views, repair stage
     - 12.4 (sign-off)
     - 0.0
     - 0.2 (sign-off, shift mode)
     - 1 track on 1 edge (global route)
     - 0
     - 34,012
     - 64.7% of the core less the keep-out, 5,150 of macros

   * - `route_3 <route_3.rst>`_
     - 26ad384
     - GDS
     - 8.6 (flow)
     - 0.0
     - 6.9 (flow)
     - 5 tracks on 5 edges
     - 0
     - 33,729
     - outline 232.20 x 145.26 um
   * - `route_4 <route_3.rst>`_
     - 26ad384
     - GDS
     - 3.7 (flow)
     - 0.0
     - 6.4 (flow)
     - 3 tracks on 3 edges
     - 0
     - 33,729
     - gap of 16 rows between stacked macros
   * - `route_5 <route_3.rst>`_
     - 26ad384
     - GDS
     - 3.5 (flow)
     - 0.0
     - 5.1 (flow)
     - 3 tracks on 3 edges
     - 0
     - 33,729
     - gap of 24 rows
   * - `route_6 <route_3.rst>`_
     - 26ad384
     - GDS
     - 3.8 (flow)
     - 0.0
     - 6.6 (flow)
     - 1 track on 1 edge
     - 0
     - 33,729
     - sum chain from the south-west; 65.2% of the core less the keep-out
   * - `route_7 <route_7.rst>`_
     - 26ad384
     - GDS, views, repair stage, whole sign-off
     - 5.4 (sign-off)
     - 0.0
     - 8.2 (sign-off, FF)
     - 0
     - 0
     - 34,995
     - 63.0% of the core less the keep-out, 5,150 of macros

   * - `route_8 <route_8.rst>`_
     - 26ad384, assertions 330e73b
     - GDS, views, repair stage, whole sign-off (release run)
     - 15.7 (sign-off)
     - 0.0
     - 8.6 (sign-off, FF)
     - 0
     - 0
     - 34,995
     - 62.9% of the core less the keep-out, hresetn at 1.1 ns, setup repairs at 10 ps
   * - `spares_1 <spares_1.rst>`_
     - 26ad384, assertions 330e73b
     - spare ECO on route_8, GDS, views, whole sign-off (release 1.1 run)
     - 15.6 (sign-off)
     - 0.0
     - 8.6 (sign-off, FF)
     - 0
     - 0
     - 34,995
     - 63.7% of the core less the keep-out, 82 spare groups (275.0 um2) over route_8
   * - `eco_1 <eco_1.rst>`_
     - 26ad384 and eco/rtl.patch
     - metal ECO on spares_1, GDS, views, whole sign-off (release 1.2 record run)
     - 15.6 (sign-off)
     - 0.0
     - 8.6 (sign-off, FF)
     - 0
     - 0
     - 34,995
     - as spares_1, 22 spares in use for interface revision 2

   * - `e3_place_1 <e3_place_1.rst>`_
     - 70397eb (line_monitor_e3)
     - placement and global route, four floorplans
     - -14.4 (placed)
     -
     -
     - 0 in run 4
     - not routed
     - 31,540
     - 11,985 and 4,213 of macros (synthesized)
   * - `e3_route_1 <e3_route_1.rst>`_
     - 70397eb (line_monitor_e3)
     - GDS with spares, whole sign-off (e3_signoff_1, first run)
     - -2.2 (sign-off)
     - -2.2
     - 7.5 (sign-off, FF)
     - 0
     - 0
     - 31,540
     - 14,481 (sign-off)
   * - `e3_route_2 <e3_route_2.rst>`_
     - 49b2bbe (line_monitor_e3)
     - GDS with spares, engine regions, SLVT in the routed repair
     - +20.1 (sign-off slack run)
     - 0
     - 5.3 (sign-off, FF)
     - 0
     - 0
     - 31,540
     - 64.0% of the core less the keep-out
   * - `e3_route_3 <e3_route_3.rst>`_
     - 9e5d681 (line_monitor_e3, frozen)
     - GDS with spares, whole sign-off recorded (e3_signoff_1, second run)
     - +15.7 (sign-off)
     - 0.0
     - 7.3 (sign-off, FF)
     - 0
     - 0
     - 31,540
     - 14,496 (sign-off), placed WNS -17.4 ps
   * - `e3_route_4 <e3_route_4.rst>`_
     - 9e5d681 (line_monitor_e3, frozen)
     - GDS with spares, release layout of e3 1.0, whole sign-off recorded (e3_signoff_2)
     - +15.4 (sign-off)
     - 0.0
     - 6.4 (sign-off, FF)
     - 0
     - 0
     - 31,540
     - 14,486 (sign-off), placed WNS -17.4 ps; register skew 13.1 ps at SS
   * - `1g5_route_1 <1g5_route_1.rst>`_
     - e59245f (line_monitor_1g5, frozen)
     - GDS with spares, first full pass of the speed grade at 666 ps, whole sign-off recorded (1g5_signoff_1)
     - +18.5 (sign-off)
     - 0.0
     - 4.9 (sign-off, FF)
     - 0
     - 0
     - 34,995
     - 15,302 (sign-off), placed WNS +10.3 ps at 666 ps; register skew 13.2 ps at SS
   * - `route_9 <route_9.rst>`_
     - 61ada94 (line_monitor, release 1.3)
     - GDS with spares, release layout of release 1.3, whole sign-off recorded (signoff_7)
     - +14.3 (sign-off)
     - 0.0
     - 7.9 (sign-off, FF)
     - 0
     - 0
     - 34,995
     - 15,855 (sign-off), placed WNS -8.2 ps; 64.5% routed, 88 spare groups
   * - `e3_route_5 <e3_route_5.rst>`_
     - 61ada94 (line_monitor_e3, release e3 1.1)
     - GDS with spares, release layout of e3 1.1, whole sign-off recorded (e3_signoff_3)
     - +24.0 (sign-off)
     - 0.0
     - 6.1 (sign-off, FF)
     - 0
     - 0
     - 31,540
     - 14,819 (sign-off), placed WNS +0.6 ps; 64.8% routed; earlier trials of the same RTL change in the record
   * - `1g5_route_2 <1g5_route_2.rst>`_
     - 61ada94 (line_monitor_1g5)
     - GDS with spares, second full pass of the speed grade at 666 ps, whole sign-off recorded (1g5_signoff_2)
     - +20.2 (sign-off)
     - 0.0
     - 5.1 (sign-off, FF)
     - 0
     - 0
     - 34,995
     - 15,619 (sign-off), placed WNS +9.2 ps at 666 ps; 63.7% routed
   * - `tag_count_trial <tag_count_trial.rst>`_
     - 427b2f2 (line_monitor and line_monitor_e3, trial)
     - placement and routing of a tag table that counts older held bursts a tag; not kept
     - +4.2 (placement, four engines); -48.8, -19.0 and none failing on three versions (placement, three engines)
     -
     -
     - one track at the keep-out's corner (three engines, global route)
     - not routed to the end
     - 34,995 and 31,540
     - 62.7% placed and 64.1% routed before spares (four engines), 63.5% to 63.9% placed (three engines)
   * - `route_10 <route_10.rst>`_
     - 8f1f513 (line_monitor, release 1.4)
     - GDS with spares, release layout of release 1.4, whole sign-off recorded (signoff_8)
     - +8.8 (sign-off)
     - 0.0
     - 8.6 (sign-off, FF)
     - 4 edges, one track each (global route)
     - 0
     - 34,995
     - 15,788 (sign-off), placed WNS +1.6 ps; 64.2% routed, 87 spare groups
   * - `e3_route_6 <e3_route_6.rst>`_
     - 8f1f513 (line_monitor_e3, not kept)
     - GDS with spares, five runs with the framing clear, each above the band
     - +10.7 to +18.8 (flow's extraction)
     - 0.0
     - 5.3 to 9.1 (flow's extraction)
     - 0
     - 0
     - 31,540
     - 65.1% to 65.2% routed with spares against at most 65%
   * - `1g5_route_3 <1g5_route_3.rst>`_
     - 8f1f513 (line_monitor_1g5)
     - GDS with spares, third full pass of the speed grade at 666 ps, whole sign-off recorded (1g5_signoff_3)
     - +19.9 (sign-off)
     - 0.0
     - 5.7 (sign-off, FF)
     - 0
     - 0
     - 34,995
     - 15,828 (sign-off), placed WNS -20.0 ps at 666 ps; 64.4% routed, 89 spare groups
   * - `route_11 <route_11.rst>`_
     - 5eeb360 (line_monitor, release 1.5)
     - GDS with spares, release layout of release 1.5, three runs, whole sign-off recorded (signoff_9)
     - +12.4 (sign-off)
     - 0.0
     - 7.8 (sign-off, FF)
     - 0
     - 0
     - 34,995
     - 15,809 (sign-off), placed WNS +11.3 ps; 64.3% routed, 88 spare groups
   * - `e3_route_7 <e3_route_7.rst>`_
     - 5eeb360 (line_monitor_e3, release e3 1.2)
     - GDS with spares, release layout of release e3 1.2, five runs, whole sign-off recorded (e3_signoff_4)
     - +24.5 (sign-off)
     - 0.0
     - 6.1 (sign-off, FF)
     - 0 (one track at the keep-out's edge on the first run)
     - 0
     - 31,540
     - 14,829 (sign-off), placed WNS +9.6 ps; 64.9% routed, 77 spare groups
   * - `1g5_route_4 <1g5_route_4.rst>`_
     - 5eeb360 (line_monitor_1g5)
     - GDS with spares, fourth full pass of the speed grade at 666 ps, whole sign-off recorded (1g5_signoff_4)
     - +23.9 (sign-off)
     - 0.0
     - 5.4 (sign-off, FF)
     - 0 (one track over an engine macro on the first run)
     - 0
     - 34,995
     - 15,879 (sign-off), placed WNS +14.4 ps at 666 ps; 64.5% routed, 82 spare groups

The allowed placed WNS is 5% of the 714 ps period, -35.7 ps, and for the speed grade 5% of 666 ps, -33.3 ps.
