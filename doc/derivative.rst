=========================================
Three-engine line monitor specification
=========================================

``line_monitor_e3`` is the line monitor with three histogram engines, for line ports that need fewer samples a second. It has the ports, clocks, modes, registers and interface of ``line_monitor`` at interface revision 2, and the same targets: ``core_clk`` at 714 ps at SS, hold at FF, the port budgets, full scan with 16 chains, clock gating, the north-west keep-out, signal routing on M1 to M7, SLVT at most 28% of instances and static IR drop at most 3% per rail. Its throughput is that of three engines, one burst every 1,024 / 3 cycles while the labels keep up. It holds 14 macros: 12 ``fakeregfile_64x64`` histogram memories, four for each engine, and the two ``fakeram_256x64`` burst buffers.

Everything not stated here is as in the line monitor design specification and the interface description, including "Interface revision 2".

Source
======

The derivative is built from rtl/, which holds interface revision 2, at ``ENGINES = 3``. ``make e3-src`` writes it to a copy: ``rtl/``, the bench and the model with the patches applied, and the top ``rtl/line_monitor_e3.sv``, which is ``rtl/line_monitor.sv`` with its module renamed and ``ENGINES`` set to 3. Every instance below the top therefore has the four-engine block's name. The ID register reads 0x4C4D0203.

The three-engine logic is written only in generate branches that ``ENGINES = 4`` does not elaborate: the three-of-four read cadence of the drain sequencer, the split distributor and its latency meter, the pacing of guard bursts, and a register stage for each engine's settings. The four-engine netlist is unchanged by them.

Sample distribution
===================

A buffer word holds four samples and three engines take three a cycle, so the drain reads three words in every four cycles. A read is allowed unless each of the three cycles before it had a read. The cadence runs on across a burst boundary: the first word of the next burst follows the last word of the one before with no idle cycle, and the two bursts may share a cycle at the engines.

Each cycle the distributor hands the engines up to three samples in stream order. The samples held back from the previous cycle go first, then those of the word read in the previous cycle, which come straight from the buffer's read data. The samples of that word that find no engine are held for one cycle. A word read with *h* samples held leaves *h* + 1 held, so at most three are held and the read rule above keeps it so. Within a word the order is sample 0 to 3, with the labels of the same beat.

.. list-table:: Steady state, with words W0, W1 and W2 read back to back
   :header-rows: 1

   * - Cycle
     - Word arriving from the buffer
     - Samples taken by the engines
     - Held for the next cycle
   * - 1
     - W0
     - W0.0, W0.1, W0.2
     - W0.3
   * - 2
     - W1
     - W0.3, W1.0, W1.1
     - W1.2, W1.3
   * - 3
     - W2
     - W1.2, W1.3, W2.0
     - W2.1, W2.2, W2.3
   * - 4
     - none
     - W2.1, W2.2, W2.3
     - none

The histogrammed samples form one stream from the last core reset, and stream sample *n* is counted by engine *n* mod 3. A turn pointer keeps this when a cycle carries fewer than three samples, after a gap in the labels or at the end of a drain. Only the sums over the engines reach the readout, but each engine's counters saturate on their own at 65,535, so this rule decides when a half-period saturates.

Latency
=======

Every sample is written to its counter at most 7 cycles after its word is read from the burst buffer. The edges are those of the four-engine pipeline, counted from the edge at which the buffer takes the read address:

.. list-table::
   :header-rows: 1

   * - Sample
     - Enters the engine's transport register
     - Counter write
     - Latency
   * - taken in the cycle after its read
     - edge 1
     - edge 6
     - 6 cycles
   * - held for one cycle
     - edge 2
     - edge 7
     - 7 cycles

The four-engine block registers every sample at the drain and enters the engines at edge 2, 7 cycles in all. At three engines the samples taken at once bypass that register, so the held ones still meet 7.

The latency meter stamps each word with its read cycle and carries the stamp with every sample of the word, held ones included, through a delay line of the engine's depth (5 cycles from the transport register to the counter write). At three engines the LATENCY register holds the worst latency of any sample since the last core reset, and an RTL assertion holds each sample to 7 cycles. The four-engine block keeps its meter of the first sample of each burst.

Settings
========

The binning and LLR settings (BIN.SHIFT, BIN.LEVEL, LLR_SCALE) reach each engine through a register of its own, because the three engines stand in the west next to the capture, far from the core registers. An engine therefore applies new settings one cycle after the sweep ends, not in the same cycle. The first sample of the new half-period can reach an engine's transport register in that same cycle at the earliest, and its offset stage one cycle later, so every sample is binned with the settings of its own half-period. An RTL assertion holds that no sample is at or past an engine's transport register when the settings change.

Guard and throughput
====================

A burst whose first beat is accepted within the guard after a dither edge is discarded without a buffer write, as at four engines. At three engines such a burst also waits for a free buffer, or one about to be freed, as a kept burst does, and it starts no sooner than 341 cycles after the first beat of the burst before it, counted at the pins while beats arrive back to back. A first beat that follows a pause in the link, or comes in the first cycles after the edge, may start sooner. The pacing is needed because a guard burst takes no buffer. With the buffer wait alone, the guard bursts would follow one another every 256 cycles while the label link still drains the last kept bursts of the ending phase at 341 cycles a burst, and the label link would reach the first kept burst of the new phase about 85 cycles late, the 341 less 256 cycles of the last kept burst's drain, so that the third kept burst would wait that much longer than 341 cycles for its buffer. At the kept bursts' pace the label link skips each guard burst's 256 label beats in less time than the next one takes to arrive, and it is idle again when the first kept burst's labels are due. Guard bursts accepted 341 cycles apart keep the three-interval span at 1,023 cycles.

While the labels keep up, the interval between the first beats of accepted bursts is 341 or 342 cycles, and any three consecutive intervals span at most 1,024 cycles, across dither edges too. The testbench reports the worst interval as ``burst_interval_cycles`` (limit 342), the worst span of three consecutive intervals as ``three_burst_interval_cycles`` (limit 1,024) and the LATENCY register as ``update_latency_cycles`` (limit 7).

Size
====

The lock's ``cells`` is 147,000, twice the first estimate of 73,500 (the product's count less one engine), as in the four-engine lock. Sign-off reads it as the planned size and allows 1.5 times it, 220,500 cells, so it only stops a runaway netlist and is not a ceiling. The planned size is that of the first synthesis (``make e3-synth`` on commit 70397eb), 87,344 cells:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Four-engine block
     - Flops
     - Area (um2)
   * - capture
     - 4,130
     - 3,583
     - 923
     - 588.3
   * - engine 0
     - 7,407
     - 7,426
     - 1,058
     - 951.3
   * - engine 1
     - 7,454
     - 7,383
     - 1,058
     - 953.9
   * - engine 2
     - 7,340
     - 7,434
     - 1,058
     - 945.3
   * - readout
     - 24,264
     - 24,633
     - 4,724
     - 3,397.3
   * - fit
     - 32,663
     - 33,066
     - 7,110
     - 4,601.4
   * - core registers
     - 3,537
     - 3,575
     - 797
     - 470.9
   * - AHB registers
     - 513
     - 503
     - 143
     - 72.5
   * - all standard cells
     - 87,344
     - 87,639
     - 16,875
     - 11,984.7

The four-engine column is that block's synthesis of the same unit, with engine 3 left out of the total. The capture grows by 547 cells for the split distributor, its latency meter and the read cadence. The macros add 4,213 um2.

Outline
=======

The outline is derived as for the four-engine block: a rectangle 1.6 times as wide as it is high, sized for 63% utilization over the core less the keep-out, where utilization counts standard cells with their taps and the macros and leaves out fill and decap. With the core height *H*, the core less the keep-out is 1.5375 H^2. The first synthesis has 11,985 um2 of cells, 13,214 um2 with every flop at its scan-twin size, 163 um2 of taps and 4,213 um2 of macros. Clock tree, hold and repair buffers are taken to add 8%, the growth measured on the four-engine block, so the outline is sized for 1.08 times the synthesized area. This gives a core of 222.48 x 138.24 um and a die of 224.64 x 140.40 um (31,540 um2), with a keep-out of 35.10 um, a quarter of the die height on the placement grid. The first full pass measured a growth of 1.077 and 63.7% over the core less the keep-out, spare cells included. The outline is written to e3/flow/outline.mk by ``make e3-outline``.

Floorplan
=========

The outline is a rectangle of 224.64 x 140.40 um, 1.6 times as wide as it is high, with a core of 222.48 x 138.24 um and a square keep-out of 35.10 um at the north-west corner. The arrangement follows the data from west to east. The two burst buffers stand at the west edge below the keep-out with their pins facing east, behind a channel for the symbol input registers, and the capture and drain logic lies along their pin channel. An 8.1 um label channel runs south along the keep-out's east side, and the labels reach the drain through it.

East of that channel the twelve histogram macros stand in two engine columns 53.95 um wide. Engines 0 and 1 take the west column, engine 0 to the north and engine 1 to the south, and engine 2 stands in the south of the east column. The sum chain therefore runs from engine 0 south to engine 1, east to engine 2 and on east into the readout. Each engine's four macros form two stacks of two, the west stack in MY and the east stack in R0, so that their pins face the engine's increment logic between them. The two macros of a stack stand 10.88 um apart, so east-west nets cross a column on M2 and M4 between them as well as on M6 over them. Each engine's logic is held in a placement region. Engine 2's region lies between the pin channels of its two stacks. Those of engines 0 and 1 reach from the pin channel of their east stack west to the burst buffers' pin channel, where the transport from the capture pulls them, and they leave the label channel free. The regions hold the engines' logic through placement and are released before the clock tree is built: clock buffers join no region, and with the regions standing the tree builder put each engine's branch buffers at its region's edge, which delayed engines 0 and 1 by up to 35 ps at SS (design review G2). The placement that the regions gave is kept.

The fit fills the north-east, east of engine 0 and above engine 2. The readout fills the south-east at the end of the sum chain, and the core registers and the bridge lie between the two, towards the AHB-Lite pins at the east edge. Macros are placed in R0 or MY on the placement grid by e3/flow/macro_place.tcl, which finds them by master and engine index, with pin channels sized to the pin density of their pin edge (6.53 um for the histogram macros and 4.37 um for the buffers). The power grid is that of the four-engine block: M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and M7 straps at a 10.8 um pitch, which are the block's supply pins. Signals use M1 to M7, and M8 and M9 are left to the top. The derivative carries spare groups at the four-engine block's density, placed on the fill sites of the repaired routed database before the final stage (e3/flow/spares.cfg), with every standard cell within 23.4 um of a spare cell as placed (75 groups on the release layout).

RTL freeze
==========

The derivative's RTL is frozen at commit 9e5d681, the last change that its first full pass called for (the per-engine settings register, above). It synthesizes to 86,595 cells with 12,005 um2 of cells (``make e3-synth``), which the outline above holds at an expected 63.1% over the core less the keep-out. The outline is fixed in e3/flow/outline.mk, and its die area is 31,540 um2 (224.64 x 140.40 um). A later change to the derivative's RTL or outline must name the report, review item or failing test that calls for it.
