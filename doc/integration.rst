=================
Integration notes
=================

``line_monitor`` is one hard block of 236.52 x 147.96 um on ASAP7, with 18 SRAM macros, signal routing on M2 to M7 and its supply pins on M7. It runs ``core_clk`` at 1.40 GHz and ``hclk`` at 400 MHz, both at the SS corner. The figures below come from the release run of ``make signoff`` (the release notes name its commit), and the behaviour at the ports is specified in the line monitor interface. The three-engine derivative, release e3 1.0, is described in its own section at the end. The design itself is described in the line monitor design specification.

Pins
====

Every pin lies on the die edge. Pins on the west and east edges are on M4 and those on the north and south edges on M5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span from the south-west corner
   * - west
     - M4
     - symbol link: ``sym_data[63:0]``, ``sym_valid``, ``sym_start``, ``sym_tag[7:0]``, ``sym_ready``
     - y = 52.8 to 108.7 um, below the keep-out
   * - north
     - M5
     - label link: ``lbl_data[15:0]``, ``lbl_valid``, ``lbl_tag[7:0]``, ``lbl_ready``
     - x = 56.3 to 64.7 um, east of the keep-out
   * - east
     - M4
     - ``hclk``, ``hresetn``, AHB-Lite, ``irq``, ``dither_phase``
     - y = 74.3 to 147.2 um; the unread ``hburst``, ``hprot`` and ``htrans[0]`` at y = 0.8 to 1.5 um
   * - south
     - M5
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - x = 9.7 to 234.2 um

Carrier recovery abuts the west edge and the FEC decoder's label link arrives from the north. Both links register their inputs at the pins, and every output of the block comes from a flop.

Clocks
======

Port budgets count from the mean clock arrival at the block's registers, so the top must add the block's insertion delay to its own clock arrival at the clock pin when it balances the links. The table gives the latency of the rising edge from the clock port to each sink, midway between its early and late arrival, on the routed and extracted block of release 1.2, the hand-off (``make eco-clock-insertion``, one corner a session, report ``build/checks/h2_eco_clock_insertion.rpt``). The registers' mean is the figure that the port budgets count from.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Register sinks
     - Register mean
     - Registers, min to max
     - Skew, registers and SRAMs
     - Skew, all sinks
   * - ``core_clk``
     - SS
     - 17,674
     - 271.3 ps
     - 263.6 to 283.3 ps
     - 19.7 ps
     - 196.0 ps
   * - ``core_clk``
     - FF
     - 17,674
     - 166.2 ps
     - 158.9 to 178.1 ps
     - 19.2 ps
     - 121.7 ps
   * - ``hclk``
     - SS
     - 145
     - 117.4 ps
     - 115.6 to 119.0 ps
     - 3.4 ps
     - 3.4 ps
   * - ``hclk``
     - FF
     - 145
     - 73.2 ps
     - 70.6 to 74.9 ps
     - 4.3 ps
     - 4.3 ps

Release 1.2 has one ``hclk`` register more than releases 1.0 and 1.1, the spare flop that holds ``write_test``. Every mean above lies within 0.4 ps of release 1.0's (``make clock-insertion``), and every skew within 0.1 ps.

``core_clk`` also reaches 34 SRAM clock pins and 6 clock gates (one for each engine, the readout and the fit). The clock gates sit early in the tree, at 87.2 to 136.5 ps at SS, and they account for the skew over all sinks. The two clocks are asynchronous and every crossing between them goes through a two-flop synchronizer. In scan shift both clocks run at 100 MHz.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Minimum low time
   * - ``core_rst_n``
     - asynchronous
     - asynchronous, through a two-stage synchronizer on core_clk
     - 32 core_clk cycles and 8 hclk cycles
   * - ``hresetn``
     - asynchronous
     - synchronous to hclk, within the AHB-Lite input budget of 1.1 ns after the clock edge
     - 8 hclk cycles and 8 core_clk cycles

``hresetn`` clears the AHB-Lite response and held-transfer flops directly and the rest of the bus domain through its synchronizer, so its release is timed as a bus input. On the routed block of release 1.2 its recovery slack is +1,052.3 ps at SS and its removal slack +77.3 ps at SS and +31.7 ps at FF (``make eco-reset-paths`` on the flow's extraction, report ``build/checks/h2_eco_reset_paths.rpt``). Sign-off's own extraction gives +1,052.7, +77.5 and +31.8 ps. ``core_rst_n`` meets its bound of one ``core_clk`` period with +92.3 ps at SS. What each reset clears is given in the Resets section of the line monitor interface. In test mode the reset pins pass straight through the synchronizers.

Port budgets
============

The block was signed off against these external budgets, counted from the mean clock arrival at its registers. Inputs are driven by a BUFx2_ASAP7_75t_R and every output sees 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - symbol link
     - core_clk
     - 290 ps
     - 300 ps
   * - label link
     - core_clk
     - 390 ps
     - 370 ps
   * - ``dither_phase``
     - core_clk
     - 320 ps
     -
   * - AHB-Lite, ``hresetn`` and ``irq``
     - hclk
     - 1.1 ns
     - 1.1 ns
   * - scan ports in functional mode
     - core_clk, hclk for chain 15
     - 200 ps
     - 200 ps
   * - every port in scan shift
     - 10 ns shift clocks
     - 2 ns
     - 2 ns

``core_rst_n`` is asynchronous and bounded to one core_clk period to its synchronizer. Every input has a hold budget of 0 ps.

Scan
====

Scan is full. Every flop is on a chain except the nine flops with an asynchronous reset, because the kit's scan flops have none: the two stages of each reset synchronizer, ``sym_ready``, ``lbl_ready``, and the AHB-Lite ``hreadyout``, ``hresp`` and held-transfer flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Output
   * - 0 to 14
     - ``core_clk``
     - 1,178 flops each
     - ``scan_out[0]`` to ``scan_out[14]``, true
   * - 15
     - ``hclk``
     - 139 flops
     - ``scan_out[15]``, inverted

The kit's scan flop has only an inverting output, so the output polarity given is that of a flush through the whole chain. ``test_mode`` must be 1 for the whole test, because it opens every clock gate and passes the reset pins through the synchronizers. ``scan_en`` at 1 shifts and at 0 captures. Both are held at 0 in functional mode. Each chain shifts on its own clock at up to 100 MHz. ``make scan-shift`` flushes every chain of the final netlist.

Power grid
==========

The block's supply pins are its M7 straps, VDD and VSS alternating, 0.544 um wide at a 10.8 um pitch for each net, running north to south over the whole height except above the keep-out. M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch lie below them. The top is expected to cross the M7 straps with M8 straps at a 21.6 um pitch for each net, VDD at 5.4 um and VSS at 16.2 um above the block's south edge and every 21.6 um from there, and to join them with vias where they cross. The sign-off IR drop analysis feeds each net at exactly those crossings (146 for each net). The block draws 75.6 mW at TT, of which 58.1 mW are the macros' assumed power, and its own static drop is 1.12% of VDD and 1.05% of VSS.

Keep-out
========

The square at the north-west corner of the block, 37.26 um on a side, is kept free for the line's process and thermal monitor. The block has no cells, pins, routing or power in it on any layer, and the abstract has no obstruction there. The top places the monitor in the square and reaches it from its north and west edges, which are the die edges, on any layer, and from above on M8 and M9.

Memories
========

The block holds 16 ``fakeregfile_64x64`` and 2 ``fakeram_256x64`` macros. Their timing comes from the kit's typical-only abstract views and is derated by 10%. Their power is the specification's assumption of 3 mW for each 64 x 64 macro and 5 mW for each 256 x 64 macro. Both are estimates, not characterized figures. The withdrawn ``fakeregfile_128x64`` appears in no netlist, DEF or GDS of the block.

Views
=====

``make views`` collects the hand-off views in ``build/views``. Every view is taken from the final database of the layout flow and its extraction, so all of them describe the signed-off layout. The target fails if any of the checks below fails, and its reports stay in ``build/views/work``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``line_monitor.gds``
     - final layout, merged with the standard cells
   * - ``line_monitor.lef``
     - abstract: signal pins, VDD and VSS on the M7 straps, obstructions on M1 to M7
   * - ``line_monitor_slow.lib``
     - timing model at SS, 0.63 V, 100 C
   * - ``line_monitor_fast.lib``
     - timing model at FF, 0.77 V, 0 C
   * - ``line_monitor.v``
     - netlist of the final layout
   * - ``line_monitor.spef``
     - parasitics of the final layout, for the SS, TT and FF corners
   * - ``line_monitor_func.sdc``, ``line_monitor_shift.sdc``
     - constraints of the functional and the scan shift mode
   * - ``remap/``
     - the memory remap (``memories/remap.py`` and the ``memories/histogram_map.tcl`` that it writes) and the technology set-up (``scripts/platform.py``)

The abstract is written by the layout tool from the layout's own shapes, grown until they merge. M1 to M7 are therefore closed over the block except along the die edge, where the pins lie, and over the keep-out. Whole-layer obstructions would cover the keep-out as well, so they are not used. The keep-out holds no pin and no obstruction on any layer, and the top can place the monitor there and route to it on M1 to M7. VDD (``USE POWER``) and VSS (``USE GROUND``) are pins on every M7 strap of the routed block. Nothing lies on M8 or M9. ``scripts/check_abstract.py`` holds the abstract to the routed DEF: every port as a pin on the same side of the die and on the same layer, the outline, the keep-out, the straps of both supplies and the two top layers.

The kit's ``fakeregfile_64x64`` and ``fakeram_256x64`` views have no layout, and the GDS merge is allowed to leave them empty. The GDS therefore holds the 18 macro instances as references to empty cells of those names, and of the macros it holds nothing but the block's wiring above them. The GDS check confirms that every other cell has a layout and that the GDS places as many macros as the netlist holds.

Each timing model is written in a session with its own corner alone, because with both corners loaded the fast model can take the slow corner's clock-to-output. It is written from the functional SDC without ``set_driving_cell``, which would add the clock port's driver to every arc, and with ``scan_en`` free, so that it also carries the scan paths. Exceptions that name a ``-to`` or ``-through`` point are left out of the models, which can make them tighter than the block. The model check holds every clock-to-output arc of the fast model below the same arc of the slow one.

Every arc through a macro rests on the kit's typical-only macro views with the 10% derate that the SDC sets on them. The models carry no power. Slacks through the macros are therefore estimates, as are the block's power and IR drop, which count each ``fakeregfile_64x64`` at 3 mW and each ``fakeram_256x64`` at 5 mW as the specification assumes (58 mW in all). A comment at the head of each model says so.

The derivative's views are written by ``make e3-views`` from its final layout into ``build/e3/views``, with the same files and checks, each named for its top (``line_monitor_e3.gds``, ``line_monitor_e3.lef``, ``line_monitor_e3_slow.lib`` and so on). Its keep-out is 35.10 um, and the comment of its models counts 12 ``fakeregfile_64x64`` and 2 ``fakeram_256x64``, 46 mW in all. The target is given the macro counts, and it stops if they differ from those of the database. The repair on the routed database may leave SLVT cells in the derivative's layout, so every session of its views also reads the SLVT Liberty files of its corners and the SLVT LEF.

ASAP7 has one set of extraction rules. The one SPEF therefore serves the SS, TT and FF corners, as in sign-off, which times all three on a single extraction.

The SPEF is the layout tool's own extraction, while sign-off extracts the layout again with OpenROAD. ``make eco-spef-spread`` for release 1.2 and ``make e3-spef-spread`` for the derivative (``make spef-spread`` and ``make spare-spef-spread`` for releases 1.0 and 1.1) time every port path of the final layout as sign-off times it, under the functional SDC, one corner a session, once on the hand-off SPEF and once on the SPEF that the product's sign-off run wrote (``parasitics/SS.spef`` and ``FF.spef`` in its folder). Each session takes the reference register nearest the mean on its own extraction, as sign-off does. The targets report the difference by port group for setup at SS and hold at FF, in ``build/checks/spef_spread_eco.rpt`` and ``build/e3/spef_spread.rpt``. A target fails if either SPEF is missing or if the sign-off run read a DEF other than the layout's.

The table gives the hand-off SPEF's slack less sign-off's for single port paths, so that a positive figure marks a path that the hand-off SPEF times better. Release 1.2 was compared with its record run (``build/signoff/line_monitor_eco``), and the derivative's layout of e3_route_4 with its record run (``build/signoff/line_monitor_e3``, run record e3_signoff_2). The groups hold 974, 35, 100, 2, 16 and 16 path ends, 1,143 in all.

.. list-table::
   :header-rows: 1

   * - Port group
     - 1.2, setup at SS
     - 1.2, hold at FF
     - Derivative, setup at SS
     - Derivative, hold at FF
   * - AHB-Lite inputs and ``hresetn``
     - -13.81 to +8.42 ps
     - -3.22 to +5.44 ps
     - -14.02 to +4.29 ps
     - -1.70 to +4.38 ps
   * - AHB-Lite outputs and ``irq``
     - -9.25 to +3.21 ps
     - -1.34 to +2.99 ps
     - -6.32 to +3.25 ps
     - -1.19 to +2.43 ps
   * - ``sym_`` and ``lbl_`` inputs, ``dither_phase``
     - -5.51 to +3.24 ps
     - -0.26 to +3.42 ps
     - -5.90 to +6.69 ps
     - -1.42 to +3.65 ps
   * - ``sym_ready``, ``lbl_ready``
     - +1.16 to +3.08 ps
     - -2.23 to -1.10 ps
     - -9.04 to -7.11 ps
     - +2.52 to +2.61 ps
   * - ``scan_in[15:0]``
     - -4.42 to +0.78 ps
     - -0.02 to +1.61 ps
     - -3.31 to +1.93 ps
     - -0.90 to +2.35 ps
   * - ``scan_out[15:0]``
     - -3.89 to -0.45 ps
     - +0.04 to +1.54 ps
     - -3.68 to +0.42 ps
     - -1.37 to +0.70 ps

A top that times the block on the hand-off SPEF should leave that margin, 8.4 ps in setup and 5.4 ps in hold for release 1.2, and 6.7 ps in setup and 4.4 ps in hold for the derivative. The view SDCs are compared with the committed SDC on one extraction at a time, so the figures below leave the extraction out.

The committed SDCs count their port budgets from the clock pin of the register nearest the mean clock arrival, which the sign-off command's SDC helper finds on the built tree. Sign-off times each corner in a session of its own, so it takes the register nearest the mean at that corner. The view SDCs are the committed text with the helper resolved once, on the final database and SPEF with the slow, typical and fast corners loaded, which gives the register nearest the mean at all three corners. Each ``set_input_delay`` and ``set_output_delay`` carries a literal ``-clock CLOCK -reference_pin [get_pins {PIN}]``, and the view SDCs read no other file. The reader must propagate the clocks. In the functional mode ``scan_en`` is held at 0, as at the top. Both modes use the same reference registers.

.. list-table::
   :header-rows: 1

   * - Release
     - Clock
     - View reference, SS / TT / FF
     - Sign-off's register at SS, TT and FF
   * - 1.0
     - ``core_clk``
     - ``u_fit.point_results[9][111]$_SDFFE_PP0P_``, 271.3 / 204.1 / 166.1 ps
     - ``u_fit.u_sequencer.u_registers.registers[31][4]``, ``u_fit.u_sequencer.slot_unit[15][1]``, ``g_engine[0].u_engine.u_sweep.sum_out_count[67]``
   * - 1.1
     - ``core_clk``
     - ``u_fit.point_results[8][120]$_SDFFE_PP0P_``, 271.4 / 204.2 / 166.1 ps
     - ``u_fit.point_results[12][56]``, ``u_fit.point_results[12][19]``, ``u_fit.staged[0][19]``
   * - 1.2
     - ``core_clk``
     - ``u_fit.point_results[8][120]$_SDFFE_PP0P_``, 271.4 / 204.2 / 166.2 ps
     - ``u_fit.point_results[13][64]``, ``u_fit.posted[11][28]``, ``u_fit.point_results[7][100]``
   * - 1.0, 1.1
     - ``hclk``
     - ``u_ahb.hrdata[0]$_SDFFE_PP0P_``, 117.3 / 89.1 / 73.1 ps
     - 1.0: ``u_ahb.held_addr[0]``, ``u_ahb.held_addr[6]``, ``u_ahb.hrdata[14]``; 1.1: ``u_ahb.br_wdata[2]``, ``u_ahb.held_addr[6]``, ``u_ahb.hrdata[0]``
   * - 1.2
     - ``hclk``
     - ``u_ahb.held_addr[11]$_DFFE_PP_``, 117.3 / 89.0 / 73.1 ps
     - ``u_ahb.held_size[0]``, ``u_ahb.held_addr[6]``, ``u_ahb.hrdata[0]``

OpenSTA gives a port path no clock reconvergence credit between the reference register and the port register. A port path's setup slack therefore moves one for one with the late arrival at the reference register and its hold slack with the early arrival, for inputs and outputs alike, since a later reference delays an input's data and an output's required time. The register nearest the mean at all three corners can still arrive a little earlier or later than the one that sign-off takes at a corner, so the view SDCs carry margins. The views target times the committed SDC as sign-off times it, one corner a session, and reads the early and late arrival at the register of each such session and at the view's register. Each ``-max`` and ``-min`` delay of a clock then moves the pessimistic way by the largest gap at any corner that would otherwise make that kind of port path time better in the view, and a comment in the view SDC gives the margins, which ``work/MODE_margins.rpt`` derives.

.. list-table::
   :header-rows: 1

   * - Release
     - Clock
     - Input ``-max``
     - Output ``-max``
     - Input ``-min``
     - Output ``-min``
   * - 1.0
     - ``core_clk``
     - +0.05 ps
     - +1.47 ps
     - -0.30 ps
     - -1.21 ps
   * - 1.0
     - ``hclk``
     - 0
     - +0.42 ps
     - -0.10 ps
     - -0.02 ps
   * - 1.2
     - ``core_clk``
     - 0
     - +0.61 ps
     - 0
     - -0.32 ps
   * - 1.2
     - ``hclk``
     - 0
     - +0.20 ps
     - 0
     - -0.36 ps
   * - derivative
     - ``core_clk``
     - 0
     - +0.92 ps
     - 0
     - -0.84 ps
   * - derivative
     - ``hclk``
     - 0
     - +0.08 ps
     - -0.15 ps
     - -0.10 ps

The margins are the same in both modes. Release 1.0's are the largest because its session at SS counts from a register behind the readout's clock gate, ``u_readout.u_store.word[1][35]``, whose early arrival lies 1.2 ps later and late arrival 1.5 ps earlier than those of the view's register behind the fit's gate. The derivative's come from its session at SS, whose register ``g_engine[2].u_engine.u_penalty.samples[47]`` arrives 0.84 ps later early and 0.92 ps earlier late than the view's ``u_fit.point_results[10][0]``, on the layout of run record e3_route_4.

View SDCs against sign-off
--------------------------

Releases 1.0 to 1.2 were first handed off with view SDCs that counted the ``core_clk`` port delays from a register behind no clock gate, because OpenSTA then passed no rising edge to the registers behind the gates in scan shift (``u_core_regs.llr_scale[4]$_SDFFE_PP0P_`` in releases 1.0 and 1.1, ``u_core_regs.event_pending[5]$_SDFF_PP0_`` in release 1.2). Its mean arrival lay within 5 ps of the helper's register, as the views target required, but its early and late arrivals did not. On sign-off's own layout and extraction of release 1.2, the register that sign-off takes at SS arrives at 247.7 ps early and 297.9 ps late, and ``u_core_regs.event_pending[5]`` at 249.8 and 293.5 ps, because the gated branch, whose ICG alone takes 60 ps at SS, spreads more between its early and late arrival. At FF the two arrive at 153.8 and 181.6 ps against 159.6 and 185.2 ps. The ungated register therefore made every ``core_clk`` input optimistic by 4.46 ps in setup at SS and by 5.72 ps in hold at FF, and every ``core_clk`` output pessimistic by the same amounts. The ``hclk`` reference was the helper's own register, and its arrivals lie within 0.3 ps of sign-off's at SS and FF. The view SDCs now count from the helper's register for both clocks, with the margins above, and the clock gate lines of the scan shift view (below) give that register its clock in OpenSTA.

The table gives sign-off's slack less the view SDC's for the port paths of each release, by port group, so that a negative figure marks a view that is optimistic against sign-off. Each cell holds the figure for setup at SS and for hold at FF, and a range where a group holds ports of both clocks. Each view SDC was timed by ``scripts/port_slack.tcl`` on sign-off's own layout, extraction and Liberty files, one corner a session as in sign-off, and release 1.2's committed SDC timed so gave sign-off's slack within 0.001 ps at every port path end that sign-off reports at SS and FF (572 and 571 in the functional mode, 7,026 and 7,028 in scan shift). Sign-off's slacks are those of ``build/signoff/line_monitor_eco`` for release 1.2 and of ``signoff run --only slack`` for releases 1.0 (``build/signoff/h1_slack_10``) and 1.1 (``build/signoff/h1_slack_11``), where only the functional mode was timed. In release 1.2 the scan shift mode gives the same figures as the functional mode, and ``core_rst_n`` carries a port delay in scan shift alone.

.. list-table::
   :header-rows: 1

   * - Port group
     - 1.0 as first handed off
     - 1.1 as first handed off
     - 1.2 as first handed off
     - 1.2 now
   * - ``sym_`` and ``lbl_`` inputs, ``dither_phase``
     - -4.48 / -5.24 ps
     - -4.53 / -5.70 ps
     - -4.46 / -5.72 ps
     - +0.20 / +0.18 ps
   * - ``sym_ready``, ``lbl_ready``
     - +4.48 / +5.24 ps
     - +4.53 / +5.70 ps
     - +4.46 / +5.72 ps
     - +0.41 / +0.14 ps
   * - AHB-Lite inputs and ``hresetn``
     - +0.39 / +0.07 ps
     - +0.48 / 0.00 ps
     - +0.16 / +0.09 ps
     - +0.16 / +0.09 ps
   * - AHB-Lite outputs and ``irq``
     - -0.39 / -0.07 ps
     - -0.48 / 0.00 ps
     - -0.16 / -0.09 ps
     - +0.04 / +0.27 ps
   * - ``scan_in[15:0]``
     - -4.48 to +0.39 / -5.24 to +0.07 ps
     - -4.53 to +0.48 / -5.70 to 0.00 ps
     - -4.46 to +0.16 / -5.72 to +0.09 ps
     - +0.16 to +0.20 / +0.09 to +0.18 ps
   * - ``scan_out[15:0]``
     - -0.39 to +4.48 / -0.07 to +5.24 ps
     - -0.48 to +4.53 / 0.00 to +5.70 ps
     - -0.16 to +4.46 / -0.09 to +5.72 ps
     - +0.04 to +0.41 / +0.14 to +0.27 ps
   * - ``core_rst_n``, scan shift
     - not timed
     - not timed
     - -4.46 / -5.72 ps
     - +0.20 / +0.18 ps

Hold at SS and setup at FF moved the same way before the correction, with ``core_clk`` inputs optimistic by up to 2.05 ps in hold at SS and outputs by up to 3.93 ps in setup at FF. The margins come from the flow's extraction, and on sign-off's own extraction a view port path of release 1.2 now times at most 0.22 ps better than sign-off at SS and FF (``core_clk`` inputs in setup at FF), and one of release 1.0 at most 0.11 ps, against 4.5 to 5.7 ps before. The figures in the last column are the view without margins, timed as above, moved by the margins. Release 1.1's view SDCs are written by ``make spare-views`` in the same way and were not written again here.

Each view SDC is checked in three ways, and the target fails if any check fails. A copy of the view SDC on the helper's registers without margins is read in a fresh layout-tool session with the view netlist, the SPEF and the kit's LEF and Liberty files alone, in which a ``source`` command stops the session, and the committed SDC is read in a session with the same inputs. The port delays, and the worst setup and hold slack at each corner over all paths and over the port paths, must agree exactly between the two, and the view SDC may differ from the copy only by margins the pessimistic way. Then the view SDC is timed as sign-off times it, on the final DEF and SPEF, one corner a session, beside the committed SDC's sessions, which hold the SE pins of the clock gates at 0 ahead of the SDC so that its helper sees the gated registers as sign-off does. Both must time the same port path ends, and no port path of the view may time more than 1 ps better than that of the committed SDC at any corner, in setup or hold. ``work/MODE_compare.rpt`` lists the committed SDC's slack less the view's by port group, corner and check. On the functional view SDC of release 1.2 as first handed off this check failed, with 115 of 2,286 port path ends more than 1 ps optimistic at SS (6.58 ps at most, ``sym_data[22]``), 115 at TT and 132 at FF. Counted from the helper's register without margins, release 1.0 still failed it at SS, with 34 path ends up to 1.46 ps optimistic, which is why the margins were added. With the margins no port path of release 1.2 or of release 1.0, in either mode, times better in the view than in the committed SDC at any corner (view SDC checks of ``make eco-views`` and ``make views`` run on those layouts into ``build/h1_views_eco`` and ``build/views``). The derivative's view SDCs pass the same checks on the layout of e3_route_4, and no port path of either mode times more than 0.005 ps better in the view than in the committed SDC at any corner, over 2,286 port path ends in the functional mode and 14,935 in scan shift. Last, OpenSTA 3.1.0 reads the view SDC alone with the view netlist, the SPEF and the Liberty files of the three corners, with the clocks propagated. Every reference pin must see a rising edge of its clock at every corner, and every path that OpenSTA finds from an input or to an output with a delay must be clocked by that delay's clock there. Its log is ``work/MODE_port_delays.log``.

OpenSTA ignores the ICG's unconditional CLK to GCLK arc whenever one of the cell's conditional arcs is enabled, and with SE at 1 the enabled one is a falling arc alone. In the scan shift mode every register behind a clock gate would therefore have no clock in OpenSTA, among them the ``core_clk`` reference register and the first and last flops of chains 0 to 14, although the layout tool and sign-off time them. The shift view SDC ends with ``set_case_analysis 0`` on the SE pin of every clock gate on the tree that the mode holds open (the six ``core_clk`` gates), with ENA left free. No condition of the cell is then known to hold, and OpenSTA times the unconditional arc, which is the cell's only rising arc. The registers behind the gates then see the latency of the routed block, within 0.1 ps of the layout tool at every corner. OpenSTA warns that these values differ from the value propagated to SE, and the warning is expected. The functional view needs no such line, because ``scan_en`` is held at 0 there. The OpenSTA check fails for a port with a delay whose paths are all unconstrained or whose registers have no clock edge, and only a port that no register reads or that case analysis holds may have no timed path.

The technology set-up makes a run-time copy of the kit without the views of the withdrawn ``fakeregfile_128x64``. A copy of the final netlist with one histogram macro renamed to ``fakeregfile_128x64`` failed to link against that copy, because the layout tool found no master of that name.

Spare cells
===========

Release 1.1 is release 1.0 with 82 spare groups, added by ECO on its routed database (``make spares``). Ports, pins, outline, the placement of every release 1.0 cell, the clock tree and the logic are unchanged, as the sign-off command's frozen check confirms. The views of release 1.1 are written by ``make spare-views`` into ``build/spares/views``, with the same files and checks as above.

Every group contains the same 29 cells: 4 INVx2, 2 BUFx2, 3 NAND2x1, 3 NOR2x1, 2 AOI22x1, 2 OAI22x1, 2 XOR2x1, 2 AO22x1, 2 SDFHx1, 1 ICGx1, 1 TIEHIx1 and 1 TIELOx1 as spares, and 4 TIELOx1 that tie the spare inputs. A spare cell in group NN is named ``spare_gNN_KIND_K`` (for example ``spare_g07_nand2_1``), and its inputs lie on the tie nets ``spare_gNN_lo_0`` to ``spare_gNN_lo_3``, driven by ``spare_gNN_tie_0`` to ``spare_gNN_tie_3``. The clock pins of the spare flops and clock gates are on those nets too. Every spare output is open. A metal fix disconnects the inputs that it needs from their tie net and routes them, and a spare flop used in a fix must be connected to the clock tree's nearest leaf net, which changes the tree. Spare cells and tie nets are marked don't-touch in the database, so that later repair steps leave them alone.

The table gives each group's extent and tie nets, and the spares that release 1.2 uses.

.. include:: spare_groups.rst

Release 1.2
===========

Release 1.2 is release 1.1 with interface revision 2 (interface description, "Interface revision 2"), made in metal on 22 spare cells of groups 30, 36, 43, 51, 53, 55 and 56 (design specification, "Interface revision 2 by metal ECO"). Its ports, pins, outline, cells, placement and fill are those of release 1.1, so it drops into the same place of the top, with the same abstract and keep-out. The masks of M1 to M7 and of the cuts V0 to V6 change, while M8, M9, V7 and V8 do not. ``make eco-views`` writes its views into ``build/eco/views``, with the same files and checks as above.

The spare flop that holds the new ``write_test`` register is clocked from ``clknet_leaf_6_hclk`` and sits on scan chain 15 ahead of ``write_status``. That chain is therefore 140 flops long and its output is true through the whole chain, where release 1.1 has 139 flops and an inverted output, and the test program of release 1.1 must be generated again for release 1.2. The chain order of every other chain is unchanged.

Firmware tells the revisions apart by ID, whose version field reads 1 in releases 1.0 and 1.1 and 2 in release 1.2. A write to IRQ_TEST on releases 1.0 and 1.1 is accepted and has no effect.

Release e3 1.0
==============

Release e3 1.0 is ``line_monitor_e3``, the three-engine derivative (three-engine specification), which a top can take in place of release 1.2 where a burst every 1,024/3 cycles serves. It is one hard block of 224.64 x 140.40 um (31,539.5 um2) with 14 SRAM macros, signal routing on M2 to M7 and its supply pins on M7, and runs ``core_clk`` at 1.40 GHz and ``hclk`` at 400 MHz at SS. Its ports, their functions, the port budgets, the resets, the scan ports, the register map and the interrupts are those of release 1.2, but ID reads 0x4C4D0203 (ENGINES = 3), and the sections above otherwise describe the four-engine block. The figures below come from the derivative's release layout (run record e3_route_4) and its recorded sign-off run (e3_signoff_2). ``make e3-views`` writes its views into ``build/e3/views``, with the files and checks of the Views section, named ``line_monitor_e3.*``.

What differs from release 1.2
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release e3 1.0
   * - outline
     - 236.52 x 147.96 um
     - 224.64 x 140.40 um
   * - keep-out at the north-west corner
     - 37.26 um square
     - 35.10 um square
   * - macros
     - 16 ``fakeregfile_64x64``, 2 ``fakeram_256x64``
     - 12 ``fakeregfile_64x64``, 2 ``fakeram_256x64``
   * - worst interval between bursts
     - 256 cycles
     - 342 cycles, and 1,024 for three
   * - power at TT on the workload, of which the macros' assumed power
     - 75.6 mW, 58.1 mW
     - 58.3 mW, 46.0 mW
   * - static IR drop at the feed points below
     - 1.12%
     - 1.09%
   * - ``core_clk`` register mean at SS / FF
     - 271.3 / 166.2 ps
     - 286.3 / 170.0 ps
   * - scan chains
     - 15 of 1,178 flops on ``core_clk``, 140 on ``hclk``
     - 15 of 1,116 or 1,117 flops on ``core_clk``, 140 on ``hclk``
   * - ID
     - 0x4C4D0204
     - 0x4C4D0203

Pins
----

Every pin lies on the die edge, on the same edges and layers as in release 1.2, but at other places and in another order within each group, since the pin placer orders a group by the logic behind it; the DEF and the abstract give each pin's place.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span from the south-west corner
   * - west
     - M4
     - symbol link
     - y = 2.0 to 103.2 um, below the keep-out
   * - north
     - M5
     - label link
     - x = 37.2 to 39.6 um, east of the keep-out
   * - east
     - M4
     - ``hclk``, ``hresetn``, AHB-Lite, ``irq``, ``dither_phase``
     - y = 76.8 to 139.3 um; the unread ``hburst[2:0]`` and ``hprot[1:0]`` at y = 0.8 to 1.2 um, ``hprot[3:2]`` and ``htrans[0]`` at y = 139.4 to 139.6 um
   * - south
     - M5
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - x = 1.5 to 219.5 um

Keep-out, macros and power
--------------------------

The square at the north-west corner, 35.10 um on a side, holds no cell, pin, routing or power on any layer, and the abstract has no obstruction there; the top reaches the monitor as for release 1.2. The 12 ``fakeregfile_64x64`` macros (four for each engine) and the two ``fakeram_256x64`` capture buffers are estimates as in release 1.2: typical-only timing with a 10% derate, and 3 and 5 mW each as the specification assumes (46 mW in all). The supply straps are those of release 1.2: M7 straps of VDD and VSS, 0.544 um wide at a 10.8 um pitch for each net, over the whole height except above the keep-out. The top's M8 straps are expected at a 21.6 um pitch for each net, VDD at 5.4 um and VSS at 16.2 um above the south edge, and sign-off's IR drop analysis feeds the block where they cross the M7 straps: 141 points on VDD and 123 on VSS (``signoff/line_monitor_e3.sources.toml``, checked against the routed straps by ``make e3-routed-check``).

Clocks and resets
-----------------

Latency of the rising edge from the clock port to each sink, midway between early and late arrival, on the routed and extracted block (``make e3-clock-insertion``, one corner a session). The port budgets count from the registers' mean.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Register sinks
     - Register mean
     - Registers, min to max
     - Skew, registers
     - SRAM clock pins
   * - ``core_clk``
     - SS
     - 16,758
     - 286.3 ps
     - 277.6 to 290.7 ps
     - 13.1 ps
     - 287.5 to 293.5 ps
   * - ``core_clk``
     - FF
     - 16,758
     - 170.0 ps
     - 163.3 to 177.3 ps
     - 14.0 ps
     - 168.8 to 177.7 ps
   * - ``hclk``
     - SS
     - 145
     - 102.2 ps
     - 100.8 to 103.9 ps
     - 3.1 ps
     -
   * - ``hclk``
     - FF
     - 145
     - 56.3 ps
     - 54.8 to 58.5 ps
     - 3.6 ps
     -

``core_clk`` also reaches five clock gates (one for each engine, the readout and the fit) at 105.3 to 153.2 ps at SS. ``hresetn``'s recovery slack is +1,055.1 ps at SS and its removal slack +98.9 ps at SS and +42.4 ps at FF; ``core_rst_n`` meets its bound of one ``core_clk`` period with +88.2 ps at SS (``make e3-reset-paths`` on the flow's extraction). The resets, their low times and the port budgets are those of release 1.2 in the tables above, which the derivative shares through the same committed SDCs.

Speed grade line_monitor_1g5
============================

The speed grade ``line_monitor_1g5`` is release 1.2 at a ``core_clk`` period of 666 ps, 1.50 GHz at SS (1.50 GHz speed grade specification). Its ports, their functions, the register map, ID (0x4C4D0204, as release 1.2), interrupts, resets and scan ports are release 1.2's, and so are its outline, keep-out, pins and macro places: it drops into release 1.2's place in the top's floorplan, and ``make 1g5-floorplan-match`` holds its DEF to release 1.2's DEF and abstract. Its layout is new, so a top that takes it re-balances its clocks, re-times the links against the budgets below and generates its scan patterns again. The figures below come from the grade's first full pass (run record 1g5_route_1) and its recorded sign-off run (1g5_signoff_1). The grade's views are not written yet.

What differs from release 1.2
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Speed grade
   * - ``core_clk``
     - 714 ps
     - 666 ps
   * - symbol link budget, in / out
     - 290 / 300 ps
     - 271 / 280 ps
   * - label link budget, in / out
     - 390 / 370 ps
     - 364 / 346 ps
   * - dither input budget
     - 320 ps
     - 299 ps
   * - crossing and ``core_rst_n`` bounds
     - 714 ps
     - 666 ps
   * - ``core_clk`` register mean at SS / FF
     - 271.3 / 166.2 ps
     - 274.0 / 166.0 ps
   * - ``hclk`` register mean at SS / FF
     - 117.4 / 73.2 ps
     - 114.8 / 71.3 ps
   * - scan chains
     - 15 of 1,178 flops on ``core_clk``, 140 on ``hclk``, all true at the output
     - the same lengths on a new order, all true at the output
   * - power at TT on the workload, of which the macros' assumed power
     - 75.6 mW, 58.1 mW
     - 81.5 mW, 62.9 mW
   * - static IR drop at release 1.2's feed points
     - 1.12%
     - 1.22% (VDD), 1.13% (VSS)
   * - SLVT share of instances
     - 0%
     - 11.53%

The AHB-Lite, ``irq`` and ``hresetn`` budgets (1.1 ns on ``hclk``), the scan budgets, the uncertainty and the derates are release 1.2's. The budgets count from the mean arrival of each clock at the grade's registers, so the top balances its ``core_clk`` to the grade's 274.0 ps at SS and 166.0 ps at FF. The label link's budget assumes that the top's long wire from the FEC decoder fits its share of the shorter period as it did at 714 ps.

Clocks and resets
-----------------

Latency of the rising edge from the clock port to each sink, midway between early and late arrival, on the routed and extracted block (``make 1g5-clock-insertion``, one corner a session).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Register sinks
     - Register mean
     - Registers, min to max
     - Skew, registers
     - SRAM clock pins
   * - ``core_clk``
     - SS
     - 17,674
     - 274.0 ps
     - 267.6 to 280.9 ps
     - 13.2 ps
     - 272.9 to 283.2 ps
   * - ``core_clk``
     - FF
     - 17,674
     - 166.0 ps
     - 160.8 to 175.8 ps
     - 15.0 ps
     - 163.4 to 174.3 ps
   * - ``hclk``
     - SS
     - 145
     - 114.8 ps
     - 112.7 to 116.3 ps
     - 3.6 ps
     -
   * - ``hclk``
     - FF
     - 145
     - 71.3 ps
     - 70.0 to 72.6 ps
     - 2.6 ps
     -

``core_clk`` also reaches six clock gates at 98.1 to 127.8 ps at SS. ``hresetn``'s recovery slack is +1,056.1 ps at SS and its removal slack +78.9 ps at SS and +31.2 ps at FF; ``core_rst_n`` meets its bound of one ``core_clk`` period, 666 ps, with +100.8 ps at SS (``make 1g5-reset-paths`` on the flow's extraction). Every synchronizer's first stage keeps at least 524.2 ps at SS to resolve on ``core_clk`` and 2,218.0 ps on ``hclk`` (``make 1g5-sync-resolution``).

Scan
----

The chains are stitched by location on the grade's own placement, so their order differs from release 1.2's while their lengths are the same: chains 0 to 14 of 1,178 flops each on ``core_clk`` and chain 15 of 140 flops on ``hclk``, each with a true output after a flush through the whole chain (``make 1g5-scan-shift``, 17,810 flops). The top generates its patterns again for the grade.
