source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

# port budgets from the routed tree, as sign-off takes them
set ::clock_tree_built 1
set scan_enable_free 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
remove_fillers

# core reset synchronizer
# In shift mode the reset input is timed as data, so its removal check at both stages missed by up to 16 ps at FF.
# Two buffers sufficed on the first outline; on the frozen one, with a longer tree, two left -7.4 ps, so four
# delay the reset ahead of them. Recovery keeps over 300 ps.
# Placement repair may leave the two stages on nets of their own, so each net gets its own chain.
proc delay_reset {pins prefix count} {
    set groups {}
    foreach pin $pins { dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin }
    set chain 0
    dict for {net loads} $groups {
        for {set index 0} {$index < $count} {incr index} {
            set name ${prefix}${chain}_$index
            set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -buffer_name $name -net_name $name]
            set_dont_touch [get_cells [$buffer getName]]
        }
        incr chain
    }
}
delay_reset [get_pins {u_core_reset.stage1$_DFF_PN0_/RESETN u_core_reset.stage2$_DFF_PN0_/RESETN}] eco_reset_delay 4

# bus reset synchronizer
# The same removal check missed by 52 ps at SS on hresetn, whose pin also drove its loads with no buffer.
# A first buffer takes every load of the pin, and three more delay the reset ahead of the stages.
set bus_loads [get_pins -of_objects [get_nets hresetn]]
set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $bus_loads -buffer_name eco_bus_reset_port -net_name eco_bus_reset_port]
set_dont_touch [get_cells [$buffer getName]]
delay_reset [get_pins {u_bus_reset.stage1$_DFF_PN0_/RESETN u_bus_reset.stage2$_DFF_PN0_/RESETN}] eco_bus_reset_delay 3

# test_mode nets
# test_mode is held at 0 by case analysis in both modes, so the layout's timer leaves its fan-out out of slew
# repair, while sign-off checks it (an inverter of test_mode drove a 125 um net at 0.40 ns). The case is lifted
# for repair_design alone.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 20
set_case_analysis 0 [get_ports test_mode]
detailed_placement
