# setup repair at the slow corner with placement parasitics, before legalization
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -repair_tns 100
report_worst_slack -max
report_tns
