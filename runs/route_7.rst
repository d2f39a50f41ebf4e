=====================================
route_7: frozen RTL on the frozen outline
=====================================

The whole flow from synthesis to the hand-off views on the frozen RTL (commit 26ad384) and the outline fixed at RTL freeze, a die of 236.52 x 147.96 um (34,995 um2, core 234.36 x 145.80 um, keep-out 37.26 um). The engines sit in a U from the south-west with 6.48 um between the two macros of a column (runs/route_3.rst). Floorplan and flow settings are those of commit 37c5859; the repair stage is that of commit 0d980f3.

.. image:: route_7.png
   :width: 600

.. image:: route_7_units.png
   :width: 474

Colours of the unit map: capture orange, engines 0 to 3 blue, cyan, light and dark green, readout magenta, fit red, core registers yellow, AHB registers white, macros grey and the keep-out dark red.

Cause and fix
=============

The first whole sign-off run on this layout failed four checks. Shift-mode removal at the core reset synchronizer missed by 7.4 ps at FF::

    fail removal/shift/FF: -0.007392 ns (at least 0), core_rst_n to u_core_reset.stage1$_DFF_PN0_/RESETN; 2 of 9 endpoints miss, by 0.0118 ns in all

In shift mode the reset pin is timed as data into both stages, and the clock tree of the larger die arrives later than on route_2, so the two delay buffers of the repair stage no longer covered it. The repair stage now puts four buffers ahead of the two stages. The sdc check failed because ``hresetn`` now has a 500 ps input budget in the SDC and no port entry in the sign-off configuration gave it; the configuration now does, as the integration notes state.

The gatesim and mutants checks failed on the ``dither`` run, and the bench check passed it. The testbench was being edited while the run went on, and the three checks read three versions of it. The failing version lacked one line that paces the dither edges of its last sub-test, so its final edge met the fit, the block correctly posted an overrun, and the bench expected none. The RTL in the simulator, the RTL as synthesis reads it, the synthesized netlist and the routed netlist all gave the same cycle-by-cycle events on that version, and all pass the committed bench.

Results
=======

Sign-off's layout and timing checks on the repaired layout (``--only slack,sdc,electrical,clocks,routing,placement``, all passed):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - setup, func, SS / TT / FF
     - +5.4 ps
     - +5.4 / +112.1 / +165.1 ps
   * - hold, SS / TT / FF (both modes)
     - met
     - +29.4 / +16.1 / +8.2 ps
   * - removal, shift, FF
     - -7.4 ps
     - +15.2 ps
   * - removal of ``hresetn`` at the AHB-Lite flops, func, FF
     - met
     - +20.7 ps
   * - port skew, core_clk, SS
     -
     - 6.7 ps (at most 35.7)
   * - clock-pin slew
     -
     - 32 ps (at most 60)
   * - router violations, opens, shorts
     - 0
     - 0
   * - global-route overflow
     - 0
     - 0

The worst setup path runs from a histogram macro's read data into its engine's increment logic, so it rests on the macros' typical-only timing views and is an estimate.

The routed netlist holds 108,427 cells besides taps and fill, with SLVT at 0%. Utilization is 63.0% over the core less the keep-out and 60.6% over the whole core. The floorplan and scan check passes all 19 items on the routed DEF, every one of the 16 chains shifts bit for bit in the scan shift simulation, and the final netlist is proved equal to the synthesized one, which is proved equal to the RTL. Power on the workload is 75.75 mW, of which 58.08 mW are the macros' stated figures, and the static IR drop is 1.08% with each net fed at the 146 crossings of the top's M8 straps.

Not checked or open
===================

Power and IR drop rest on the macros' stated power and are estimates. The sign-off DRC deck ran on 72 of the die's 360 windows.
