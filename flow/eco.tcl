# Timing ECO on the routed savona_rx

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/legalize.tcl

# Read the routed database
read_db $build/5_route.odb
source scripts/skew_schedule.tcl
set block [ord::get_db_block]
set started [clock seconds]
read_timing_views
set ::clock_tree_built 1
read_constraints func
set_wire_estimates
set_dont_use $dont_use_cells
limit_slew
set_propagated_clock [all_clocks]

# Read the routed wires at both corners
# The skew script extracts them in a session of its own (STAGE=5_route), since an extraction
# in this session would drop the router's patches from the database that it writes.
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/5_route_schedule_$corner.spef
}
proc report_slacks {stage} {
  foreach side {max min} {
    foreach corner {slow fast} {
      puts "eco: $stage, worst $side slack at the $corner corner [worst_slack $side $corner] ns"
    }
  }
}
report_slacks "routed"

# Note each cell's place and master
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on the extracted wires
# Setup and the electrical limits are repaired first, since a hold buffer must not cost
# setup. With no margin, one round on run tree-4's route left -0.037 ns of setup and
# -0.001 ns of hold once routed, so both keep 50 ps.
global_route -start_incremental
try_repair repair_design -slew_margin 10 -cap_margin 10
try_repair repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 5
if {![try_repair repair_timing -hold -hold_margin 0.05]} {
  legalize
  try_repair repair_timing -hold -hold_margin 0.05
}
legalize
report_slacks "repaired, changed nets estimated"

# Unroute every net whose pins moved or changed
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set unrouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: [dict size $touched] nets touched, $unrouted of them unrouted"
global_route -end_incremental -congestion_report_file $build/reports/5_eco_congestion.rpt

# Fill and route the touched nets in detail
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
puts "eco: routed in [expr {[clock seconds] - $started}] s"

# Write the database before any extraction, which would drop the router's patches
save_stage 5_3_eco
