source $::env(MACRO_MAP)

# hooks run inside a procedure, so the shared names are global
global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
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

# engine slot {column row}: engines 0 and 1 in the west column next to the capture logic, engine 2 south-east,
# so that the sum chain runs north to south and then east into the readout, and the north-east stays free of macros
# for the readout and fit
set engine_slots {
    0 {0 1}
    1 {0 0}
    2 {1 0}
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
        utl::error FLW 721 "macro $name ($master) has no slot"
    }
}
if {[lsort -integer [dict keys $histograms]] ne [lsort -integer [dict keys $engine_slots]] || [llength [dict keys $buffers]] != 2} {
    utl::error FLW 722 "expected engines [dict keys $engine_slots] of histogram macros and 2 burst buffers"
}
dict for {engine banks} $histograms {
    if {[lsort -integer [dict keys $banks]] ne [lsort -integer [dict keys $bank_slots]]} {
        utl::error FLW 723 "engine $engine has banks [dict keys $banks]"
    }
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
# east-west nets cross a column of macros on M6 alone, so the gap between its two macros carries some of them on M2
# and M4. The sum chain from engine 1 and engine 2's own nets cross the backs of two columns through one gap, which
# overflowed at 24 rows. Once engine 2's logic was held between its columns, its nets to the readout crossed its east
# column too, and 32 rows overflowed by one track. 40 rows is the most that two engine rows leave room for.
set stack_gap [expr {40 * $row}]

# engine columns east of the keep-out and its label channel, increment logic between the two macro columns
set keepout $::env(KEEPOUT_SIDE)
# the capture's nets turn round the keep-out's south-east corner here, which overflowed at 5.4 um
set label_channel 8.1
set array_x [snap [expr {$keepout + $label_channel}] $site]
set stack_height [expr {2 * $regfile_height + $stack_gap}]
set stack_step [above [expr {$regfile_height + $stack_gap}] $macro_grid]
set logic_width [expr {$engine_area / ($stack_height * $density)}]
set engine_width [snap [expr {2 * $regfile_width + 2 * $regfile_channel + $logic_width + 2.16}] $site]

proc check_location {inst x y} {
    global dbu
    set box [$inst getBBox]
    if {abs([$box xMin] - round($x * $dbu)) > 0 || abs([$box yMin] - round($y * $dbu)) > 0} {
        utl::error FLW 724 "[$inst getName] moved off its slot at $x $y"
    }
}

proc soft_channel {x1 y1 x2 y2} {
    global block dbu
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}

# histogram macros: each engine's stacks at the quarter heights of the core, pins facing its increment logic.
# An engine's logic may lie between the pin channels of its two columns, and in the west column also west of them,
# up to the burst buffers' pin channel, where the transport from the capture pulls it. Beside the keep-out it stays
# out of the label channel.
set buffer_x [snap [expr {$core_x + 5.4}] $site]
set keepout_bottom [expr {[[$block getDieArea] yMax] / double($dbu) - $keepout}]
set logic_boxes {}
dict for {engine slot} $engine_slots {
    lassign $slot column engine_row
    set engine_x [expr {$array_x + $column * $engine_width}]
    set west_x [snap $engine_x $site]
    set east_x [snap [expr {$engine_x + $engine_width - 2.16 - $regfile_width}] $site]
    set bottom [snap [expr {$core_y + $core_height * (2 * $engine_row + 1) / 4.0 - $stack_height / 2}] $macro_grid]
    dict for {bank bank_slot} $bank_slots {
        lassign $bank_slot bank_column bank_row
        set inst [dict get $histograms $engine $bank]
        set y [expr {$bottom + $bank_row * $stack_step}]
        if {$bank_column == 0} {
            set x $west_x
            set orient MY
            soft_channel [expr {$x + $regfile_width}] $y [expr {$x + $regfile_width + $regfile_channel}] [expr {$y + $regfile_height}]
        } else {
            set x $east_x
            set orient R0
            soft_channel [expr {$x - $regfile_channel}] $y $x [expr {$y + $regfile_height}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        check_location $inst $x $y
        puts [format "macro: engine %d bank %d %s at %.3f %.3f %s" $engine $bank [$inst getName] $x $y $orient]
    }
    set logic_east [expr {$east_x - $regfile_channel}]
    set top [expr {$bottom + $stack_step + $regfile_height}]
    if {$column != 0} {
        dict set logic_boxes $engine [list [list [expr {$west_x + $regfile_width + $regfile_channel}] $bottom $logic_east $top]]
    } elseif {$top <= $keepout_bottom} {
        dict set logic_boxes $engine [list [list [expr {$buffer_x + $ram_width + $ram_channel}] $bottom $logic_east $top]]
    } else {
        dict set logic_boxes $engine [list [list [expr {$buffer_x + $ram_width + $ram_channel}] $bottom $logic_east $keepout_bottom] \
            [list $array_x $keepout_bottom $logic_east $top]]
    }
}

# burst buffers in the west below the keep-out, pins facing east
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

# engine regions: the logic of each listed engine held in its box
foreach engine $::env(ENGINE_REGIONS) {
    if {![dict exists $logic_boxes $engine]} {
        utl::error FLW 725 "no engine $engine for a region"
    }
    set region [odb::dbRegion_create $block "engine_$engine"]
    $region setRegionType INCLUSIVE
    foreach box [dict get $logic_boxes $engine] {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
        puts [format "region: engine %d box %.2f %.2f %.2f %.2f" $engine $x1 $y1 $x2 $y2]
    }
    set group [odb::dbGroup_create $region "engine_$engine"]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp "^g_engine\\\\?\\\[$engine\\\\?\\\]\\." [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "region: engine %d, %d cells" $engine $members]
}
