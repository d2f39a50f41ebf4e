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

# resolved port references
set input [open $::env(SDC_FILE)]
set lines [split [read -nonewline $input] \n]
close $input
set words {}
foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        set resolved {}
        foreach {option value} [set ::$name] {
            if {$option eq "-reference_pin"} {
                set value "\[get_pins {[get_full_name $value]}\]"
            }
            lappend resolved $option $value
        }
        if {[lsearch -exact $resolved -reference_pin] < 0} {
            error "view sdc: at_mean_arrival $clock gave no reference pin, so the clock tree is not seen"
        }
        dict set words $name [join $resolved]
        puts "view sdc: $name = [dict get $words $name]"
    }
}
if {![dict size $words]} {
    error "view sdc: $::env(SDC_FILE) has no at_mean_arrival"
}

# committed text with the words in place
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
            lappend text "# port delays count from the clock pin of the register nearest the mean arrival of its clock in the routed block"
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
set output [open $::env(VIEW_SDC) w]
puts $output [join $text \n]
close $output
puts "view sdc: wrote $::env(VIEW_SDC)"
