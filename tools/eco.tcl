source $::env(PROJECT_DIR)/flow/eco.tcl

# setup, hold and slew on extracted wires, routed again after each round
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -all_gains -extract_args [list -ext_model_file $::env(RCX_RULES)]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
