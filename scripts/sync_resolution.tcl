suppress_message STA 1212
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIB_FILES) {
    read_liberty -corner $corner $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# a routed layout with its extraction, or else the synthesized netlist with ideal clocks
if {[info exists ::env(DEF_FILE)]} {
    read_def $::env(DEF_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $::env(SPEF_FILE)
    set source "$::env(DEF_FILE) with $::env(SPEF_FILE)"
} else {
    read_verilog $::env(NETLIST_FILE)
    link_design $::env(TOP_MODULE)
    read_sdc $::env(SDC_FILE)
    # the clock tree is built to a 50 ps slew
    set_clock_transition 50 [all_clocks]
    set source "$::env(NETLIST_FILE), ideal clocks"
}
set_operating_conditions -analysis_type on_chip_variation

# first and second stage of every synchronizer, paired by name
set flops {}
foreach cell [get_cells -hierarchical {*sync* *reset.stage*}] {
    if {[get_pins -quiet [get_full_name $cell]/CLK] eq ""} continue
    dict set flops [lindex [split [get_full_name $cell] "$"] 0] [get_full_name $cell]
}
set pairs {}
dict for {name first} $flops {
    if {![string match "*.stage1*" $name]} continue
    set partner [string map [list stage1 [expr {[string match "*reset.stage1" $name] ? "stage2" : "q"}]] $name]
    if {![dict exists $flops $partner]} {
        error "sync resolution: no second stage for $first"
    }
    lappend pairs [list $first [dict get $flops $partner]]
}
if {[llength $pairs] != $::env(SYNCHRONIZER_BITS)} {
    error "sync resolution: [llength $pairs] synchronizer bits found, $::env(SYNCHRONIZER_BITS) expected"
}

# resolution time: period less clock-to-output, logic between the stages, setup and skew. Uncertainty is left out,
# so that the slack of the path between the stages is the resolution time, with the common clock path's derate removed.
set_clock_uncertainty -setup 0 [all_clocks]
set out [open $::env(REPORT_FILE) w]
puts $out "$source at $corner, 5% OCV, times in ps"
puts $out [format "%-36s %-8s %6s %-26s %6s %6s %6s %7s %7s %6s %7s" \
    "first stage" clock period cell clk-q logic setup launch capture skew resolve]
foreach pair [lsort -index 0 $pairs] {
    lassign $pair first second
    # ideal clocks reach every register at 0
    set launch 0.0
    if {[info exists ::env(DEF_FILE)]} {
        # the launching clock's arrival comes from the expanded report, which goes to a file because
        # with_output_to_variable does not catch it, and before find_timing_paths, whose path ends a report frees
        set scratch $::env(REPORT_FILE).path
        report_checks -from [get_pins $first/CLK] -to [get_pins $second/D] -path_delay max -corner $corner \
            -format full_clock_expanded -digits 3 > $scratch
        set channel [open $scratch]
        set text [read $channel]
        close $channel
        file delete $scratch
        set launch ""
        foreach line [split $text "\n"] {
            if {[string first "$first/CLK " $line] >= 0} {
                regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s} $line -> launch
                break
            }
        }
        if {$launch eq ""} {
            error "sync resolution: no clock arrival at $first/CLK in the report"
        }
    }
    set ends [find_timing_paths -from [get_pins $first/CLK] -to [get_pins $second/D] -path_delay max -corner $corner]
    if {[llength $ends] != 1} {
        error "sync resolution: no timed path from $first to $second"
    }
    set path_end [lindex $ends 0]
    set capture [sta::time_sta_ui [$path_end target_clk_delay]]
    set output [sta::time_sta_ui [[[$path_end path] start_path] arrival]]
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    set setup [sta::time_sta_ui [$path_end margin]]
    set resolve [sta::time_sta_ui [$path_end slack]]
    set clock [get_name [$path_end target_clk]]
    set period [get_property [get_clocks $clock] period]
    set skew [expr {$period - ($arrival - $launch) - $setup - $resolve}]
    if {abs($skew) < 0.05} { set skew 0.0 }
    puts $out [format "%-36s %-8s %6.0f %-26s %6.1f %6.1f %6.1f %7.1f %7.1f %6.1f %7.1f" \
        [lindex [split $first "$"] 0] $clock $period [get_property [get_cells $first] ref_name] \
        [expr {$output - $launch}] [expr {$arrival - $output}] $setup $launch $capture $skew $resolve]
}
close $out
