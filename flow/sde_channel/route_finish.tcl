# GLOBAL ROUTE AFTER REPAIR
# The cells that the repair above added were routed incrementally, around the rest. The whole design
# is routed globally once more with them, so that the detailed router starts from one consistent set of
# guides and the overflow is read over every net. The first pass stops with one gcell edge a track over
# its adjusted capacity (GRT-9010, free tracks left); a second pass from its routes clears it.
global_route -congestion_iterations 300 -verbose
global_route -congestion_iterations 300 -verbose
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
