# Routing of savona_rx

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/legalize.tcl

# Read the repaired tree
read_db $build/4_cts.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set started [clock seconds]

# Report a step's time and memory
proc step_done {name} {
  set status [exec cat /proc/[pid]/status]
  regexp {VmHWM:\s+(\d+)} $status -> peak_kb
  puts [format "route: %s done at %d s, peak memory %.1f GB" $name \
    [expr {[clock seconds] - $::started}] [expr {$peak_kb / 1048576.0}]]
}

# Put Metal1 to Metal5 on the cells' grid
# The platform's tracks miss the cells' pins. Tracks of 0.48 um across and 0.42 um up on
# every layer line up with the sites and the rows, and route in a third of the time.
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid ne "NULL"} {
    set x [ord::dbu_to_microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
    set y [ord::dbu_to_microns [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
    if {abs($x - 0.48) < 0.001 && abs($y - 0.42) < 0.001} continue
    odb::dbTrackGrid_destroy $grid
  }
  make_tracks $name -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  puts "route: $name tracks made at 0.48 by 0.42 um"
}

# Route signals and clocks on Metal2 to Metal5
# Metal1 serves pin access only, and nothing is routed above Metal5. Crowding Metal2 slows detailed routing most, so it keeps
# the largest share of its tracks free.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
pin_access
step_done "pin access"
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
step_done "global route"

# Protect gates with diodes
# The margin keeps the repaired nets well inside the kit's ratio, since the detailed
# router's wires come out longer than the global routes.
# A diode beside a macro pin lands between a channel fence and its macro, where the repair's
# own placement finds no site. The channel then adopts it and the flow's legalization places it.
if {[catch {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30} message]} {
  puts "route: antenna repair could not place all diodes ($message), legalizing them with the channels"
}
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_diodes.rpt
save_stage 5_1_grt
step_done "antenna repair"

# Fill the rows before detailed routing
# Decap cells break the kit's Metal1 spacing rule, so plain fill cells only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
step_done "fill"

# Route in detail within the same layers
detailed_route \
  -output_drc $build/reports/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
step_done "detailed route"

# Write the routed database before any extraction, which would drop the router's patches
save_stage 5_2_droute
step_done "route"
