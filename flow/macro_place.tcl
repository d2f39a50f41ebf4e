# Every macro at release 1.2's place and orientation (flow/macro_positions.tcl, generated from release 1.2's routed
# DEF), with soft pin-edge channels. Placing the macros from the netlist's cell area would move them with every
# netlist, so the four-engine block and the speed grade hold them where release 1.2 has them, and a move is an edit
# of the table.
source $::env(MACRO_MAP)
source $::env(PROJECT_DIR)/flow/macro_positions.tcl

# hooks run inside a procedure, so the shared names are global
global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# pin-edge channel: one vertical track for each signal pin on M3, M5 and M7, half of them free
proc pin_channel {master} {
    set pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr pins
        }
    }
    set tracks_per_um [expr {(1 / 0.036 + 1 / 0.048 + 1 / 0.064) / 2}]
    snap [expr {$pins / $tracks_per_um + 0.054}] 0.054
}

proc soft_channel {x1 y1 x2 y2} {
    global block dbu
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}

set places {}
foreach entry $macro_positions {
    lassign $entry name x y orient
    dict set places $name [list $x $y $orient]
}

set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $places $name]} {
        utl::error FLW 711 "macro $name ([$master getName]) has no place in release 1.2's table"
    }
    lassign [dict get $places $name] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
        utl::error FLW 712 "$name moved off release 1.2's place at $x $y"
    }
    # the pins face the logic: east for a mirrored macro, west for an unmirrored one
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set channel [pin_channel $master]
    if {$orient eq "MY"} {
        soft_channel [expr {$x + $width}] $y [expr {$x + $width + $channel}] [expr {$y + $height}]
    } elseif {$orient eq "R0"} {
        soft_channel [expr {$x - $channel}] $y $x [expr {$y + $height}]
    } else {
        utl::error FLW 713 "$name: orientation $orient has no pin-edge channel"
    }
    puts [format "macro: %s at %.3f %.3f %s, channel %.3f um" $name $x $y $orient $channel]
    incr placed
}
if {$placed != [llength $macro_positions]} {
    utl::error FLW 714 "placed $placed macros, release 1.2's table holds [llength $macro_positions]"
}
