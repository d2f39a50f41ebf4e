set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# keep-out for the line's process and thermal monitor
set side [expr {round($::env(KEEPOUT_SIDE) * $dbu)}]
set keepout [list [$die xMin] [expr {[$die yMax] - $side}] [expr {[$die xMin] + $side}] [$die yMax]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}
puts "keep-out: [expr {$side / double($dbu)}] um square at the north-west corner, rows removed"

# rows inside the keep-out, and the row whose upper rail runs along its edge
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] >= [lindex $keepout 1] && [$box xMin] < [lindex $keepout 2]} {
        set sites [$row getSiteCount]
        set site_width [[$row getSite] getWidth]
        set cut [expr {int(ceil(([lindex $keepout 2] - [$box xMin]) / double($site_width)))}]
        set name [$row getName]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        set site [$row getSite]
        odb::dbRow_destroy $row
        if {$cut < $sites} {
            odb::dbRow_create $block $name $site [expr {[lindex $origin 0] + $cut * $site_width}] [lindex $origin 1] $orient HORIZONTAL [expr {$sites - $cut}] $site_width
        }
    }
}

source $::env(PROJECT_DIR)/flow/scan_swap.tcl
