=================
Integration notes
=================

``line_monitor`` is one hard block of 236.52 x 147.96 um on ASAP7, with 18 SRAM macros, signal routing on M2 to M7 and its supply pins on M7. It runs ``core_clk`` at 1.40 GHz and ``hclk`` at 400 MHz, both at the SS corner. These notes describe release 1.5, the layout of run record route_11 on the RTL of commit 5eeb360, whose tag table keeps a count of older held bursts for each tag in place of the four phase records of release 1.4. It implements interface revision 2 (line monitor interface, "Interface revision 2"), and its ID reads 0x4C4D0204. Its outline, keep-out, pins, pin order, macro places, power grid and feed points are those of releases 1.2 to 1.4, so it takes the place of release 1.4 in the top's floorplan. Its layout is its own from synthesis, so a top that takes it balances its clocks to the insertion delays below, times the links again and generates its scan patterns again. The figures come from the checks of that layout named in each section, and those of sign-off from its sign-off run (run record signoff_9). The behaviour at the ports is specified in the line monitor interface, and the design itself in the line monitor design specification. The three-engine derivative, release e3 1.2, and the 1.50 GHz speed grade are described in their own sections at the end.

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

Port budgets count from the mean clock arrival at the block's registers, so the top must add the block's insertion delay to its own clock arrival at the clock pin when it balances the links. The table gives the latency of the rising edge from the clock port to each sink, midway between its early and late arrival, on the routed block with its hand-off SPEF (``make clock-insertion``, one corner a session, report ``build/checks/clock_insertion.rpt``). The registers' mean is the figure that the port budgets count from.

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
     - 18,135
     - 266.4 ps
     - 259.8 to 272.8 ps
     - 13.1 ps
     - 263.9 to 272.2 ps
   * - ``core_clk``
     - FF
     - 18,135
     - 160.5 ps
     - 155.0 to 166.1 ps
     - 11.1 ps
     - 156.3 to 163.0 ps
   * - ``hclk``
     - SS
     - 145
     - 111.5 ps
     - 109.4 to 112.5 ps
     - 3.1 ps
     -
   * - ``hclk``
     - FF
     - 145
     - 69.6 ps
     - 67.3 to 70.6 ps
     - 3.3 ps
     -

``core_clk`` reaches 34 SRAM clock pins and 6 clock gates (one for each engine, the readout and the fit) besides its registers. The clock gates sit early in the tree, at 89.2 to 123.1 ps at SS and 57.8 to 77.3 ps at FF, and they set the skew over all sinks, 183.6 ps at SS and 108.3 ps at FF. The two clocks are asynchronous and every crossing between them goes through a two-flop synchronizer. In scan shift both clocks run at 100 MHz.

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

``hresetn`` clears the AHB-Lite response and held-transfer flops directly and the rest of the bus domain through its synchronizer, so its release is timed as a bus input. On the routed block with its hand-off SPEF the recovery slack of ``hresetn`` is +1,070.6 ps at SS and its removal slack +79.7 ps at SS and +29.6 ps at FF, and ``core_rst_n`` meets its bound of one ``core_clk`` period with +168.5 ps at SS (``make reset-paths``, report ``build/checks/reset_paths.rpt``). What each reset clears is given in the Resets section of the line monitor interface. In test mode the reset pins pass straight through the synchronizers.

Port budgets
============

The block is timed against these external budgets, counted from the mean clock arrival at its registers. Inputs are driven by a BUFx2_ASAP7_75t_R and every output sees 5 fF.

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

Scan is full. Every flop is on a chain except the nine flops with an asynchronous reset, because the kit's scan flops have none: the two stages of each reset synchronizer, ``sym_ready``, ``lbl_ready``, and the AHB-Lite ``hreadyout``, ``hresp`` and held-transfer flops. The 176 spare flops of the spare groups are on no chain, and their clock and scan enable pins are tied low with their other inputs.

The chains are stitched after global placement. Each clock's flops are taken a clock gate's branch at a time, the branches from west to east, and cut into balanced chains, so a chain passes from one gated branch of the tree to another only where a branch ends. Links between gated branches mostly needed hold buffers at the fast corner, and this order took the hold cells of the layout from 3,111 to 1,300 (run record route_11).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Output
   * - 1, 2, 4 to 6, 8 to 10 and 12 to 14
     - ``core_clk``
     - 1,209 flops each
     - ``scan_out`` of the same index, inverted
   * - 0, 3, 7 and 11
     - ``core_clk``
     - 1,208 flops each
     - ``scan_out`` of the same index, true
   * - 15
     - ``hclk``
     - 140 flops
     - ``scan_out[15]``, true

The kit's scan flop has only an inverting output, so the output polarity given is that of a flush through the whole chain. ``test_mode`` must be 1 for the whole test, because it opens every clock gate and passes the reset pins through the synchronizers. ``scan_en`` at 1 shifts and at 0 captures. Both are held at 0 in functional mode. Each chain shifts on its own clock at up to 100 MHz. ``make scan-shift`` flushes every chain of the final netlist, 18,271 flops in all (report ``build/checks/scan_shift.log``).

Power grid
==========

The block's supply pins are its M7 straps, VDD and VSS alternating, 0.544 um wide at a 10.8 um pitch for each net, running north to south over the whole height except above the keep-out. M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch lie below them. The top is expected to cross the M7 straps with M8 straps at a 21.6 um pitch for each net, VDD at 5.4 um and VSS at 16.2 um above the block's south edge and every 21.6 um from there, and to join them with vias where they cross. The sign-off IR drop analysis feeds each net at exactly those crossings (146 for each net). On the workload the block draws 76.11 mW at TT, of which 58.07 mW are the macros' assumed power, and its own static drop is 1.12% of VDD and 1.07% of VSS (run record signoff_9).

Keep-out
========

The square at the north-west corner of the block, 37.26 um on a side, is kept free for the line's process and thermal monitor. The block has no cells, pins, routing or power in it on any layer, and the abstract has no obstruction there. The top places the monitor in the square and reaches it from its north and west edges, which are the die edges, on any layer, and from above on M8 and M9.

Memories
========

The block holds 16 ``fakeregfile_64x64`` and 2 ``fakeram_256x64`` macros. Their timing comes from the kit's typical-only abstract views and is derated by 10%. Their power is the specification's assumption of 3 mW for each 64 x 64 macro and 5 mW for each 256 x 64 macro. Both are estimates, not characterized figures. The withdrawn ``fakeregfile_128x64`` appears in no netlist, DEF or GDS of the block.

Views
=====

``make views`` collects the hand-off views in ``build/views``. Every view is taken from the final database of the layout flow and its extraction, so all of them describe one layout, that of run record route_11. The target fails if any of the checks below fails, and its reports stay in ``build/views/work``.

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

The repair on the routed database may use SLVT cells, and the layout of release 1.5 holds 96 of them, 0.09% of its instances (run record route_11). A top that times the block's netlist must therefore read the kit's SLVT Liberty files of each corner and its SLVT LEF beside the RVT and LVT ones. Every session of ``make views`` and of ``make e3-views`` reads them.

The abstract is written by the layout tool from the layout's own shapes, grown until they merge. M1 to M7 are therefore closed over the block except along the die edge, where the pins lie, and over the keep-out. Whole-layer obstructions would cover the keep-out as well, so they are not used. The keep-out holds no pin and no obstruction on any layer, and the top can place the monitor there and route to it on M1 to M7. VDD (``USE POWER``) and VSS (``USE GROUND``) are pins on every M7 strap of the routed block. Nothing lies on M8 or M9. ``scripts/check_abstract.py`` holds the abstract to the routed DEF: every port as a pin on the same side of the die and on the same layer, the outline, the keep-out, the straps of both supplies and the two top layers.

The kit's ``fakeregfile_64x64`` and ``fakeram_256x64`` views have no layout, and the GDS merge is allowed to leave them empty. The GDS therefore holds the 18 macro instances as references to empty cells of those names, and of the macros it holds nothing but the block's wiring above them. The GDS check confirms that every other cell has a layout and that the GDS places as many macros as the netlist holds.

Each timing model is written in a session with its own corner alone, because with both corners loaded the fast model can take the slow corner's clock-to-output. It is written from the functional SDC without ``set_driving_cell``, which would add the clock port's driver to every arc, and with ``scan_en`` free, so that it also carries the scan paths. Exceptions that name a ``-to`` or ``-through`` point are left out of the models, which can make them tighter than the block. The model check holds every clock-to-output arc of the fast model below the same arc of the slow one.

Every arc through a macro rests on the kit's typical-only macro views with the 10% derate that the SDC sets on them. The models carry no power. Slacks through the macros are therefore estimates, as are the block's power and IR drop, which count each ``fakeregfile_64x64`` at 3 mW and each ``fakeram_256x64`` at 5 mW as the specification assumes (58 mW in all). A comment at the head of each model says so.

The derivative's views are written by ``make e3-views`` from its final layout into ``build/e3/views``, with the same files and checks, each named for its top (``line_monitor_e3.gds``, ``line_monitor_e3.lef``, ``line_monitor_e3_slow.lib`` and so on). Its keep-out is 35.10 um, and the comment of its models counts 12 ``fakeregfile_64x64`` and 2 ``fakeram_256x64``, 46 mW in all. The target is given the macro counts, and it stops if they differ from those of the database. The derivative's figures in this section come from the views and SPEF spread that the release run of ``make signoff`` wrote for release e3 1.2 (run record signoff_9, "Release run").

ASAP7 has one set of extraction rules. The one SPEF therefore serves the SS, TT and FF corners, as in sign-off, which times all three on a single extraction.

The SPEF is the layout tool's own extraction, while sign-off extracts the layout again with OpenROAD. ``make spef-spread`` for release 1.5 and ``make e3-spef-spread`` for the derivative time every port path of the final layout as sign-off times it, under the functional SDC, one corner a session, once on the hand-off SPEF and once on the SPEF that the product's sign-off run wrote (``parasitics/SS.spef`` and ``FF.spef`` in its folder). Each session takes the reference register nearest the mean on its own extraction, as sign-off does. The targets report the difference by port group for setup at SS and hold at FF, in ``build/checks/spef_spread.rpt`` and ``build/e3/spef_spread.rpt``. A target fails if either SPEF is missing or if the sign-off run read a DEF other than the layout's.

The table gives the hand-off SPEF's slack less sign-off's for single port paths, so that a positive figure marks a path that the hand-off SPEF times better. Release 1.5 is compared with its sign-off run (``build/signoff/line_monitor``, run record signoff_9), and release e3 1.2 with its own (run record e3_signoff_4). The groups hold 1,143 path ends in all for each product.

.. list-table::
   :header-rows: 1

   * - Port group
     - 1.5, setup at SS
     - 1.5, hold at FF
     - e3 1.2, setup at SS
     - e3 1.2, hold at FF
   * - AHB-Lite inputs and ``hresetn``
     - -10.80 to +7.50 ps
     - -3.31 to +3.70 ps
     - -12.68 to +3.27 ps
     - -1.50 to +4.63 ps
   * - AHB-Lite outputs and ``irq``
     - -9.07 to +1.20 ps
     - -0.40 to +3.47 ps
     - -7.25 to +5.79 ps
     - -2.09 to +2.73 ps
   * - ``sym_`` and ``lbl_`` inputs, ``dither_phase``
     - -2.12 to +10.37 ps
     - -2.69 to +3.14 ps
     - -16.87 to +5.71 ps
     - -2.18 to +7.69 ps
   * - ``sym_ready``, ``lbl_ready``
     - -6.70 to -3.85 ps
     - -0.19 to +1.19 ps
     - -2.73 to -0.34 ps
     - -0.45 to +1.33 ps
   * - ``scan_in[15:0]``
     - -4.47 to +2.66 ps
     - +0.39 to +2.56 ps
     - -6.64 to +1.62 ps
     - -0.84 to +2.71 ps
   * - ``scan_out[15:0]``
     - -8.05 to -0.42 ps
     - -0.91 to +2.08 ps
     - -5.25 to +1.44 ps
     - -0.49 to +2.94 ps

A top that times the block on the hand-off SPEF should leave that margin, 10.4 ps in setup and 3.7 ps in hold for release 1.5, and 5.8 ps in setup and 7.7 ps in hold for release e3 1.2. The view SDCs are compared with the committed SDC on one extraction at a time, so the figures below leave the extraction out.

The committed SDCs count their port budgets from the clock pin of the register nearest the mean clock arrival, which the sign-off command's SDC helper finds on the built tree. Sign-off times each corner in a session of its own, so it takes the register nearest the mean at that corner. The view SDCs are the committed text with the helper resolved once, on the final database and SPEF with the slow, typical and fast corners loaded, which gives the register nearest the mean at all three corners. Each ``set_input_delay`` and ``set_output_delay`` carries a literal ``-clock CLOCK -reference_pin [get_pins {PIN}]``, and the view SDCs read no other file. The reader must propagate the clocks. In the functional mode ``scan_en`` is held at 0, as at the top. Both modes use the same reference registers, given below for release 1.5 with the arrival midway between early and late at each corner (``work/func_margins.rpt``).

.. list-table::
   :header-rows: 1

   * - Clock
     - View reference, SS / TT / FF
     - Sign-off's register at SS, TT and FF
   * - ``core_clk``
     - ``u_readout.u_tree.out_part[95]$_DFFE_PP_``, 266.4 / 198.7 / 160.5 ps
     - ``u_core_regs.prior_var_c[12]``, ``g_engine[3].u_engine.u_penalty.entry[15]``, ``g_engine[2].u_engine.u_penalty.index[30]``
   * - ``hclk``
     - ``u_ahb.core_pending$_SDFF_PP0_``, 111.6 / 84.7 / 69.6 ps
     - ``u_ahb.toggle_delayed[0]``, ``u_ahb.br_wdata[28]``, ``u_ahb.u_event_sync.q[3]``

OpenSTA gives a port path no clock reconvergence credit between the reference register and the port register. A port path's setup slack therefore moves one for one with the late arrival at the reference register and its hold slack with the early arrival, for inputs and outputs alike, since a later reference delays an input's data and an output's required time. The register nearest the mean at all three corners can still arrive a little earlier or later than the one that sign-off takes at a corner, so the view SDCs carry margins. The views target times the committed SDC as sign-off times it, one corner a session, and reads the early and late arrival at the register of each such session and at the view's register. Each ``-max`` and ``-min`` delay of a clock then moves the pessimistic way by the largest gap at any corner that would otherwise make that kind of port path time better in the view, and a comment in the view SDC gives the margins, which ``work/MODE_margins.rpt`` derives.

.. list-table::
   :header-rows: 1

   * - Product
     - Clock
     - Input ``-max``
     - Output ``-max``
     - Input ``-min``
     - Output ``-min``
   * - 1.5
     - ``core_clk``
     - 0
     - +2.61 ps
     - 0
     - -2.66 ps
   * - 1.5
     - ``hclk``
     - +0.13 ps
     - +0.10 ps
     - -0.14 ps
     - -0.15 ps
   * - e3 1.2
     - ``core_clk``
     - +0.28 ps
     - +1.49 ps
     - -0.30 ps
     - -1.30 ps
   * - e3 1.2
     - ``hclk``
     - +0.05 ps
     - +0.04 ps
     - -0.04 ps
     - -0.02 ps

The margins are the same in both modes (``work/func_margins.rpt`` and ``work/shift_margins.rpt``). At every corner the register that sign-off takes for ``core_clk`` on release 1.5 arrives later early and earlier late than the view's ``u_readout.u_tree.out_part[95]``, so only the outputs need a margin on that clock. It comes from the session at SS, whose register ``u_core_regs.prior_var_c[12]`` arrives 2.65 ps later early and 2.60 ps earlier late. Release e3 1.2's ``core_clk`` margins come from its sessions at SS, TT and FF against the view's ``u_fit.u_sequencer.u_fma.s3_sum[43]``, the largest from its session at TT, whose register ``u_core_regs.power_latched[12]`` arrives 1.30 ps later early and 1.49 ps earlier late (``build/e3/views/work/func_margins.rpt``).

View SDCs against sign-off
--------------------------

The views check below times each view SDC as sign-off times it, on the flow's extraction, against the committed SDC. A comparison of the view SDCs with sign-off's own extraction and slacks was made for release 1.2's views and has not been made for those of releases 1.3 to 1.5, so a top that times the block on sign-off's extraction should allow the hand-off SPEF's spread above.

Each view SDC is checked in three ways, and the target fails if any check fails. A copy of the view SDC on the helper's registers without margins is read in a fresh layout-tool session with the view netlist, the SPEF and the kit's LEF and Liberty files alone, in which a ``source`` command stops the session, and the committed SDC is read in a session with the same inputs. The port delays, and the worst setup and hold slack at each corner over all paths and over the port paths, must agree exactly between the two, and the view SDC may differ from the copy only by margins the pessimistic way. Then the view SDC is timed as sign-off times it, on the final DEF and SPEF, one corner a session, beside the committed SDC's sessions, which hold the SE pins of the clock gates at 0 ahead of the SDC so that its helper sees the gated registers as sign-off does. Both must time the same port path ends, and no port path of the view may time more than 1 ps better than that of the committed SDC at any corner, in setup or hold. ``work/MODE_compare.rpt`` lists the committed SDC's slack less the view's by port group, corner and check. On release 1.5 the least margin of the committed SDC's slack over the view's is +0.00 ps at the report's two decimals at SS and TT and +0.01 ps at FF, in both modes, over 2,286 port path ends in the functional mode and 16,111 in scan shift (``work/func_compare.rpt`` and ``work/shift_compare.rpt``). Release e3 1.2's view SDCs passed the same checks, and no port path of either mode times more than 1 ps better in the view than in the committed SDC at any corner, with a least margin of +0.00 ps, over 2,286 port path ends in the functional mode and 15,857 in scan shift. Last, OpenSTA 3.1.0 reads the view SDC alone with the view netlist, the SPEF and the Liberty files of the three corners, with the clocks propagated. Every reference pin must see a rising edge of its clock at every corner, and every path that OpenSTA finds from an input or to an output with a delay must be clocked by that delay's clock there. Its log is ``work/MODE_port_delays.log``.

OpenSTA ignores the ICG's unconditional CLK to GCLK arc whenever one of the cell's conditional arcs is enabled, and with SE at 1 the enabled one is a falling arc alone. In the scan shift mode every register behind a clock gate would therefore have no clock in OpenSTA, among them the ``core_clk`` reference register and 26 of the 30 end flops of chains 0 to 14 (all but the four in the capture and the core registers, which hang on the ungated root), although the layout tool and sign-off time them. The shift view SDC ends with ``set_case_analysis 0`` on the SE pin of every clock gate on the tree that the mode holds open (the six ``core_clk`` gates), with ENA left free. No condition of the cell is then known to hold, and OpenSTA times the unconditional arc, which is the cell's only rising arc. The registers behind the gates then see the latency of the routed block. OpenSTA warns that these values differ from the value propagated to SE, and the warning is expected. The functional view needs no such line, because ``scan_en`` is held at 0 there. The OpenSTA check fails for a port with a delay whose paths are all unconstrained or whose registers have no clock edge, and only a port that no register reads or that case analysis holds may have no timed path.

The technology set-up makes a run-time copy of the kit without the views of the withdrawn ``fakeregfile_128x64``. A copy of the final netlist with one histogram macro renamed to ``fakeregfile_128x64`` failed to link against that copy, because the layout tool found no master of that name.

Spare cells
===========

Release 1.5 carries 88 spare groups over the standard-cell area, so that a later functional fix can be made in metal alone. The layout flow places them on the repaired routed database ahead of the final stage by the rules of the design specification ("Spare cells"), and the router joins their ties in place. ``make spare-check`` finds all 88 groups complete, 2,200 spare cells and 352 ties, and every standard cell within 19.57 um of a spare cell against the 22 um allowed (report ``build/checks/spares.rpt``).

Every group contains the same 29 cells: 4 INVx2, 2 BUFx2, 3 NAND2x1, 3 NOR2x1, 2 AOI22x1, 2 OAI22x1, 2 XOR2x1, 2 AO22x1, 2 SDFHx1, 1 ICGx1, 1 TIEHIx1 and 1 TIELOx1 as spares, and 4 TIELOx1 that tie the spare inputs. A spare cell in group NN is named ``spare_gNN_KIND_K`` (for example ``spare_g07_nand2_1``), and its inputs lie on the tie nets ``spare_gNN_lo_0`` to ``spare_gNN_lo_3``, driven by ``spare_gNN_tie_0`` to ``spare_gNN_tie_3``. The clock pins of the spare flops and clock gates are on those nets too. Every spare output is open. A metal fix disconnects the inputs that it needs from their tie net and routes them, and a spare flop used in a fix must be connected to the clock tree's nearest leaf net, which changes the tree. Spare cells and tie nets are marked don't-touch in the database, so that later repair steps leave them alone.

The table gives each group's extent and tie nets. No fix uses a spare cell in release 1.5.

.. include:: spare_groups.rst

Release e3 1.2
==============

Release e3 1.2 is ``line_monitor_e3``, the three-engine derivative (three-engine line monitor specification), which a top can take in place of release 1.5 where a burst every 1,024/3 cycles serves. It is built from the RTL of release 1.5 at ENGINES = 3 (three-engine line monitor specification, "Source"), so its capture is release 1.5's, the framing clear and the tag table's count included. Its ports, their functions, the port budgets, the resets, the scan ports, the register map and the interrupts are those of release 1.5 too, but ID reads 0x4C4D0203, and the sections above otherwise describe the four-engine block. It is one hard block of 224.64 x 140.40 um (31,539.5 um2) with 14 SRAM macros, signal routing on M2 to M7 and its supply pins on M7, and runs ``core_clk`` at 1.40 GHz and ``hclk`` at 400 MHz at SS. Its outline and keep-out are those of release e3 1.0. The figures below come from its layout (run record e3_route_7), the checks named with them and its sign-off run (run record e3_signoff_4). ``make e3-views`` writes its views into ``build/e3/views``, with the files and checks of the Views section, named ``line_monitor_e3.*``.

What differs from release 1.5
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release e3 1.2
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
     - 76.11 mW, 58.07 mW
     - 59.21 mW, 46.05 mW
   * - static IR drop at the feed points below
     - 1.12% (VDD), 1.07% (VSS)
     - 1.06% (VDD), 1.10% (VSS)
   * - ``core_clk`` register mean at SS / FF
     - 266.4 / 160.5 ps
     - 263.5 / 160.8 ps
   * - scan chains
     - 4 of 1,208 and 11 of 1,209 flops on ``core_clk``, 140 on ``hclk``
     - 5 of 1,147 and 10 of 1,148 flops on ``core_clk``, 140 on ``hclk``
   * - SLVT cells
     - 96
     - none
   * - ID
     - 0x4C4D0204
     - 0x4C4D0203

Pins
----

Every pin lies on the die edge, on the same edges and layers as in release 1.5, but at other places and in another order within each group, since the pin placer orders a group by the logic behind it. They were placed again for the new netlist, so they are not at release e3 1.1's places either. The DEF and the abstract give each pin's place, and the spans below are taken from the routed DEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span from the south-west corner
   * - west
     - M4
     - symbol link
     - y = 2.0 to 71.9 um, below the keep-out
   * - north
     - M5
     - label link
     - x = 74.6 to 77.1 um, east of the keep-out
   * - east
     - M4
     - ``hclk``, ``hresetn``, AHB-Lite, ``irq``, ``dither_phase``
     - y = 74.1 to 99.9 um; the unread ``hburst[1:0]`` at y = 0.8 to 0.9 um, ``hburst[2]``, ``hprot[3:0]`` and ``htrans[0]`` at y = 139.1 to 139.6 um
   * - south
     - M5
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - x = 2.7 to 222.6 um

Keep-out, macros and power
--------------------------

The square at the north-west corner, 35.10 um on a side, holds no cell, pin, routing or power on any layer, and the abstract has no obstruction there. The top reaches the monitor as for release 1.5. The 12 ``fakeregfile_64x64`` macros (four for each engine) and the two ``fakeram_256x64`` capture buffers are estimates as in release 1.5, with typical-only timing under a 10% derate and 3 and 5 mW each as the specification assumes (46 mW in all). The supply straps are those of release 1.5, M7 straps of VDD and VSS 0.544 um wide at a 10.8 um pitch for each net, over the whole height except above the keep-out. The top's M8 straps are expected at a 21.6 um pitch for each net, VDD at 5.4 um and VSS at 16.2 um above the south edge, and sign-off's IR drop analysis feeds the block where they cross the M7 straps, at 141 points on VDD and 123 on VSS (``signoff/line_monitor_e3.sources.toml``, checked against the routed straps by ``make e3-routed-check``).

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
     - 17,219
     - 263.5 ps
     - 258.0 to 270.9 ps
     - 12.9 ps
     - 264.0 to 271.2 ps
   * - ``core_clk``
     - FF
     - 17,219
     - 160.8 ps
     - 155.1 to 166.9 ps
     - 11.8 ps
     - 160.4 to 166.2 ps
   * - ``hclk``
     - SS
     - 145
     - 92.3 ps
     - 91.4 to 93.4 ps
     - 2.0 ps
     -
   * - ``hclk``
     - FF
     - 145
     - 52.4 ps
     - 51.2 to 53.5 ps
     - 2.3 ps
     -

``core_clk`` also reaches five clock gates (one for each engine, the readout and the fit) at 92.0 to 131.2 ps at SS and 60.4 to 83.2 ps at FF (``make e3-clock-insertion``, report ``build/checks/h2_e3_clock_insertion.rpt``). ``hresetn``'s recovery slack is +1,029.0 ps at SS and its removal slack +58.4 ps at SS and +22.3 ps at FF, and ``core_rst_n`` meets its bound of one ``core_clk`` period with +88.8 ps at SS (``make e3-reset-paths`` on the flow's extraction, report ``build/checks/h2_e3_reset_paths.rpt``). The resets, their low times and the port budgets are those of release 1.5 in the tables above, which the derivative shares through the same committed SDCs.

Scan and spare cells
--------------------

The chains are stitched a clock gate's branch at a time, as in release 1.5. Chains 0, 3, 6, 9 and 12 hold 1,147 flops each and the other ten ``core_clk`` chains 1,148, and chain 15 holds 140 flops on ``hclk``. After a flush through the whole chain the outputs of chains 0, 3, 6, 9 and 12 are inverted and every other output is true (``make e3-scan-shift``, 17,355 flops, report ``build/e3/checks/scan_shift.log``). The derivative carries 77 spare groups of the cells given in the Spare cells section, placed by its own flow, and its 154 spare flops are on no chain. ``make e3-spare-check`` finds all 77 groups complete, 1,925 spare cells and 308 ties, and every standard cell within 19.21 um of a spare cell against the 23.4 um allowed (report ``build/e3/checks/spares.rpt``).

Speed grade line_monitor_1g5
============================

The speed grade ``line_monitor_1g5`` is the four-engine block at a ``core_clk`` period of 666 ps, 1.50 GHz at SS (1.50 GHz speed grade specification). It is built from the RTL of release 1.5, with the grade's prefix sums in the engines' sweep. Its ports, their functions, the register map, ID (0x4C4D0204), interrupts, resets and scan ports are those of release 1.5, and so are its outline, keep-out, pins and macro places, so it drops into the same place in the top's floorplan. ``make 1g5-floorplan-match`` and ``make 1g5-abstract-match`` hold its DEF to release 1.5's DEF and abstract (15 and 11 items passed, reports ``build/1g5/checks/match_final.rpt`` and ``abstract_final.rpt``). Its layout is new, so a top that takes it re-balances its clocks, re-times the links against the budgets below and generates its scan patterns again. The figures below come from the grade's fourth full pass (run record 1g5_route_4) and the checks named with them. The grade's views are not written yet.

What differs from release 1.5
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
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
     - 266.4 / 160.5 ps
     - 269.3 / 165.3 ps
   * - ``hclk`` register mean at SS / FF
     - 111.5 / 69.6 ps
     - 108.3 / 65.8 ps
   * - scan chains
     - 4 of 1,208 and 11 of 1,209 flops on ``core_clk``, 140 on ``hclk``
     - the same lengths, stitched on the grade's own placement
   * - power at TT on the workload, of which the macros' assumed power
     - 76.11 mW, 58.07 mW
     - 82.32 mW, 62.89 mW (1g5_signoff_4)
   * - static IR drop at the feed points of the Power grid section
     - 1.12% (VDD), 1.07% (VSS)
     - 1.24% (VDD) and 1.13% (VSS) (1g5_signoff_4)
   * - SLVT share of instances
     - 0.09% (96 cells)
     - 9.67%

The AHB-Lite, ``irq`` and ``hresetn`` budgets (1.1 ns on ``hclk``), the scan budgets, the uncertainty and the derates are those of release 1.5. The budgets count from the mean arrival of each clock at the grade's registers, so the top balances its ``core_clk`` to the grade's 269.3 ps at SS and 165.3 ps at FF. The label link's budget assumes that the top's long wire from the FEC decoder fits its share of the shorter period as it does at 714 ps.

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
     - 18,135
     - 269.3 ps
     - 261.1 to 278.9 ps
     - 17.8 ps
     - 264.0 to 277.1 ps
   * - ``core_clk``
     - FF
     - 18,135
     - 165.3 ps
     - 157.6 to 175.3 ps
     - 17.8 ps
     - 158.5 to 173.7 ps
   * - ``hclk``
     - SS
     - 145
     - 108.3 ps
     - 107.1 to 109.3 ps
     - 2.2 ps
     -
   * - ``hclk``
     - FF
     - 145
     - 65.8 ps
     - 64.6 to 66.7 ps
     - 2.1 ps
     -

``core_clk`` also reaches six clock gates at 90.8 to 125.1 ps at SS (report ``build/1g5/checks/clock_insertion.rpt``). ``hresetn``'s recovery slack is +1,054.4 ps at SS and its removal slack +84.1 ps at SS and +34.8 ps at FF, and ``core_rst_n`` meets its bound of one ``core_clk`` period, 666 ps, with +117.4 ps at SS (``make 1g5-reset-paths`` on the flow's extraction). Every synchronizer's first stage keeps at least 498.5 ps at SS to resolve on ``core_clk`` (``u_core_regs.u_req_sync``) and 2,237.8 ps on ``hclk`` (``u_ahb.u_core_active_sync``, ``make 1g5-sync-resolution``).

Scan
----

The chains are stitched on the grade's own placement a clock gate's branch at a time, as in release 1.5. Chains 0, 3, 7 and 11 hold 1,208 flops with a true output and the other eleven ``core_clk`` chains 1,209 with an inverted one, and chain 15 holds 140 flops on ``hclk`` with a true output, after a flush through the whole chain (``make 1g5-scan-shift``, 18,271 flops). The grade carries 82 spare groups, whose 164 spare flops are on no chain, and every standard cell lies within 20.08 um of a spare cell against the 22 um allowed (``make 1g5-spare-check``).
