# ============================================================================
# route.tcl
# Detailed route and antenna repair
# ============================================================================

source $::env(FRM_ROOT)/flow/scripts/open_corners.tcl
level_hook pre
set reports [file dirname $::env(STAGE_OUTPUT)]

if {![grt::have_routes]} {
  utl::error FLW 30 "the global route is missing from $::env(STAGE_INPUT)"
}

# Router settings
set route_args [list -output_drc $reports/route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ROUTE_END_ITERATION)]

detailed_route {*}$route_args

# Diodes where the routed wires still break the ratio, then a new route
for {set round 0} {$round < $::env(ROUTE_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/antenna.rpt

if {![design_is_routed]} {
  utl::error FLW 31 "unrouted nets remain"
}
report_design_area

level_hook post

write_db $::env(STAGE_OUTPUT)
