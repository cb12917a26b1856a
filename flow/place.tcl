# Placement of savona_rx

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/legalize.tcl

# Read the floorplan
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
read_timing_views
read_constraints func
free_scan_controls
limit_slew
set_wire_estimates
set_dont_use $dont_use_cells
check_constrained

# Find the pins that a tie cell holds
proc tie_loads {tie} {
  set loads {}
  foreach iterm [$tie getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $tie} {
        lappend loads $load
      }
    }
  }
  return $loads
}

# Find the fence of a tied pin
# A macro pin belongs to the channel fence whose reach holds it, since the macro itself is in
# no group.
proc pin_fence {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [$inst getGroup]
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [[ord::get_db_block] getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    lassign [channel_reach $region] x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return [lindex [$region getGroups] 0]
    }
  }
  return NULL
}

# Check that every tied pin holds its constant
# Each pin of the floorplan's tie nets must still be driven by a tie of the same constant, every
# tie must hold between one pin and the Liberty fanout limit, and sit in the fence of its pins.
set tie_constant {sg13g2_tiehi 1 sg13g2_tielo 0}
set tie_fanout 8
proc check_ties {expected} {
  set block [ord::get_db_block]
  set wrong {}
  dict for {pin constant} $expected {
    lassign $pin name terminal
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend wrong "$name is gone"
      continue
    }
    set net [[$inst findITerm $terminal] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    set master [expr {$driver eq "NULL" ? "none" : [[[$driver getInst] getMaster] getName]}]
    if {![dict exists $::tie_constant $master] || [dict get $::tie_constant $master] != $constant} {
      lappend wrong "$name/$terminal is driven by $master, not a tie to $constant"
    }
  }
  set ties 0
  set most 0
  foreach inst [$block getInsts] {
    if {![dict exists $::tie_constant [[$inst getMaster] getName]]} continue
    incr ties
    set net [[$inst getFirstOutput] getNet]
    set count [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set most [expr {max($most, $count)}]
    if {$count < 1 || $count > $::tie_fanout} {
      lappend wrong "[$inst getName] holds $count pins"
    }
    foreach load [tie_loads $inst] {
      if {[pin_fence $load] ne [$inst getGroup]} {
        lappend wrong "[$inst getName] is outside the fence of [[$load getInst] getName]"
        break
      }
    }
  }
  if {[llength $wrong]} {
    puts [join [lrange $wrong 0 19] \n]
    error "[llength $wrong] tie faults"
  }
  puts "ties: [dict size $expected] tied pins hold their constants, from $ties tie cells of at most $most pins"
}

# Record the constant of every tied pin
# The RTL ties scan_out low. Those ports keep a tie each until scan stitching drives them.
set tied [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $tie_constant $master]} continue
  foreach iterm [tie_loads $inst] {
    dict set tied [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] [dict get $tie_constant $master]
  }
}

# Tie each constant input with its own cell for global placement
# Global placement then sees no long tie nets. Each tie joins the fence of the pin it holds.
repair_tie_fanout -separation 2.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2.0 sg13g2_tiehi/L_HI
foreach inst [$block getInsts] {
  if {![dict exists $tie_constant [[$inst getMaster] getName]]} continue
  set loads [tie_loads $inst]
  if {[llength $loads] == 0} continue
  set fence [pin_fence [lindex $loads 0]]
  if {$fence ne "NULL"} {
    $fence addInst $inst
  }
}

# Buffer every port
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# Place globally, driven by timing
# The record port's split buffers stay through it (see the floorplan).
set split_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] record_port_split_*]
foreach name $split_buffers {
  set_dont_touch [get_cells $name]
}
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1
foreach name $split_buffers {
  unset_dont_touch [get_cells $name]
}

# Put the record port's registers at their pins
# Global placement kept them in the record channel's fence. Taken in the order of their pins,
# each register goes to the channel's row nearest its pin, two to a row, with its port buffer
# between it and the core edge, and is locked there. Its hold-loop gates and the cells on
# rec_ready's paths to it (with any buffer that global placement put there, which joins the
# fence) start beside it, the cells that take rec_ready beside the middle row, and
# legalization places them and moves the channel's other cells out of the way.
proc place_record_port {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set region [[$block findGroup fence_u_pkt_state] getRegion]
  set fence [lindex [$region getBoundaries] 0]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax] && [$box xMax] == [$core xMax]} {
      lappend rows [list [$box yMin] [$row getOrient]]
    }
  }
  lassign [record_port_cells] registers first_cells
  set ports {}
  foreach entry $registers {
    lassign $entry flop buffers cells
    if {![llength $buffers]} {
      error "the register [$flop getName] drives its pin without a port buffer"
    }
    set port_net [[[lindex $buffers 0] findITerm X] getNet]
    set box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
    lappend ports [list [expr {([$box yMin] + [$box yMax]) / 2}] [$flop getName] $flop $buffers $cells]
  }
  set used [dict create]
  set moved {}
  foreach port [lsort -integer -index 0 $ports] {
    lassign $port pin_y name flop buffers cells
    set best ""
    foreach row $rows {
      lassign $row y orient
      if {[dict exists $used $y] && [dict get $used $y] >= 2} continue
      set distance [expr {abs($y + [[$flop getMaster] getHeight] / 2 - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $y $orient]
      }
    }
    if {$best eq ""} {
      error "the record channel has no row left for $name"
    }
    lassign $best - y orient
    set slot [expr {[dict exists $used $y] ? [dict get $used $y] : 0}]
    dict set used $y [expr {$slot + 1}]
    set pair_width [expr {[[$flop getMaster] getWidth] + [[[lindex $buffers 0] getMaster] getWidth]}]
    set x [expr {[$core xMax] - ($slot + 1) * $pair_width}]
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus LOCKED
    foreach cell $buffers {
      $cell setOrient $orient
      $cell setLocation [expr {$x + [[$flop getMaster] getWidth]}] $y
    }
    foreach cell $cells {
      if {[$cell getGroup] eq "NULL"} {
        [$block findGroup fence_u_pkt_state] addInst $cell
      }
      $cell setLocation [expr {$x - [ord::microns_to_dbu 8.0]}] $y
    }
    lappend moved $flop
  }
  set x [expr {[$core xMax] - 2 * [ord::microns_to_dbu 19.2] - [ord::microns_to_dbu 8.0]}]
  set middle [lindex [lindex $rows [expr {[llength $rows] / 2}]] 0]
  foreach cell $first_cells {
    $cell setLocation $x $middle
  }
  puts "place: [llength $moved] record port registers placed at their pins and locked"
}
place_record_port
save_stage 3_1_global

# Gather the tied pins by constant and fence
set pins [dict create]
set pin_count 0
set ties_placed 0
foreach inst [$block getInsts] {
  if {![dict exists $tie_constant [[$inst getMaster] getName]]} continue
  set loads [tie_loads $inst]
  if {[llength $loads] == 0} continue
  incr ties_placed
  incr pin_count [llength $loads]
  foreach iterm $loads {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend pins [list [[$inst getMaster] getName] [pin_fence $iterm]] [list $x $y $iterm]
  }
}

# Group nearby pins of one constant and fence
# A group starts at the westmost open pin and takes its nearest open neighbours within the
# reach, up to the fanout limit. Pins are binned by the reach so that only nine bins are searched.
# Tied registers lie about 20 um apart, so a reach of 50 um is needed to fill most groups. It
# keeps every pin within about 65 um of its tie.
set tie_reach [ord::microns_to_dbu 50.0]
set groups {}
dict for {key found} $pins {
  set found [lsort -integer -index 0 $found]
  set bins [dict create]
  set open [dict create]
  for {set index 0} {$index < [llength $found]} {incr index} {
    lassign [lindex $found $index] x y
    dict lappend bins "[expr {$x / $tie_reach}] [expr {$y / $tie_reach}]" $index
    dict set open $index 1
  }
  for {set seed 0} {$seed < [llength $found]} {incr seed} {
    if {![dict exists $open $seed]} continue
    dict unset open $seed
    lassign [lindex $found $seed] seed_x seed_y
    set near {}
    foreach column {-1 0 1} {
      foreach row {-1 0 1} {
        set bin "[expr {$seed_x / $tie_reach + $column}] [expr {$seed_y / $tie_reach + $row}]"
        if {![dict exists $bins $bin]} continue
        foreach index [dict get $bins $bin] {
          if {![dict exists $open $index]} continue
          lassign [lindex $found $index] x y
          set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
          if {$distance <= $tie_reach} {
            lappend near [list $distance $index]
          }
        }
      }
    }
    set members [list $seed]
    foreach candidate [lrange [lsort -integer -index 0 $near] 0 [expr {$tie_fanout - 2}]] {
      set index [lindex $candidate 1]
      dict unset open $index
      lappend members $index
    }
    lappend groups [list [lindex $key 1] [lmap index $members {lindex $found $index}]]
  }
}

# Keep one tie per group at the group's centre
# A channel's tie is held inside its fence box, since the centre of macro pins lies on the macro.
foreach group $groups {
  lassign $group fence members
  set net [[lindex $members 0 2] getNet]
  set tie [[$net getFirstOutput] getInst]
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  set x [expr {$x - [[$tie getMaster] getWidth] / 2}]
  set y [expr {$y - [[$tie getMaster] getHeight] / 2}]
  if {$fence ne "NULL"} {
    set box [lindex [[$fence getRegion] getBoundaries] 0]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$tie getMaster] getWidth])}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$tie getMaster] getHeight])}]
  }
  $tie setLocation $x $y
  foreach member [lrange $members 1 end] {
    set iterm [lindex $member 2]
    $iterm disconnect
    $iterm connect $net
  }
}

# Remove the ties left without pins
# The resizer removes them, because cells destroyed behind its back after timing-driven placement
# crash its next repair. Nothing else in the design is dead, so it must remove exactly those.
set spare_ties [expr {$ties_placed - [llength $groups]}]
set cell_count [llength [$block getInsts]]
eliminate_dead_logic
set removed [expr {$cell_count - [llength [$block getInsts]]}]
if {$removed != $spare_ties} {
  error "eliminate_dead_logic removed $removed cells, not the $spare_ties spare ties"
}
puts "place: $pin_count tied pins share [llength $groups] tie cells in place of $ties_placed"
check_ties $tied

# Add the spare cells before detailed placement
source $::env(FLOW_DIR)/spares.tcl

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Place in rows, then repair setup on the legal placement
# Legalizing moves repair buffers out of the channels, which can stretch the nets they drive,
# so a second round repairs what the first round's legalization undid. The resizer keeps the
# wire estimates of moved cells from before the move, so each round estimates the wires again.
legalize
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
legalize
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap
legalize
optimize_mirroring

# Stack each synchronizer's two flops and lock them, then legalize around them
stack_sync_pairs
legalize

# Check that repair kept every tie
check_ties $tied

# Connect the supplies of the new cells and check the grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage 3_place

# Report timing at the slow corner
set stage_name 3_place
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/image.tcl
