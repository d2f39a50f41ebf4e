=====================================================
tag_count_trial: a count of older held bursts a tag
=====================================================

A trial of a tag table in which the release rule holds for any number of discarded bursts, on the RTL of commit 427b2f2, laid out with the flows of release 1.3 and of the derivative. It was not kept: commit 6937161 takes it back, and the four phase records stay.

Design
======

The labels of a discarded burst must release exactly the held bursts of an older phase. With two burst buffers that is one of four states a tag (no discarded burst, or one that is newer than none, one or both of the held bursts), two bits where the released table has one, and the count of every waiting discarded burst must fall when a held burst that it counted leaves its buffer. The trial kept the count in 256 two-bit entries, lowered them by a drop registered from the buffers' states, cleared a consumed tag and answered the release a cycle later, so that the lookup of the label head stayed off the paths into the table. Its two bits a tag replace the released table's bit a tag and its four records of tag and phase, 188 flops more. No design that holds the rule for any number of discarded bursts and arbitrary tags can keep less than the second bit.

The link fault bench passed on it at two, three and four engines, with ``labels_lost`` at 5 and 12 lost label bursts, and ``two_held`` failed on six mutants of its count logic.

Area
====

.. list-table::
   :header-rows: 1

   * - Run
     - Released table (four records)
     - Count a tag (427b2f2)
   * - synthesis of the capture unit alone, with its two burst buffers
     - 2,085.7 um2, 5,333 cells
     - 2,223.8 um2, 6,230 cells (a first version with the drop in the table's own cycle: 2,428.5 um2)
   * - derivative, placed, over the core less the keep-out
     - 62.6%, 522 um2 of layout buffers
     - 63.5% to 63.9% on three versions of the count, up to 746 um2 of layout buffers; the last one's global route overflowed by one track at the keep-out's south-east corner
   * - four-engine block, placed
     - 62.2% (route_9)
     - 62.7%, +4.2 ps
   * - four-engine block, routed before its 280 um2 of spare groups
     - 63.4% (route_10)
     - 64.1%, so about 65.0% with them

The derivative's released layout (e3_route_5) stood at 64.8% routed, about 60 um2 of cells under the band's 65%, and the second bit alone costs 256 scan flops with their output inverters, about 105 um2, before any logic. Neither outline is free to grow, since both die areas are locked goals.

Open
====

The same design came back in commit 5eeb360. Scan chains taken a clock gate's branch at a time then gave back most of the hold buffers on scan inputs, and release 1.5 reads 64.3% routed with its spares (run record route_11). The derivative reads 64.9%, once its placement leaves its trial buffers to the repairs and the repairs give spare slack back for area (run record e3_route_7).
