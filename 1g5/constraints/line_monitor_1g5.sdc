# times in ps, capacitance in fF
# Functional constraints of the speed grade line_monitor_1g5: those of the four-engine block at a core_clk period of
# 666 ps. Each core_clk port budget keeps its share of the period, rounded up to the picosecond (symbol link 290 and
# 300 ps at 714 ps become 271 and 280, label link 390 and 370 become 364 and 346, dither 320 becomes 299), and the
# crossing and core_rst_n bounds count one core_clk period. The bus budgets, the scan port budgets, uncertainty and
# derates are unchanged.
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 666 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# test pins
# functional operation keeps the reset synchronizers in line and the clock gates under their enables
set_case_analysis 0 [get_ports test_mode]
# the layout flow sets scan_enable_free so that shift paths are timed and get hold repair at the functional clock
if {![info exists scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so their arcs carry 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set bus_outside [at_mean_arrival hclk]

# symbol link
set symbol_inputs [get_ports {sym_valid sym_start sym_data[*] sym_tag[*]}]
set_input_delay {*}$core_outside -max 271 $symbol_inputs
set_input_delay {*}$core_outside -min 0 $symbol_inputs
set_output_delay {*}$core_outside -max 280 [get_ports sym_ready]
set_output_delay {*}$core_outside -min 0 [get_ports sym_ready]

# label link
set label_inputs [get_ports {lbl_valid lbl_data[*] lbl_tag[*]}]
set_input_delay {*}$core_outside -max 364 $label_inputs
set_input_delay {*}$core_outside -min 0 $label_inputs
set_output_delay {*}$core_outside -max 346 [get_ports lbl_ready]
set_output_delay {*}$core_outside -min 0 [get_ports lbl_ready]

# dither phase
set_input_delay {*}$core_outside -max 299 [get_ports dither_phase]
set_input_delay {*}$core_outside -min 0 [get_ports dither_phase]

# ahb-lite
# hresetn rises synchronously to hclk and clears the AHB-Lite response and held-transfer flops directly, so its release
# is timed like every other bus input
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hrdata[*] hresp irq}]
set_input_delay {*}$bus_outside -max 1100 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 1100 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# scan ports
# chain 15 holds the hclk flops and chains 0 to 14 the core_clk flops
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 200 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 200 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$bus_outside -max 200 [get_ports {scan_in[15]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus_outside -max 200 [get_ports {scan_out[15]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[15]}]

# resets
# core_rst_n is asynchronous and reaches only its reset synchronizer, so it gets a bound and no hold check
set_max_delay 666 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# clock crossings
# bridge data, acknowledge and events are held until a two-flop synchronizer qualifies them, so each path is only bounded to one core_clk period
set_max_delay 666 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 666 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
