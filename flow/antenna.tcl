# Antenna repair of the routed savona_rx

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/legalize.tcl

# Read the routed database
# The routing stage repairs 5_2_droute into 5_route, the ECO stage 5_3_eco into 5_eco.
set from [expr {[info exists ::env(ANTENNA_FROM)] ? $::env(ANTENNA_FROM) : "5_2_droute"}]
set to [expr {[info exists ::env(ANTENNA_TO)] ? $::env(ANTENNA_TO) : "5_route"}]
read_db $build/$from.odb
set started [clock seconds]

# Repair the antennas that the detailed routes broke
# Routed wires run longer than their global routes. Each round takes the fill out so that the
# diodes find sites beside their gates, routes again and fills the rows anew; the fill first
# placed left no room and detailed placement failed (DPL-0036). A diode beside a macro pin
# lands between a channel fence and its macro, where the repair's own placement finds no
# site (DPL-0036 on one diode stopped the stage in run full2), so the channel adopts it and
# the flow's legalization places it.
# Lift the channel fences
# Every cell is placed and routed, and a fence only keeps other cells out. Inside a fence the
# repair's own placement may not put a diode, and the nearest rows outside lie beyond its
# search for a diode at a channel's east end, so in run full3 it placed 5 diodes for 52 nets
# and stopped (DPL-0036) in every round. Without the fences the diodes land in the channels.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  puts "antenna: lifted [$region getName]"
  odb::dbRegion_destroy $region
}

set antennas [check_antennas -report_file $build/reports/5_route_antennas.txt]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  puts "antenna: $antennas nets break the rules, repair round $round"
  remove_fillers
  if {[catch {repair_antennas sg13g2_antennanp -iterations 1} message]} {
    puts "antenna: repair could not place all diodes ($message), legalizing them with the channels"
  }
  legalize
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $build/reports/5_route_antennas.txt]
}
puts "antenna: $antennas nets break the rules after [expr {[clock seconds] - $started}] s"

# Write the routed database before any extraction, which would drop the router's patches
save_stage $to
