set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB_FILE)
set scan_enable_free 1
# the four-engine block's functional constraints unless TIMING_SDC names a product's own
if {[info exists ::env(TIMING_SDC)]} {
    source $::env(TIMING_SDC)
} else {
    source $::env(PROJECT_DIR)/constraints/line_monitor.sdc
}
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_PROPAGATED)]} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set report $::env(REPORT_FILE)
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -fields {fanout cap slew input_pins} -digits 1 > $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
