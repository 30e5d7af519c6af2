# Repair options of the ECO

# spend area on the cells of the patch, which are few, to close the late ends
set_opt_config -area_per_period 15 -close_reachable 1
