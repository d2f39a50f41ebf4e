===================================
route_1: clock tree to GDS at 714 ps
===================================

The placed design of place_1's scripts (the netlist synthesized before the sum-chain change; the placement ran with 6 threads, before this run's settings were added to the configuration) taken through the clock tree, global and detailed routing, a repair stage on the routed database, extraction and the GDS. Every stage ran with 8 threads. Sign-off's slack check passes in both modes at every corner after the repair stage.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (s)
     - Setup WNS, SS (ps)
     - Setup TNS, SS (ps)
     - Setup WNS, FF (ps)
     - Hold WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Parasitics
   * - clock tree and repair
     - 41
     - -5.3
     - -8.2
     - 191.6
     - 20.1
     - 5.3
     - placement estimate
   * - global route and repair
     - 31
     - -4.6
     - -6.0
     -
     -
     - 5.1 (worst of both)
     - global routes
   * - detailed route
     - 10
     - -9.2
     - -34.4
     - 159.5
     - 19.6
     - 3.4
     - extracted
   * - repair on the routed database
     - 40
     - -1.3
     - -1.3
     - 165.9
     - 28.4
     - 7.6
     - extracted

The clock tree stage and the extracted rows come from ``scripts/stage_timing.tcl``, which reads the SDC again on the built tree, as sign-off does. The global-route row is the flow's own report. Extraction, the GDS and the views take about a minute together.

Clock tree
==========

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Latency at SS (ps)
     - Skew between registers (ps)
     - Largest slew at a register, SS (ps)
   * - core_clk
     - 17,575 (34 SRAM clock pins among them)
     - 537
     - 289 to 308
     - 18.8
     - 48.7
   * - hclk
     - 127
     - 10
     - 124 to 129
     - 5.3
     - 31.3

The tree uses BUFx12f cells with a BUFx24 root, an M5 wire model for clock nets and a skew limit of 25 ps. The SRAM clock pins were first taken off the tree and hung on the nearest register leaf afterwards. The engines' SRAMs sit behind each engine's clock gate, whose few leaves lie up to 72 um from the macros, so the SRAMs were clocked 275 ps after their registers and hold missed by 156 ps (3,848 hold buffers). Left on the tree, the SRAMs are balanced as sinks like the registers (313 ps at a bank of engine 3, where the registers span 289 to 308 ps), and hold repair took 1,712 buffers. The flow keeps them on the tree.

The clock gate enables start 200 ps later than the gates' own clock pins, which is the first setup miss after the tree (-159 ps at ``u_readout.u_clock_gate.u_icg/ENA``). The repair after the tree closes it.

Routing
=======

Global routing with the platform's 25% reserve on every layer left 27 edges over capacity, 23 of them on M6, which carries the supply straps at a 5.4 um pitch. A 15% reserve on M6 and M7 left 5 edges, each one track over (M4 1, M6 4), and 4 after the repairs. The detailed router finished with 0 violations, and 0 antenna violations before and after the repair stage.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 231.12 x 144.72 um, 33,448 um2
   * - cell area with macros
     - 20,462 um2, 63% of the core
   * - cells, fillers aside
     - 111,000, of them 3,326 hold buffers and 595 clock buffers
   * - thresholds
     - 71% RVT, 29% LVT, no SLVT
   * - wire
     - 845 mm, on M2 to M7

Repair on the routed database
=============================

The first sign-off run on the routed design failed three items:

::

    fail setup/func/SS: -0.004018 ns, lbl_tag[4] to u_capture.u_label_input.pin_tag[4]$_DFF_P_/D; 4 of 36726 endpoints miss
    fail removal/shift/FF: -0.015559 ns, core_rst_n to u_core_reset.stage1$_DFF_PN0_/RESETN; 2 of 8 endpoints miss
    fail slew/func/SS: 3 pins over; worst _2442_/A1 0.4021 ns (at most 0.32)

The label input path carried seven hold buffers, and sign-off takes the port reference from the routed tree, which had moved since the SDC was read at the clock tree stage. The repair stage reads the SDC again on the routed tree, so the port budgets are sign-off's, and repairs setup and hold on extracted wires. In shift mode the core reset is timed as data, so its removal check at the synchronizer is not seen by the flow, which times the functional mode. Two buffers now delay the reset ahead of both stages. The slew miss is an inverter of ``test_mode`` driving a 125 um net. ``test_mode`` is held at 0 by case analysis, so the layout's timer does not compute slew on its fan-out, while sign-off does. The repair stage lifts the case for a design repair alone, which split the net.

Sign-off
========

``signoff run --only slack,electrical,clocks`` on the final DEF and GDS, with sign-off's own extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Before the repair stage
     - After it
   * - slack
     - 44 of 48
     - 48 of 48
   * - electrical
     - 11 of 13
     - 13 of 13
   * - clocks
     - stopped unfinished
     - 16 of 16

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - func
     - 5.3
     - 115.9
     - 171.1
     - 28.1
     - 16.4
     - 7.6
   * - shift
     - 7,284.9
     - 7,488.9
     - 7,598.4
     - 28.1
     - 12.8
     - 4.8

The clocks check reads a mean core_clk arrival of 274 ps at SS, 19.2 ps of clock skew, 10.6 ps of port skew and 34.1 ps of clock-pin slew at TT. The least hold slack is the removal check of ``hresetn`` at the bus reset synchronizer in shift mode (4.8 ps at FF), which no repair targets. The worst setup paths are the fit's dB conversion (5.3 ps) and the SRAM read into the sweep sum (7.1 ps).

Worst path
==========

The worst path is the fit's dB conversion, which only the RTL can shorten:

::

    u_fit.u_sequencer.u_db.s0_slope[3] -> u_fit.u_sequencer.u_db.s1_log2_mantissa[7]   slack -1.3 ps by the layout's extraction, 5.3 ps at sign-off
    launch clock 297.0, clock to output 69.3, 18 cells 608 ps, wire about 3 ps, capture clock 251.8,
    CRPR 41.7, uncertainty 20.0, setup 13.8

Registering the product ahead of the sum, as place_1 proposed, takes it off the limit. The SRAM read into the sweep sum (``g_bank[1].u_macro`` to ``u_sweep.sum_out_count[125]``, 240 ps of derated clock to output and a 12-cell adder chain) had 0.4 ps left after the tree and 7.1 ps at sign-off.

Layout
======

.. image:: route_1.png

Signal wires on M2 to M7 over the cells, without the supply nets. The keep-out at the north-west corner holds no wire.

Not done
========

The RTL's sum-chain change is not in this run. The configuration gained this run's settings after placement, so the next build redoes the floorplan and placement. Drc and lvs, power and drop were not run, and the timing models were not compared with flat timing. The global route kept 4 edges one track over, which the detailed router cleared. Hold at the bus reset synchronizer in shift mode keeps only 4.8 ps.
