# times in ps, capacitance in fF
# Functional constraints as synthesis reads them.
source [file join [file dirname [info script]] line_monitor_1g5.sdc]

# Functional mode holds test_mode at 0, so each reset synchronizer's bypass mux passes its second stage. Synthesis
# takes a case value only as a cut at the port itself: it timed hresetn through the mux into the synchronous resets of
# the bus domain against the 666 ps crossing bound that those flops' data pins also carry, found the path out of reach
# at the 1.1 ns bus budget and relaxed its aim for core_clk. Neither pin can change a flop through the mux in this
# mode, so synthesis is told that they start no path. The layout flow and sign-off read the functional constraints
# alone and time every path from both pins; the reset-paths report gives their slack on the routed layout.
set_false_path -from [get_ports hresetn]
set_false_path -from [get_ports core_rst_n]
