# both corners on the extracted wires
# the stock report reads the SPEF once, which leaves the fast corner off, so each corner reads it again here
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
