source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_1_final.odb 1_1_final.sdc
source $::env(ECO_PLAN)

set block [ord::get_db_block]
global_route -start_incremental

# used spares leave don't-touch, so that their pins can be moved
foreach name $eco_spares {
    if { [$block findInst $name] == "NULL" } {
        error "metal eco: no spare $name"
    }
    unset_dont_touch [get_cells $name]
}

# tie nets that lose a pin leave don't-touch until the pins are moved
set tie_nets {}
foreach connection $eco_connections {
    set iterm [[$block findInst [lindex $connection 0]] findITerm [lindex $connection 1]]
    set old_net [$iterm getNet]
    if { $old_net != "NULL" && [string match spare_g*_lo_* [$old_net getName]] } {
        lappend tie_nets [$old_net getName]
    }
}
set tie_nets [lsort -unique $tie_nets]
foreach name $tie_nets {
    unset_dont_touch [get_nets $name]
}

foreach name $eco_new_nets {
    if { [$block findNet $name] != "NULL" } {
        error "metal eco: net $name already exists"
    }
    odb::dbNet_create $block $name
}

# each pin off its tie or old net and onto the patch's net
foreach connection $eco_connections {
    lassign $connection inst_name pin net_name
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if { $inst == "NULL" || $net == "NULL" } {
        error "metal eco: cannot join $inst_name/$pin to $net_name"
    }
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
        error "metal eco: $inst_name has no pin $pin"
    }
    $iterm disconnect
    $iterm connect $net
}

# every net that gained or lost a pin is routed again
foreach name $eco_touched_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# router settings of the flow's own route
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
if { [info exists ::env(OR_SEED)] } {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
check_placement

foreach name $tie_nets {
    set_dont_touch [get_nets $name]
}

foreach name $eco_touched_nets {
    if { [[$block findNet $name] getWire] == "NULL" } {
        error "metal eco: $name has no wire after routing"
    }
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
