source tools/pnr_settings.tcl

# the repair closes every end within reach instead of stopping at the worst one, which can be a port out of reach
set_opt_config -close_reachable 1
