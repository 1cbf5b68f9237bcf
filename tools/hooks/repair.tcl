# REPAIR SETTINGS
# The tile's core has room, so setup repair may pay more area for each point of the period than the router's
# default, and goes on closing the ends within reach where the worst one stays short. High effort adds rounds of
# setup repair and places new logic again.
set_opt_config -area_per_period 10 -close_reachable 1
set_effort high
