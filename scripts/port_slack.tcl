suppress_message STA 1212
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_FILE)
}

# a view SDC must stand alone, so any file that it tries to read stops the session
if {[info exists ::env(SELF_CONTAINED)]} {
    rename source {}
    proc source {args} { error "port slack: the SDC reads $args" }
}
# sign-off times the registers behind the clock gates in shift mode too, so SE is held at 0 before the SDC picks its
# reference registers, or OpenSTA would pass only a falling edge through the kit's ICG while scan_en is at 1
if {[info exists ::env(CLOCK_GATE_CELLS)]} {
    set gates 0
    foreach instance [get_cells -hierarchical *] {
        if {[string match $::env(CLOCK_GATE_CELLS) [get_property $instance ref_name]]} {
            set_case_analysis 0 [get_pins -of_objects $instance -filter "lib_pin_name == SE"]
            incr gates
        }
    }
    puts "port slack: SE held at 0 on $gates clock gates"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# a load set after the parasitics is timed wrongly until they are read again
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_FILE)
}

# ports with a delay
set out $::env(REPORT_DIR)
file mkdir $out
set constraints $out/[join $corners _].sdc
write_sdc -no_timestamp -digits 6 $constraints
set input [open $constraints]
set delayed {}
foreach line [split [read $input] \n] {
    if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> kind port]} {
        dict set delayed $port $kind
    }
}
close $input
if {![dict size $delayed]} {
    error "port slack: $::env(SDC_FILE) sets no port delay"
}

# early and late arrival of the rising edge at the reference registers, and at those of the SDC in REGISTERS_SDC
set references {}
set input [open $constraints]
foreach line [split [read $input] \n] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references "$clock $pin" reference
    }
}
close $input
if {[info exists ::env(REGISTERS_SDC)]} {
    set input [open $::env(REGISTERS_SDC)]
    foreach {match clock pin} [regexp -all -inline {\-clock (\w+) -reference_pin \[get_pins \{([^\}]+)\}\]} [read $input]] {
        if {![dict exists $references "$clock $pin"]} {
            dict set references "$clock $pin" named
        }
    }
    close $input
}
foreach corner $corners {
    set output [open $out/$corner.arrivals w]
    dict for {key role} $references {
        lassign $key clock pin
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            error "port slack: $pin has no rising edge of $clock at the $corner corner"
        }
        puts $output [join [list $role $clock $pin $early $late] \t]
    }
    close $output
}

# worst path between each port and each register, early and late
foreach corner $corners {
    set output [open $out/$corner.tsv w]
    set rows 0
    dict for {port kind} $delayed {
        set side_option [expr {$kind eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            foreach path_end [find_timing_paths $side_option [get_ports $port] -path_delay $side -corner $corner \
                    -group_path_count 100000 -endpoint_path_count 1] {
                if {[$path_end is_unconstrained]} continue
                set start [get_full_name [get_property $path_end startpoint]]
                set end [get_full_name [[$path_end vertex] pin]]
                set slack [format %.3f [sta::time_sta_ui [$path_end slack]]]
                puts $output [join [list $side [$path_end check_role] $slack $end $start] \t]
                incr rows
            }
        }
    }
    close $output
    puts "port slack: $rows path ends of [dict size $delayed] ports at the $corner corner"
}
