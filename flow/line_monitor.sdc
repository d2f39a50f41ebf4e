# the layout times functional mode with scan_en free, so that the shift paths get hold repair
set scan_enable_free 1
source $::env(PROJECT_DIR)/constraints/line_monitor.sdc
