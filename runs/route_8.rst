=================================================
route_8: hresetn at the bus budget, setup margin
=================================================

route_8 is the frozen RTL (26ad384, with the assertion flags of 330e73b, which leave the netlist unchanged) laid out with ``hresetn`` at the AHB-Lite input budget of 1.1 ns and with every setup repair aiming 10 ps past the clock. It is the layout of the release run.

hresetn at 1.1 ns
=================

With ``hresetn`` at 1.1 ns in the functional SDC, synthesis reported the clock as out of reach, by 134 ps in its estimate of the layout, and relaxed its aim for core_clk. Its latest path ran from ``hresetn`` through the bus reset synchronizer's bypass mux into the synchronous resets of the bus domain (to ``u_ahb.u_event_sync.stage1[1]``), which it timed against the 714 ps crossing bound that those flops' data pins also carry. The synthesis log lines are kept with the tools' log excerpts.

The path exists only in test mode, where ``test_mode`` selects the reset pin. Static timing propagates the functional mode's case value through the mux, but synthesis takes it only as a cut at the port. A false path from ``hresetn`` through the synchronizer's output net and one to every data pin both left the estimate's path in place. The synthesis constraints file therefore tells synthesis that neither reset pin starts a path, and the layout flow and sign-off read the functional constraints alone.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Estimate of the layout
     - Cells, as synthesis counts them
   * - ``hresetn`` at 500 ps (route_7)
     - clock missed by 61 ps
     - 94,905
   * - ``hresetn`` at 1.1 ns, functional constraints alone
     - missed by 134 ps, latest path from ``hresetn``
     - 92,126
   * - ``hresetn`` at 1.1 ns, synthesis constraints file
     - missed by 42 ps, latest path in the fit's dB conversion
     - 95,045

On the routed layout the reset-paths report times every path from both pins. ``hresetn`` reaches 5 clear pins (recovery +1,053.4 ps at SS, removal +77.6 ps at SS and +31.8 ps at FF) and 99 data pins of the bus domain through the mux (setup +728.1 ps at SS, hold +111.0 ps at FF).

The repair stage stopped on the first layout with the new netlist, because placement repair had put the two stages of the core reset synchronizer on nets of their own, and a buffer can only be inserted ahead of loads on one net. The stage now builds one delay chain for each net that the stages' reset pins are on.

Setup margin
============

The first routed layout of the new netlist met setup by +3.6 ps at SS in the flow's own timing, on the fit's dB conversion, with the repairs after the tree and at global route aiming at 0 ps and the repair stage at 3 ps. The worst macro path, a histogram macro's read data into the engine's sum, had +8.4 ps. Every setup repair now aims at 10 ps (``SETUP_SLACK_MARGIN`` and ``ECO_SETUP_MARGIN`` in flow/config.mk).

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at global route
     - Setup, routed (flow)
     - Setup, sign-off SS
     - Macro to flop, sign-off SS
     - Hold, sign-off FF
     - Routed cells
   * - route_7
     - 
     - 
     - +5.4 ps
     - +5.4 ps
     - +8.2 ps
     - 108,427
   * - new netlist, margins 0 and 3 ps
     - +0.3 ps
     - +3.6 ps
     - not run
     - 
     - 
     - 
   * - route_8, margins 10 ps
     - +7.9 ps
     - +11.0 ps
     - +15.7 ps
     - +18.5 ps
     - +8.6 ps
     - 107,649

Cells are counted besides taps and fill. Global-route overflow and router violations are 0, and the routed block reads 62.9% over the core less the keep-out. The sign-off figures are those of a run of its layout and timing checks on the main build (all ten passed); the release run repeats them on a clean checkout.

.. image:: route_8.png
   :width: 640
