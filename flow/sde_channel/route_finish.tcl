# GLOBAL ROUTE AFTER REPAIR
# The cells that the repair above added were routed incrementally, around the rest. The whole design
# is routed globally once more with them, so that the detailed router starts from one consistent set of
# guides and the overflow is read over every net. A pass can end with one or two gcell edges a track
# over their adjusted capacity (GRT-9010, free tracks left), which the next pass from its routes may
# clear or move elsewhere. Passes are repeated, up to four, until one stores no congestion marker.
# The markers of the route before are removed ahead of each pass, since a pass without overflow
# leaves them in place.
set block [ord::get_db_block]
for {set pass 1} {$pass <= 4} {incr pass} {
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -congestion_iterations 300 -verbose
  set markers [$block findMarkerCategory "Global route"]
  if {$markers eq "NULL" || [$markers getMarkerCount] == 0} {
    break
  }
}
puts "global route passes after repair: $pass"
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
