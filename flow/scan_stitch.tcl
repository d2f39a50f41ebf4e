# hooks run inside a procedure, so the shared names are global
global block dbu band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains by clock, as the constraints time scan_in and scan_out
set chain_clocks {core_clk 15 hclk 1}
set first_chain {core_clk 0 hclk 15}
set band 5.0

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            foreach input {CLK A} {
                set iterm [$inst findITerm $input]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ([string match ICG* $master] || [string match BUF* $master])} {
                    set port [clock_port [$iterm getNet]]
                    break
                }
            }
        }
    }
    set clock_of_net($net) $port
    return $port
}

# removes logic that only fed a net that lost its readers
proc remove_dead {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [driver_of $net]
    set inputs {}
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead $input
    }
}

proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
        $iterm connect $net
    }
    return $net
}

proc center {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# runs up the west half of a stripe and back down the east half, bands alternating
proc snake {flops} {
    global band
    set placed {}
    foreach inst $flops {
        lappend placed [list $inst {*}[center $inst]]
    }
    set placed [lsort -real -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set order {}
    foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {up down} {
        set bands {}
        foreach item $part {
            dict lappend bands [expr {int([lindex $item 2] / $band)}] $item
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set flip 0
        foreach key $keys {
            set items [lsort -real -index 1 [dict get $bands $key]]
            if {$flip} {
                set items [lreverse $items]
            }
            foreach item $items {
                lappend order [lindex $item 0]
            }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

# scan flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chain_clocks $clock]} {
        utl::error FLW 711 "scan flop [$inst getName] is clocked from '$clock'"
    }
    dict lappend domains $clock $inst
}

# clock gate in front of a clock pin, or none
proc clock_gate {inst} {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] getName]
    }
    return ""
}

# Links between the tree's gated branches mostly miss hold at the fast corner, so the flops are taken a gate's
# branch at a time, from west to east, and a chain crosses only where a branch ends.
proc by_gate {flops} {
    set branches {}
    foreach inst $flops {
        dict lappend branches [clock_gate $inst] [list $inst {*}[center $inst]]
    }
    set ranked {}
    dict for {gate items} $branches {
        set sum 0.0
        foreach item $items {
            set sum [expr {$sum + [lindex $item 1]}]
        }
        lappend ranked [list $gate [expr {$sum / [llength $items]}]]
    }
    set placed {}
    foreach entry [lsort -real -index 1 $ranked] {
        lappend placed {*}[lsort -real -index 1 [dict get $branches [lindex $entry 0]]]
    }
    return $placed
}

set lengths {}
dict for {clock count} $chain_clocks {
    set placed [by_gate [dict get $domains $clock]]
    set total [llength $placed]

    for {set chain 0} {$chain < $count} {incr chain} {
        set index [expr {[dict get $first_chain $clock] + $chain}]
        set from [expr {$chain * $total / $count}]
        set to [expr {($chain + 1) * $total / $count - 1}]
        set order {}
        set part {}
        set gate ""
        foreach item [lrange $placed $from $to] {
            set inst [lindex $item 0]
            if {[llength $part] > 0 && [clock_gate $inst] ne $gate} {
                lappend order {*}[snake $part]
                set part {}
            }
            set gate [clock_gate $inst]
            lappend part $inst
        }
        lappend order {*}[snake $part]

        # a synchronizer's first stage never ends a chain
        set moves [expr {[llength $order] - 1}]
        while {$moves > 0 && [string match {*.stage1*} [[lindex $order end] getName]]} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
            incr moves -1
        }

        set scan_port [$block findBTerm "scan_in\[$index\]"]
        set previous [$scan_port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_port connect $previous
        }
        foreach inst $order {
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} {
                utl::error FLW 712 "[$inst getName] is stitched twice"
            }
            $scan_input connect $previous
            set previous [output_net $inst]
        }

        set port [$block findBTerm "scan_out\[$index\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        remove_dead $old
        lappend lengths $index [llength $order]
        puts "scan chain $index: $clock, [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
}

set sizes [dict values $lengths]
puts "scan stitch: [dict size $lengths] chains, [tcl::mathop::+ {*}$sizes] flops, [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] a chain"
