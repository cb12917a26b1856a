# Antenna repair of the routed savona_rx

source $::env(FLOW_DIR)/setup.tcl

# Read the routed database
read_db $build/5_2_droute.odb
set started [clock seconds]

# Repair the antennas that the detailed routes broke
# Routed wires run longer than their global routes. Each round takes the fill out so that the
# diodes find sites beside their gates, routes again and fills the rows anew; the fill first
# placed left no room and detailed placement failed (DPL-0036).
set antennas [check_antennas -report_file $build/reports/5_route_antennas.txt]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  puts "antenna: $antennas nets break the rules, repair round $round"
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $build/reports/5_route_antennas.txt]
}
puts "antenna: $antennas nets break the rules after [expr {[clock seconds] - $started}] s"

# Write the routed database before any extraction, which would drop the router's patches
save_stage 5_route
