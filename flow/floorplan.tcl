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

# A halo keeps cells off the keep-out's inner edges, where the edge's gcells have lost part of their tracks to its
# routing blockages and pins next to it overflowed the global route.
if {[info exists ::env(KEEPOUT_HALO)]} {
    set halo [expr {round($::env(KEEPOUT_HALO) * $dbu)}]
    set east [odb::dbBlockage_create $block [lindex $keepout 2] [lindex $keepout 1] [expr {[lindex $keepout 2] + $halo}] [lindex $keepout 3]]
    set south [odb::dbBlockage_create $block [lindex $keepout 0] [expr {[lindex $keepout 1] - $halo}] [expr {[lindex $keepout 2] + $halo}] [lindex $keepout 1]]
    # soft, since the rows' end caps and taps stand in it
    $east setSoft
    $south setSoft
    puts "keep-out halo: [expr {$halo / double($dbu)}] um"
}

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

# optimization settings kept in the database for the later stages
if {[info exists ::env(OPTIMIZATION_TCL)]} {
    source $::env(OPTIMIZATION_TCL)
}

source $::env(PROJECT_DIR)/flow/scan_swap.tcl
