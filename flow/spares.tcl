# Spare cells of savona_rx

# Sourced by the placement stage after global placement. Each cluster holds the gates below,
# named spare_cNNN_KIND, with every input held low by the cluster's own tie cells
# (spare_cNNN_tieK) and every output open. Clusters are numbered from the south-west corner,
# row by row.
set spare_mix {
  inv0 sg13g2_inv_1 inv1 sg13g2_inv_1
  nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
  nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
  aoi0 sg13g2_a21oi_1 oai0 sg13g2_o21ai_1
  xor0 sg13g2_xor2_1 mux0 sg13g2_mux2_1
  buf0 sg13g2_buf_2 flop0 sg13g2_dfrbp_1
}
set spare_reach_um 95.0
set spare_tie_fanout 8

set block [ord::get_db_block]
set core [$block getCoreArea]
set reach [ord::microns_to_dbu $spare_reach_um]
set row_height [ord::microns_to_dbu 3.78]

# Find the free rows and keep-outs
# A site is legal for a cluster when a row holds it, no blockage covers it, and it lies
# outside the record port's east end, where the record registers stand at their pins.
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set record_fence [lindex [[[$block findGroup fence_u_pkt_state] getRegion] getBoundaries] 0]
lappend keepouts [list [expr {[$core xMax] - [ord::microns_to_dbu 50.0]}] [$record_fence yMin] [$core xMax] [$record_fence yMax]]

proc spare_row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

proc spare_site_free {x y} {
  foreach box $::keepouts {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min - [ord::microns_to_dbu 15.0] && $x < $x_max + [ord::microns_to_dbu 15.0] &&
        $y >= $y_min && $y < $y_max} {
      return 0
    }
  }
  set left [spare_row_at [expr {$x - [ord::microns_to_dbu 15.0]}] $y]
  set right [spare_row_at [expr {$x + [ord::microns_to_dbu 15.0]}] $y]
  return [expr {$left ne "NULL" && $right ne "NULL"}]
}

# Lay a triangular lattice of sites over the core
# Its spacing gives every point of the core a site within the reach.
set sites {}
set step_x [expr {int(sqrt(3.0) * $reach)}]
set step_y [expr {int(1.5 * $reach)}]
set line 0
for {set y [expr {[$core yMin] + $step_y / 3}]} {$y < [$core yMax]} {incr y $step_y} {
  set offset [expr {$line % 2 ? $step_x / 2 : 0}]
  for {set x [expr {[$core xMin] + $step_x / 4 + $offset}]} {$x < [$core xMax]} {incr x $step_x} {
    if {[spare_site_free $x $y]} {
      lappend sites [list $x $y]
    }
  }
  incr line
}
set lattice_sites [llength $sites]

# Add sites until every placed cell has one within the reach
# A lattice site that fell on a macro leaves the cells along its edge and in the channels
# without one. The cells are counted in bins of 10 um, and the free bin that holds the most
# cells without a site within the reach becomes the next site.
set bin [ord::microns_to_dbu 10.0]
set counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
  dict incr counts $key
}
proc bin_centre {key} {
  lassign $key column row
  return [list [expr {$column * $::bin + $::bin / 2}] [expr {$row * $::bin + $::bin / 2}]]
}
proc covered {point sites} {
  lassign $point x y
  foreach site $sites {
    if {hypot($x - [lindex $site 0], $y - [lindex $site 1]) <= $::reach} {
      return 1
    }
  }
  return 0
}
set open [dict create]
dict for {key count} $counts {
  if {![covered [bin_centre $key] $sites]} {
    dict set open $key $count
  }
}
set span [expr {$reach / $bin + 1}]
set offsets {}
for {set dx -$span} {$dx <= $span} {incr dx} {
  for {set dy -$span} {$dy <= $span} {incr dy} {
    if {hypot($dx, $dy) * $bin <= $reach} {
      lappend offsets $dx $dy
    }
  }
}
set gains [dict create]
dict for {key count} $counts {
  if {![spare_site_free {*}[bin_centre $key]]} continue
  lassign $key column row
  set gain 0
  foreach {dx dy} $offsets {
    set other [list [expr {$column + $dx}] [expr {$row + $dy}]]
    if {[dict exists $open $other]} {
      incr gain [dict get $open $other]
    }
  }
  dict set gains $key $gain
}
while {[dict size $open]} {
  set best {}
  set best_gain 0
  dict for {key gain} $gains {
    if {$gain > $best_gain} {
      set best_gain $gain
      set best $key
    }
  }
  if {$best eq ""} {
    puts "spares: [dict size $open] bins of cells have no free site within [format %.0f $spare_reach_um] um"
    break
  }
  lappend sites [bin_centre $best]
  lassign $best column row
  foreach {dx dy} $offsets {
    set done [list [expr {$column + $dx}] [expr {$row + $dy}]]
    if {![dict exists $open $done]} continue
    set count [dict get $open $done]
    dict unset open $done
    lassign $done done_column done_row
    foreach {ex ey} $offsets {
      set other [list [expr {$done_column + $ex}] [expr {$done_row + $ey}]]
      if {[dict exists $gains $other]} {
        dict incr gains $other -$count
      }
    }
  }
}

# Measure the farthest cell from its nearest site
set largest 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest -1
  foreach site $sites {
    set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  set largest [expr {max($largest, $nearest)}]
}
puts "spares: [llength $sites] clusters ($lattice_sites on the lattice), every placed cell within [format %.1f [ord::dbu_to_microns [expr {int($largest)}]]] um of one"

# Number the clusters from the south-west corner
set sites [lsort -integer -index 0 $sites]
set sites [lsort -integer -index 1 $sites]

# Find the fence of a site
proc spare_fence {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    set box [lindex [$region getBoundaries] 0]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return [lindex [$region getGroups] 0]
    }
  }
  return NULL
}

# Build each cluster in two rows around its site
set spare_cells 0
set spare_area 0.0
set index 0
foreach site $sites {
  lassign $site site_x site_y
  set name [format spare_c%03d $index]
  set row [spare_row_at $site_x $site_y]
  set row_y [[$row getBBox] yMin]
  set orient [$row getOrient]
  set fence [spare_fence $site_x $site_y]
  set gates {}
  foreach {kind cell} $spare_mix {
    if {$kind eq "flop0" && $index % 2} continue
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_$kind]
    lappend gates $inst
  }

  # Place the gates in the site's row and the row above, alternating
  set x_edge [list [expr {$site_x - [ord::microns_to_dbu 12.0]}] [expr {$site_x - [ord::microns_to_dbu 12.0]}]]
  set slot 0
  set inputs {}
  foreach inst $gates {
    set lane [expr {$slot % 2}]
    set y [expr {$row_y + $lane * $row_height}]
    set lane_row [spare_row_at $site_x $y]
    if {$lane_row eq "NULL" || [spare_fence $site_x $y] ne $fence} {
      set y [expr {$row_y - $lane * $row_height}]
      set lane_row [spare_row_at $site_x $y]
    }
    $inst setOrient [$lane_row getOrient]
    $inst setLocation [lindex $x_edge $lane] $y
    $inst setPlacementStatus PLACED
    lset x_edge $lane [expr {[lindex $x_edge $lane] + [[$inst getMaster] getWidth]}]
    incr slot
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }

  # Hold the inputs low, at most the fanout limit a tie
  set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set share [expr {([llength $inputs] + $ties - 1) / $ties}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${name}_tie$tie]
    set net [odb::dbNet_create $block ${name}_low$tie]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $share}] [expr {($tie + 1) * $share - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    set lane [expr {$slot % 2}]
    set y [expr {$row_y + $lane * $row_height}]
    if {[spare_row_at $site_x $y] eq "NULL" || [spare_fence $site_x $y] ne $fence} {
      set y [expr {$row_y - $lane * $row_height}]
    }
    $inst setOrient [[spare_row_at $site_x $y] getOrient]
    $inst setLocation [lindex $x_edge $lane] $y
    $inst setPlacementStatus PLACED
    lset x_edge $lane [expr {[lindex $x_edge $lane] + [[$inst getMaster] getWidth]}]
    incr slot
    lappend gates $inst
  }

  # Keep them out of repair and inside the site's fence
  # Supplies are joined first, since global_connect leaves cells that are set dont_touch alone.
  foreach inst $gates {
    foreach iterm [$inst getITerms] {
      switch [$iterm getSigType] {
        POWER {$iterm connect [$block findNet VDD]}
        GROUND {$iterm connect [$block findNet VSS]}
      }
    }
    $inst setDoNotTouch 1
    if {$fence ne "NULL"} {
      $fence addInst $inst
    }
    incr spare_cells
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  incr index
}
puts "spares: $spare_cells cells in [llength $sites] clusters, [format %.0f $spare_area] um2"
