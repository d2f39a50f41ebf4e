define_corners $::env(CORNER)
foreach lib $::env(LIB_FILES) {
    read_liberty -corner $::env(CORNER) $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner $::env(CORNER) $::env(SPEF_FILE)

# worst path through each output of the patch's spares
set out [open $::env(REPORT_FILE) w]
foreach spare $::env(SPARES) {
    set pins [get_pins -of_objects [get_cells $spare] -filter "direction == output"]
    foreach check {max min} {
        set paths [find_timing_paths -through $pins -path_delay $check -corner $::env(CORNER)]
        if { [llength $paths] == 0 } {
            puts $out [format "%-6s %-6s %-4s %-22s %10s  %s  %s" $::env(MODE) $::env(CORNER) $check $spare untimed - -]
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set startpoint [get_full_name [get_property $path startpoint]]
        set endpoint [get_full_name [get_property $path endpoint]]
        puts $out [format "%-6s %-6s %-4s %-22s %10.1f  %s  %s" $::env(MODE) $::env(CORNER) $check $spare $slack \
            $startpoint $endpoint]
    }
}
close $out
