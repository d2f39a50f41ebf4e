=======================
Release rebuild records
=======================

These records hold the synthesized netlist of release 1.0 and the routed layouts of releases 1.0 (route_8) and 1.1 (spares_1) as the release builds of commit 32221d8 left them in the build folder, before any three-engine change. Two more records were added for the speed grade, whose RTL change shares files with every release: the routed layout of release 1.2 and the synthesized netlist of release e3 1.0, as the release run of release e3 1.0 (run record signoff_6, a clean checkout of ce3917e) left them in its build folder. That run signed off both against their recorded figures. ``make rebuild-check`` compares a fresh build with all five, and the verification notes (Release rebuild comparison) say what each section holds.

Commands
========

The records were written from the release outputs with these commands.

::

    scripts/rebuild_record.py write netlist build/synth/line_monitor.v runs/rebuild/release_1.0_netlist.json --title 'release 1.0 synthesized netlist'
    scripts/rebuild_record.py write layout build/flow/final/line_monitor.def runs/rebuild/release_1.0_layout.json --title 'release 1.0 routed layout'
    scripts/rebuild_record.py write layout build/spares/final/line_monitor.def runs/rebuild/release_1.1_layout.json --title 'release 1.1 routed layout'
    scripts/rebuild_record.py write layout /var/cache/line_monitor/release_e3/build/eco/final/line_monitor.def runs/rebuild/release_1.2_layout.json --title 'release 1.2 routed layout'
    scripts/rebuild_record.py write netlist /var/cache/line_monitor/release_e3/build/e3/synth/line_monitor_e3.v runs/rebuild/release_e3_1.0_netlist.json --title 'release e3 1.0 synthesized netlist'

Each record also keeps its own command line, the file it was written from and the SHA-256 digest of the whole file.

.. list-table::
   :header-rows: 1

   * - Record
     - Lines
     - File digest (first 12 digits)
   * - release_1.0_netlist.json
     - 671,230
     - 16ec4c409105
   * - release_1.0_layout.json
     - 2,501,125
     - ccc91c23c664
   * - release_1.1_layout.json
     - 2,524,575
     - cd4d74a6aa70
   * - release_1.2_layout.json
     - 2,525,061
     - 27b3f927d7e5
   * - release_e3_1.0_netlist.json
     - 614,898
     - 690dc4928a4c

Items by section
================

.. list-table::
   :header-rows: 1

   * - Netlist section
     - Release 1.0
   * - generator line
     - 1
   * - module
     - 1
   * - port declarations
     - 31
   * - wires
     - 99,145
   * - instances
     - 95,045
   * - assigns
     - 0

.. list-table::
   :header-rows: 1

   * - Layout section
     - Release 1.0
     - Release 1.1
   * - floorplan (header, die area, rows, tracks, grid)
     - 2,253
     - 2,253
   * - vias
     - 14
     - 14
   * - rules
     - 1
     - 1
   * - instances
     - 214,680
     - 214,973
   * - pins
     - 236
     - 236
   * - blockages
     - 26
     - 26
   * - power nets
     - 2
     - 2
   * - nets, connections and wiring
     - 111,832
     - 112,160

Every section count of the DEF equals the count that its section header declares, and the script refuses a file where they differ.

Netlist first line
==================

The first line of the synthesized netlist is a comment with the synthesis tool's version and a build sum (``source=058d8684d804``). To see whether it follows the source, release 1.2's RTL (``rtl/`` at 32221d8) was copied to build/rebuild/scratch/source with a comment line added at the top of ``core_regs.sv``, and synthesized into build/rebuild/scratch/synth with the Makefile's own synthesis command (``synthesize_files``) on 8 threads. The netlist came out the same as the release netlist byte for byte, first line included (SHA-256 16ec4c40...), although the comment moved every line of one file and every file path changed. The line therefore depends only on the tool build, so no line of the netlist is left out. It stands as a section of its own, so that a new tool build is named as such.

Check on the release build
==========================

``make rebuild-check -o synth -o final -o spares`` passed on the release outputs in 13 s, with REBUILD SAME for all three records and every section the same. The ``-o`` options kept make from rebuilding the releases, because uncommitted three-engine edits in ``rtl/`` had changed the stamps. ``make rebuild-check-faults`` (same options) passed in 36 s, with each of its five bad copies failing and naming its change.

::

    instances: differs, 214680 items in the record, 214680 built
      changed input131, built as: BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 235062 106110 ) S
    connections: differs, 112160 items in the record, 112160 built
      changed net131, built as: rebuffer2487 A rebuffer2496 A rebuffer2497 A rebuffer2650 A rebuffer2663 Y ...
      changed net2647, built as: input131 Y u_ahb._0528_ A1 u_ahb._0664_ B1 u_ahb._0714_ B2

Checked against the release 1.1 layout, the release 1.0 record failed in instances, nets, connections, wiring and the text, with more differences than the record can name, and named ``FILLER_0_1014`` as its first differing instance.

Not checked
===========

No flow stage was rerun for the records, so they have only been compared with the outputs they were written from. Whether the router rebuilds the same DEF from a clean checkout is first shown by the landing run, whose ``rebuild-check`` step compares the stages it has just built. The layout database, GDS, SPEF and layout netlist are not compared.

Release 1.2 and e3 1.0 records
==============================

The release 1.2 layout record holds 214,973 instances, 236 pins and 112,182 nets, connections and wiring, with the same floorplan, vias, rules, blockages and power nets as release 1.1's. The e3 1.0 netlist record holds 31 port declarations, 90,310 wires and 86,609 instances. After the speed grade's RTL change (the sweep's prefix sums under a top parameter that only the grade sets), the netlists of releases 1.0 and e3 1.0 synthesized from the changed RTL each gave REBUILD SAME against their records, and release 1.2's synthesized netlist came out byte-identical to the one built before the change. The release 1.2 layout in the build folder, built before the change, also gave REBUILD SAME; its layout is rebuilt from release 1.0's netlist, which is unchanged. The landing run's ``rebuild-check`` step rebuilds and compares all five records on every change.
