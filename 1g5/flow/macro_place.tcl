source $::env(MACRO_MAP)

# hooks run inside a procedure, so the shared names are global
global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set site 0.054
set row 0.270
# rows and the M4 tracks of the macro pins meet every 2.16 um
set macro_grid 2.16
set density $::env(PLACE_DENSITY)

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc above {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# macros by query: master, then engine, bank and buffer index from the name
set histograms {}
set buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $histogram_master && [regexp {g_engine\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} $name -> engine bank]} {
        dict set histograms $engine $bank $inst
    } elseif {$master eq $buffer_master && [regexp {u_buffer(\d+)} $name -> index]} {
        dict set buffers $index $inst
    } elseif {[[$inst getMaster] isBlock]} {
        utl::error FLW 701 "macro $name ($master) has no slot"
    }
}
if {[llength [dict keys $histograms]] != 4 || [llength [dict keys $buffers]] != 2} {
    utl::error FLW 702 "expected 4 engines of histogram macros and 2 burst buffers"
}

# standard-cell area of one engine
set engine_area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^g_engine\\?\[0\\?\]\.} [$inst getName]] && ![[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
        set engine_area [expr {$engine_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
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

set regfile [[dict get $histograms 0 0] getMaster]
set regfile_width [expr {[$regfile getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile getHeight] / double($dbu)}]
set regfile_channel [pin_channel $regfile]
set ram [[dict get $buffers 0] getMaster]
set ram_width [expr {[$ram getWidth] / double($dbu)}]
set ram_height [expr {[$ram getHeight] / double($dbu)}]
set ram_channel [pin_channel $ram]
# east-west nets, the sum chain among them, cross a column of macros on M6 alone, so the gap
# between its two macros is wide enough to carry some of them on M2 and M4
set stack_gap [expr {24 * $row}]

# engine array: east of the keep-out and its label channel, increment logic between the columns
set keepout $::env(KEEPOUT_SIDE)
set label_channel 5.4
set array_x [snap [expr {$keepout + $label_channel}] $site]
set stack_height [expr {2 * $regfile_height + $stack_gap}]
set logic_width [expr {$engine_area / ($stack_height * $density)}]
set engine_width [snap [expr {2 * $regfile_width + 2 * $regfile_channel + $logic_width + 2.16}] $site]
set column_x {}
for {set column 0} {$column < 2} {incr column} {
    set engine_x [expr {$array_x + $column * $engine_width}]
    lappend column_x [snap $engine_x $site]
    lappend column_x [snap [expr {$engine_x + $engine_width - 2.16 - $regfile_width}] $site]
}
set row_y {}
for {set engine_row 0} {$engine_row < 2} {incr engine_row} {
    set bottom [expr {$core_y + $core_height * (2 * $engine_row + 1) / 4.0 - $stack_height / 2}]
    set bottom [snap $bottom $macro_grid]
    lappend row_y $bottom [expr {$bottom + [above [expr {$regfile_height + $stack_gap}] $macro_grid]}]
}

proc check_location {inst x y} {
    global dbu
    set box [$inst getBBox]
    if {abs([$box xMin] - round($x * $dbu)) > 0 || abs([$box yMin] - round($y * $dbu)) > 0} {
        utl::error FLW 703 "[$inst getName] moved off its slot at $x $y"
    }
}

proc soft_channel {x1 y1 x2 y2} {
    global block dbu
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}

# histogram macros, pins facing the increment logic of their engine
foreach entry $histogram_macros {
    lassign $entry engine bank column macro_row
    set inst [dict get $histograms $engine $bank]
    set x [lindex $column_x $column]
    set y [lindex $row_y $macro_row]
    if {$column % 2 == 0} {
        set orient MY
        soft_channel [expr {$x + $regfile_width}] $y [expr {$x + $regfile_width + $regfile_channel}] [expr {$y + $regfile_height}]
    } else {
        set orient R0
        soft_channel [expr {$x - $regfile_channel}] $y $x [expr {$y + $regfile_height}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    check_location $inst $x $y
    puts [format "macro: engine %d bank %d %s at %.3f %.3f %s" $engine $bank [$inst getName] $x $y $orient]
}

# burst buffers in the west below the keep-out, pins facing east
set buffer_x [snap [expr {$core_x + 5.4}] $site]
set span [expr {$core_height - ($keepout - $core_y)}]
set buffer_bottom [snap [expr {$core_y + ($span - 2 * $ram_height - $stack_gap) / 2}] $macro_grid]
foreach entry $burst_buffers {
    lassign $entry index buffer_row
    set inst [dict get $buffers $index]
    set y [expr {$buffer_bottom + $buffer_row * [above [expr {$ram_height + $stack_gap}] $macro_grid]}]
    place_macro -macro_name [$inst getName] -location [list $buffer_x $y] -orientation MY
    check_location $inst $buffer_x $y
    soft_channel [expr {$buffer_x + $ram_width}] $y [expr {$buffer_x + $ram_width + $ram_channel}] [expr {$y + $ram_height}]
    puts [format "macro: buffer %d %s at %.3f %.3f MY" $index [$inst getName] $buffer_x $y]
}

puts [format "macro: pin channels %.3f um (%s) and %.3f um (%s), engine %.2f um wide" $regfile_channel [$regfile getName] $ram_channel [$ram getName] $engine_width]

# engine regions: each engine's logic held between its two macro columns, where the pins face
if {$::env(ENGINE_REGIONS)} {
    dict for {engine slot} $engine_slots {
        lassign $slot column engine_row
        set x1 [expr {[lindex $column_x [expr {2 * $column}]] + $regfile_width}]
        set x2 [lindex $column_x [expr {2 * $column + 1}]]
        set y1 [lindex $row_y [expr {2 * $engine_row}]]
        set y2 [expr {[lindex $row_y [expr {2 * $engine_row + 1}]] + $regfile_height}]
        set region [odb::dbRegion_create $block "engine_$engine"]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
        set group [odb::dbGroup_create $region "engine_$engine"]
        set members 0
        foreach inst [$block getInsts] {
            if {[regexp "^g_engine\\\\?\\\[$engine\\\\?\\\]\\." [$inst getName]] && ![[$inst getMaster] isBlock]} {
                $group addInst $inst
                incr members
            }
        }
        puts [format "region: engine %d, %d cells in %.2f %.2f %.2f %.2f" $engine $members $x1 $y1 $x2 $y2]
    }
}
