# Deliberately wrong cdm_tile settings for scripts/check_floorplan.tcl, which
# must fail on them: signals up to Metal5 and a utilization of 70%.
cdm_tile_UTILIZATION = 70
cdm_tile_SIGNAL_LAYERS = Metal1 Metal5
