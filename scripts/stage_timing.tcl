define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
set scan_enable_free 1
# the four-engine block's functional constraints unless TIMING_SDC names a product's own
if {[info exists ::env(TIMING_SDC)]} {
    source $::env(TIMING_SDC)
} else {
    source $::env(PROJECT_DIR)/constraints/line_monitor.sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF_FILE)
    }
} else {
    estimate_parasitics -placement
}

set report $::env(REPORT_FILE)
set out [open $report w]
close $out
foreach corner {slow fast} {
    foreach check {max min} {
        report_checks -path_delay $check -corner $corner -group_path_count 40 -endpoint_path_count 1 \
            -fields {fanout cap slew input_pins} -digits 1 >> $report
    }
    report_clock_skew -setup -corner $corner -digits 1 >> $report
    report_clock_skew -hold -corner $corner -digits 1 >> $report
}
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# clock latency at the SRAMs
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -from [get_pins -hierarchical {*u_macro/rclk *u_ram/clk}] \
        -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint -format full_clock -digits 1 > $report.$corner.macros
}
