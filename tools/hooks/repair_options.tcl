# Repair options

# close every end that can meet, even where one cannot
set_opt_config -close_reachable 1

# give slack beyond the margins for area
set_opt_config -spend_slack 1
