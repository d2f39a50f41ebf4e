# times in ps, capacitance in fF
# Functional constraints as synthesis reads them.
source [file join [file dirname [info script]] line_monitor.sdc]

# Functional mode holds test_mode at 0 (case analysis above), so each reset synchronizer's bypass mux passes its second
# stage, and a reset pin reaches flops only at their asynchronous clear pins, through buffers alone: the synchronizer's
# own two stages, and for hresetn the AHB-Lite response and held-transfer flops. Static timing propagates the case value
# through the mux. Synthesis takes a case value only as a cut at the port itself: it timed the test-mode path from
# hresetn through the mux into the synchronous resets of the bus domain against the 714 ps crossing bound that those
# flops' data pins also carry, found it out of reach at the 1.1 ns bus budget, and relaxed its aim for core_clk.
# Synthesis builds no logic on the functional paths of either pin, so it is told that the pins start none. The layout
# flow and sign-off read the functional constraints alone and time recovery and removal at the clear pins; the
# reset-paths check shows on the routed layout that no functional path from either pin ends anywhere else.
set_false_path -from [get_ports hresetn]
set_false_path -from [get_ports core_rst_n]
