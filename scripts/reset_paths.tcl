set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)]} {
    read_spef -corner $corner $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}

# worst slack of each check that the reset pins start, by the clock of the endpoint
set out [open $::env(REPORT_FILE) w]
set missing 0
foreach port $::env(RESET_PORTS) {
    set worst {}
    set count 0
    foreach side {max min} {
        foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $side -corner $corner \
                -group_path_count 100000 -endpoint_path_count 1] {
            if {[$path_end is_check]} {
                set role [$path_end check_role]
            } elseif {[$path_end is_path_delay]} {
                set role "delay bound"
            } else {
                set role "unchecked"
            }
            set target [$path_end target_clk]
            set clock [expr {$target eq "NULL" ? "no clock" : [get_name $target]}]
            set kind "$role, $clock"
            set slack [sta::time_sta_ui [$path_end slack]]
            set name [get_full_name [[$path_end vertex] pin]]
            incr count
            if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 1]} {
                dict set worst $kind [list [expr {[dict exists $worst $kind] ? [lindex [dict get $worst $kind] 0] + 1 : 1}] $slack $name]
            } else {
                dict set worst $kind [lreplace [dict get $worst $kind] 0 0 [expr {[lindex [dict get $worst $kind] 0] + 1}]]
            }
        }
    }
    if {!$count} {
        puts $out "$port: no timed path"
        incr missing
        continue
    }
    puts $out "$port at $corner: $count path ends"
    dict for {kind entry} $worst {
        puts $out [format "  %-26s %5d ends, worst slack %8.1f ps at %s" $kind {*}$entry]
    }
}
close $out
if {$missing} { exit 1 }
