# Repair options

# close every end that can meet, even where one cannot
set_opt_config -close_reachable 1
