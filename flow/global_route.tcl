# congestion before detailed routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
