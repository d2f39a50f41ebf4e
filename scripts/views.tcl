set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
set scan_enable_free 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF_FILE)

set out $::env(OUT_DIR)
write_timing_model -corner $corner -library_name line_monitor_$corner -cell_name line_monitor $out/line_monitor_$corner.lib
if {[info exists ::env(WRITE_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $out/line_monitor.lef
}
