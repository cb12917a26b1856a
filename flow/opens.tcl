# Spare tie nets that extract open

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/legalize.tcl

# Read the routed database after its ECO and its extraction
# In the first base with spare cells the tie net spare_c064_low1 came out of detailed routing
# whole in the DEF, but the extractor joined only part of it to its tie, and sign-off's
# parasitics check failed it. Routing it again gave the same wire. The pins left apart get a
# tie cell of their own instead, which changes the net's topology. The skew script extracts
# the database in a session of its own (STAGE=5_eco), since an extraction here would drop the
# router's patches from the database that this stage writes.
read_db $build/5_eco.odb
set block [ord::get_db_block]
set started [clock seconds]
set opens [split [string trim [exec python3 scripts/spef_opens.py $build/reports/5_eco_schedule_slow.spef]] \n]
puts "opens: [llength [lsearch -all -not -exact $opens {}]] nets extract open"

# Give the pins apart a tie of their own
# Only a spare cluster's tie net may be split so, since every one of its pins is held low.
global_route -start_incremental
set ties {}
foreach line $opens {
  if {$line eq ""} continue
  set words [split $line]
  set name [lindex $words 0]
  if {![regexp {^(spare_c\d+)_low\d+$} $name - cluster]} {
    error "opens: $name extracts open and is not a spare tie net"
  }
  set net [$block findNet $name]
  set index 0
  while {[$block findInst ${cluster}_tie$index] ne "NULL"} {
    incr index
  }
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${cluster}_tie$index]
  set low [odb::dbNet_create $block ${cluster}_low$index]
  [$tie findITerm L_LO] connect $low
  foreach iterm [$tie getITerms] {
    switch [$iterm getSigType] {
      POWER {$iterm connect [$block findNet VDD]}
      GROUND {$iterm connect [$block findNet VSS]}
    }
  }
  set x 0
  set y 0
  set pins [lrange $words 1 end]
  foreach pin $pins {
    lassign [split $pin /] inst_name terminal
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $terminal]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $low
    $inst setDoNotTouch 1
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $net setDoNotTouch 1
  $low setDoNotTouch 1
  if {[[[$net getFirstOutput] getInst] getGroup] ne "NULL"} {
    [[[$net getFirstOutput] getInst] getGroup] addInst $tie
  }
  $tie setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $tie setPlacementStatus PLACED
  lappend ties [list $tie $net $low]
  puts "opens: $name split, [llength $pins] pins to [$tie getName] on [$low getName]"
}

# Place the new ties and route the changed nets
if {[llength $ties]} {
  remove_fillers
  detailed_placement
  foreach entry $ties {
    lassign $entry tie net low
    [lindex $entry 0] setDoNotTouch 1
    foreach each [list $net $low] {
      if {[$each getWire] ne "NULL"} {
        odb::dbWire_destroy [$each getWire]
      }
    }
  }
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $build/reports/5_5_opens_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "opens: [llength $ties] tie nets split in [expr {[clock seconds] - $started}] s"

# Write the database before any extraction, which would drop the router's patches
save_stage 5_5_opens
