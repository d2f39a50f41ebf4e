# the layout times functional mode with scan_en free, so that the shift paths get hold repair
set scan_enable_free 1
source $::env(PROJECT_DIR)/1g5/constraints/line_monitor_1g5.sdc
