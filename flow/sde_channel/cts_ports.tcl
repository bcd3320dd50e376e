# PORT BUDGETS BEHIND THE TREE
# The budgets count from the registers' mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* SDFH*_R SDFH*_SL ICG*_R ICG*_SL}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
