# GLOBAL ROUTE AGAIN
# The flow's pass after the timing repair reroutes only the changed nets and has left one M2 gcell
# edge a track over capacity beside the core-unit fence (653, 143 um). A full pass from the existing
# routes spreads the nets around it.
global_route -congestion_iterations 100 -verbose
write_guides $::env(RESULTS_DIR)/route.guide
