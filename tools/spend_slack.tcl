# timed placement and setup repair give slack beyond their target back for area
set_opt_config -spend_slack 1
