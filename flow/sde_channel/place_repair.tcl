# PLACED TIMING REPAIR
# The stock placement stage only repairs slew and load; setup is repaired here once, on the legal
# placement, and legalized again. Hold waits for the clock tree.
# Flops and clock gates stay LVT and only change drive; the platform's weak cells stay barred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* SDFH*_R SDFH*_SL ICG*_R ICG*_SL}

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
report_wns
report_tns
