source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_0_final.odb 1_0_final.sdc
source $::env(SPARE_PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
global_route -start_incremental

# fillers under the groups give way
foreach name $spare_removed_fillers {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
        error "spares: no filler $name"
    }
    odb::dbInst_destroy $inst
}

# spare and tie cells on their planned sites, which the plan keeps clear of every other cell
foreach cell $spare_cells {
    lassign $cell name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# every spare input on a tie of its own group; outputs stay open
foreach tie $spare_ties {
    lassign $tie net_name driver pin loads
    set net [odb::dbNet_create $block $net_name]
    [[$block findInst $driver] findITerm $pin] connect $net
    foreach load $loads {
        lassign $load inst_name load_pin
        [[$block findInst $inst_name] findITerm $load_pin] connect $net
    }
}
global_connect
global_route -end_incremental

# router settings of the flow's own route
set route_args [list -output_drc $::env(REPORTS_DIR)/6_spares_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
if { [info exists ::env(OR_SEED)] } {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# fill the rest of the freed sites under new names, so that the old fillers keep theirs
filler_placement -prefix SPARE_FILL_ $::env(FILL_CELLS)
global_connect
check_placement

foreach cell $spare_cells {
    set_dont_touch [get_cells [lindex $cell 0]]
}
foreach tie $spare_ties {
    set_dont_touch [get_nets [lindex $tie 0]]
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
