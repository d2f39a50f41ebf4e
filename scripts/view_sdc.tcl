set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB_FILE)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_FILE)
}

# scan_enable_free stays unset, so functional mode holds scan_en at 0 as the top will
set ::clock_tree_built 1
source $::env(SDC_FILE)

# clock gates on the tree
proc clock_gates {clock} {
    set sequential {}
    foreach cell [all_registers -cells] {
        dict set sequential [get_full_name $cell] 1
    }
    set gates {}
    set seen {}
    set queue [lmap source [get_property [get_clocks $clock] sources] { get_nets -of_objects $source }]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net] {
            if {![$pin is_load]} continue
            set cell [[$pin instance] liberty_cell]
            if {$cell eq "NULL" || [get_property [$pin instance] is_macro]
                || [dict exists $sequential [get_full_name [$pin instance]]]} continue
            if {![$cell is_buffer] && ![$cell is_inverter]} {
                dict set gates [get_full_name [$pin instance]] [get_full_name $pin]
                continue
            }
            foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
                lappend queue [get_nets -of_objects $output]
            }
        }
    }
    return $gates
}

proc rise_arrivals {clock pin corners} {
    set arrivals {}
    foreach corner $corners {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
            || ![string is double -strict $early] || ![string is double -strict $late]} {
            error "view sdc: [get_full_name $pin] has no rising edge of $clock at the $corner corner"
        }
        dict set arrivals $corner [expr {($early + $late) / 2}]
    }
    return $arrivals
}

# resolved port references
set input [open $::env(SDC_FILE)]
set lines [split [read -nonewline $input] \n]
close $input
set words {}
foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        set helper [set ::$name]
        if {![dict exists $helper -reference_pin]} {
            error "view sdc: at_mean_arrival $clock gave no reference pin, so the clock tree is not seen"
        }
        set pin [dict get $helper -reference_pin]
        set arrivals [rise_arrivals $clock $pin $corners]
        puts "view sdc: $clock reference [get_full_name $pin] at [join [lmap {corner time} $arrivals { format "%s %.3f" $corner $time }] {, }] ps"
        dict set helper -reference_pin "\[get_pins {[get_full_name $pin]}\]"
        dict set words $name [join $helper]
        puts "view sdc: $name = [dict get $words $name]"
    }
}
if {![dict size $words]} {
    error "view sdc: $::env(SDC_FILE) has no at_mean_arrival"
}

# clock gates held open by a test pin
set gates {}
foreach clock [all_clocks] {
    set gates [dict merge $gates [clock_gates [get_name $clock]]]
}
set gate_lines {}
dict for {gate clock_pin} $gates {
    foreach pin [get_pins -of_objects [get_cells $gate] -filter "direction == input"] {
        if {[get_full_name $pin] ne $clock_pin && [sta::pin_sim_logic_value $pin] eq "1"} {
            lappend gate_lines "set_case_analysis 0 \[get_pins {[get_full_name $pin]}\]"
        }
    }
}
set gate_lines [lsort $gate_lines]
puts "view sdc: [dict size $gates] clock gates on the tree, [llength $gate_lines] of them held open by a test pin"

# committed text with the words in place
proc write_view {lines words comment path {tail {}}} {
    set text {}
    set noted 0
    foreach line $lines {
        if {[regexp {^\s*source\s} $line]} {
            if {![regexp {/opt/signoff/sdc\.tcl\s*$} $line]} {
                error "view sdc: $line would read a file outside the view"
            }
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival} $line]} {
            if {!$noted} {
                lappend text {*}$comment
                set noted 1
            }
            continue
        }
        dict for {name resolved} $words {
            if {[regexp "\\\$${name}\\w" $line]} {
                error "view sdc: a name longer than $name in: $line"
            }
            set line [string map [list "{*}\$$name" $resolved] $line]
            if {[string first "\$$name" $line] >= 0} {
                error "view sdc: $name used other than as {*}\$$name in: $line"
            }
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
            error "view sdc: unresolved line: $line"
        }
        lappend text $line
    }
    lappend text {*}$tail
    set output [open $path w]
    puts $output [join $text \n]
    close $output
    puts "view sdc: wrote $path"
}

set comment [list "# port delays count from the clock pin of the register nearest the mean arrival of its clock at every corner" \
    "# of the routed block"]
write_view $lines $words $comment $::env(VIEW_SDC) \
    [expr {[llength $gate_lines] ? [list "" \
        "# clock gates in OpenSTA" \
        "# OpenSTA ignores the ICG's unconditional CLK to GCLK arc while the condition of another of its arcs holds, and" \
        "# with SE at 1 only a falling arc is left, so no rising edge reaches the registers behind the gate. SE is set to 0" \
        "# here with ENA free, so that no condition is known and the clock passes with the delay of the routed block." \
        {*}$gate_lines] : {}}]

# the same text without the clock gate lines, which must time exactly as the committed SDC in the same session
write_view $lines $words $comment $::env(HELPER_SDC)
