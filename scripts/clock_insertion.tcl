set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
# the four-engine block's functional constraints unless TIMING_SDC names a product's own
if {[info exists ::env(TIMING_SDC)]} {
    source $::env(TIMING_SDC)
} else {
    source $::env(PROJECT_DIR)/constraints/line_monitor.sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
    read_spef -corner $corner $::env(SPEF_FILE)
}

# parasitics
# Unused outputs of the adder cells (CON, SN) drive no load and stay unannotated, so only drivers with a load count.
# An unconnected pin gives the net NULL.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "clock_insertion: report_parasitic_annotation gave no count of unannotated drivers"
}
set missing {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "clock_insertion: [llength $missing] drivers with a load have no parasitics (first [lindex $missing 0]), so the SPEF did not annotate the layout"
}

# clocks
set clocks {}
foreach name [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "core_clk hclk"}] {
    set clock [get_clocks -quiet $name]
    if {[llength $clock] != 1} {
        error "clock_insertion: the SDC defines no clock $name"
    }
    lappend clocks $clock
}

# sinks of one clock
proc clock_sinks {clock} {
    set found [dict create register {} SRAM {} "clock gate" {}]
    set stray {}
    set pending [get_property $clock sources]
    while {[llength $pending]} {
        set pending [lassign $pending driver]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
                continue
            }
            set class ""
            if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
                if {[get_property $load is_clock]} { set class SRAM }
            } elseif {[get_property $cell is_clock_gate]} {
                if {[get_property $load is_clock]} { set class "clock gate" }
                lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[get_property $cell is_sequential] && [get_property $load is_register_clock]} {
                set class register
            }
            if {$class eq ""} {
                lappend stray [get_full_name $load]
            } else {
                dict lappend found $class $load
            }
        }
    }
    if {[llength $stray]} {
        error "clock_insertion: [get_name $clock] reaches [llength $stray] pins that are no clock pin of a register, SRAM or clock gate (first [lindex $stray 0])"
    }
    return $found
}

# rising-edge arrival at a pin
proc rise_arrival {clock pin} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set pattern "\\([get_name $clock] \\^\\) r (\[-0-9.e+\]+):(\[-0-9.e+\]+)"
    if {![regexp $pattern $text -> early late]} {
        return {}
    }
    list $early $late
}

# statistics of {latency pin} pairs
proc summary {sinks} {
    set latencies [lmap sink $sinks { lindex $sink 0 }]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
    list [llength $latencies] $low $mean $high [expr {$high - $low}]
}

# latency at every sink
set rows {}
set notes {}
set register_means {}
foreach clock $clocks {
    set name [get_name $clock]
    set port [lindex [get_property $clock sources] 0]
    set origin [rise_arrival $clock $port]
    if {![llength $origin]} {
        error "clock_insertion: $name has no rising edge at its port [get_full_name $port]"
    }
    set start [expr {([lindex $origin 0] + [lindex $origin 1]) / 2}]

    set classes [clock_sinks $clock]
    if {![llength [concat {*}[dict values $classes]]]} {
        error "clock_insertion: $name reaches no register, SRAM or clock gate"
    }
    if {![llength [dict get $classes register]]} {
        error "clock_insertion: $name reaches no register"
    }

    set all {}
    set early {}
    set late {}
    dict for {class pins} $classes {
        set sinks {}
        foreach pin $pins {
            set arrival [rise_arrival $clock $pin]
            if {![llength $arrival]} {
                error "clock_insertion: [get_full_name $pin] has no arrival of the rising edge of $name"
            }
            lappend sinks [list [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2 - $start}] [get_full_name $pin]]
            lappend early [expr {[lindex $arrival 0] - $start}]
            lappend late [expr {[lindex $arrival 1] - $start}]
        }
        lappend all {*}$sinks
        if {![llength $sinks]} {
            lappend rows [list $name $class 0]
            continue
        }
        set figures [summary $sinks]
        lappend rows [list $name $class {*}$figures]
        if {$class eq "register"} {
            dict set register_means $name [lindex $figures 2]
        }
    }
    lappend rows [list $name all {*}[summary $all]]

    set ordered [lsort -real -index 0 $all]
    lappend notes [format "%s earliest sink %s at %.1f ps, latest %s at %.1f ps" $name \
        [lindex $ordered 0 1] [lindex $ordered 0 0] [lindex $ordered end 1] [lindex $ordered end 0]]
    lappend notes [format "%s early arrival at least %.1f ps, late arrival at most %.1f ps" $name \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# report
set out [open $::env(REPORT_FILE) w]
puts $out "Clock insertion delay, corner $corner"
puts $out ""
puts $out "layout $::env(ODB_FILE)"
puts $out "parasitics $::env(SPEF_FILE) (every driver with a load annotated, $unannotated unloaded outputs not)"
puts $out "latency of the rising edge from the clock port to each sink pin, midway between early and late arrival, in ps"
puts $out ""
puts $out [format "%-10s %-11s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
foreach row $rows {
    lassign $row name class count low mean high skew
    if {$count} {
        puts $out [format "%-10s %-11s %6d %8.1f %8.1f %8.1f %8.1f" $name $class $count $low $mean $high $skew]
    } else {
        puts $out [format "%-10s %-11s %6d %8s %8s %8s %8s" $name $class 0 - - - -]
    }
}
puts $out ""
puts $out [join $notes "\n"]
puts $out ""
puts $out "mean over the registers alone, from which the port budgets count"
dict for {name mean} $register_means {
    puts $out [format "%-10s %.2f ps" $name $mean]
}
close $out
