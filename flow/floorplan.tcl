# Floorplan of savona_rx

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/legalize.tcl

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_timing_views
read_verilog $build/1_synth.v
link_design $design
read_constraints func
set block [ord::get_db_block]

# Remove the buffers that synthesis inserted
# Repair after placement buffers from real wire lengths instead.
set synth_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_buf_*]]
remove_buffers
puts "floorplan: removed $synth_buffers synthesis buffers"

# Replace every flop by its scan flop
# On this kit scan_replace fails once the power grid exists, so it runs first.
scan_replace

# Give each scan flop back its register's name
# scan_replace appends a number to the name, which equivalence checking would have to undo.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [regexp {^(.*\$_[A-Z0-9]*DFF[A-Z0-9_]*_)_[0-9]+$} $name -> register]} {
    $inst rename $register
  }
}

# Sum cell and macro areas
proc area_um2 {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
set scan_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $inst]}]
  } else {
    set cell_area [expr {$cell_area + [area_um2 $inst]}]
    incr cell_count
    if {[string match sg13g2_*df* [$master getName]]} {
      incr flop_count
      if {[string match sg13g2_sdf* [$master getName]]} {
        incr scan_count
      }
    }
  }
}
puts [format "floorplan: %d cells, %.0f um2 (%d flops, %d scan), macros %.0f um2" \
  $cell_count $cell_area $flop_count $scan_count $macro_area]

# Count the tie cells that placement will keep
# Synthesis leaves one tie cell per module and constant. Placement shares each tie among at
# most 8 nearby pins of its constant (the Liberty fanout limit), so a constant needs an eighth
# of its pins in ties. Most tied pins are reset pins of registers without a reset.
set tie_fanout 8
set tied_pins [dict create sg13g2_tiehi 0 sg13g2_tielo 0]
set tie_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} continue
  incr tie_cells
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict incr tied_pins $master [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
}
set shared_ties 0
dict for {master pins} $tied_pins {
  incr shared_ties [expr {($pins + $tie_fanout - 1) / $tie_fanout}]
}
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set tie_area [expr {[ord::dbu_to_microns [$tie_master getWidth]] * [ord::dbu_to_microns [$tie_master getHeight]]}]
set cell_area [expr {$cell_area + ($shared_ties - $tie_cells) * $tie_area}]
puts [format "floorplan: %d pins tied high and %d low share %d tie cells of %.0f um2" \
  [dict get $tied_pins sg13g2_tiehi] [dict get $tied_pins sg13g2_tielo] $shared_ties [expr {$shared_ties * $tie_area}]]
if {$scan_count != $flop_count} {
  error "[expr {$flop_count - $scan_count}] flops have no scan twin"
}

# Size the core for the starting utilization, macros counted with cells
set utilization 0.56
set aspect 1.3
set site_width 0.48
set row_height 3.78
set margin_x 10.08
set margin_y 11.34
set core_need [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {2.0 * $margin_x + 2.0 * $aspect * $margin_y}]
set die_height [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect * (4.0 * $margin_x * $margin_y - $core_need))) / (2.0 * $aspect)}]

# Hold the core to the east stack's height
# Three facing pairs of 2P macros with 100 um channels and 20 um between pairs.
set macro_height_2p 136.97
set channel 100.0
set pair_gap 20.0
set stack_height [expr {6 * $macro_height_2p + 3 * $channel + 2 * $pair_gap}]
set core_height [expr {ceil(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
puts [format "floorplan: 56%% utilization gives a core %.2f um tall, the east stack needs %.2f um" $core_height $stack_height]
if {$core_height < $stack_height} {
  puts "floorplan: the stack sets the core height; the cell area is below the plan's estimate"
  set core_height [expr {ceil($stack_height / $row_height) * $row_height}]
}
set derived_die_height [expr {$core_height + 2 * $margin_y}]
set derived_die_width [expr {round($aspect * $derived_die_height * 100.0) / 100.0}]
puts [format "floorplan: the derivation gives a die %.2f x %.2f um" $derived_die_width $derived_die_height]

# The outline frozen with the RTL (specification, section "RTL freeze"): the derivation above
# gave it from the frozen netlist, and a change in synthesis no longer moves it
set die_width 1837.84
set die_height 1413.72
set core_width 1817.28
set core_height 1391.04
if {abs($derived_die_width - $die_width) > 0.01 || abs($derived_die_height - $die_height) > 0.01} {
  puts [format "floorplan: warning: the derivation differs from the frozen outline by %.2f x %.2f um; the frozen outline stands" \
    [expr {$derived_die_width - $die_width}] [expr {$derived_die_height - $die_height}]]
}
if {$core_height < $stack_height} {
  error "the frozen core is lower than the east stack"
}
set core_top [expr {$margin_y + $core_height}]
set core_right [expr {$margin_x + $core_width}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y $core_right $core_top]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find a macro by its hierarchical instance name
proc find_macro {path} {
  set inst [$::block findInst [string map {/ .} $path]/u_mem]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {/ .} $path].u_mem]
  }
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "no macro at $path/u_mem"
  }
  return $inst
}

# Find the edge that holds a master's signal pins
proc pin_edge {master} {
  set edges {}
  set width [$master getWidth]
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set box [$mterm getBBox]
    set distances [dict create \
      south [$box yMin] north [expr {$height - [$box yMax]}] \
      west [$box xMin] east [expr {$width - [$box xMax]}]]
    lappend edges [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} {
    error "[$master getName] has signal pins on edges $edges"
  }
  return $edges
}

# Orient a macro so that its pins face one way
proc facing {inst direction} {
  set edge [pin_edge [$inst getMaster]]
  set turns [dict create south,south R0 north,north R0 south,north MX north,south MX]
  if {![dict exists $turns $edge,$direction]} {
    error "cannot turn pins on the $edge edge to face $direction"
  }
  return [dict get $turns $edge,$direction]
}

# Place a macro with its lower left corner at x y
proc put_macro {path x y direction} {
  set inst [find_macro $path]
  set orientation [facing $inst $direction]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-22s %s at %.2f %.2f, pins face %s" $path $orientation $x $y $direction]
}

# Place the FFT delay line in the north-west corner
set fft_master [[find_macro u_fft/u_fft_dly] getMaster]
set fft_width [ord::dbu_to_microns [$fft_master getWidth]]
set fft_height [ord::dbu_to_microns [$fft_master getHeight]]
put_macro u_fft/u_fft_dly $margin_x [expr {$core_top - $fft_height}] south

# Stack three facing pairs flush with the east core edge
# Each upper macro faces south and each lower one north, so both pin rows face the pair's channel.
set stack_master [[find_macro u_disc/u_prev_bin] getMaster]
set stack_width [ord::dbu_to_microns [$stack_master getWidth]]
set stack_x [expr {$core_right - $stack_width}]
set pairs {
  {u_disc/u_prev_bin u_disc/u_soft_hist}
  {u_corr/u_win_hi u_corr/u_win_lo}
  {u_tracker/u_pkt_state u_packer/u_rec_buf}
}
set channels {}
set pair_top $core_top
foreach pair $pairs {
  lassign $pair upper lower
  set channel_top [expr {$pair_top - $macro_height_2p}]
  set channel_bottom [expr {$channel_top - $channel}]
  put_macro $upper $stack_x $channel_top south
  put_macro $lower $stack_x [expr {$channel_bottom - $macro_height_2p}] north
  lappend channels [list $channel_bottom $channel_top $upper $lower]
  set pair_top [expr {$channel_bottom - $macro_height_2p - $pair_gap}]
}

# Check that every macro is legal
proc check_macros {} {
  set core [$::block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "[$inst getName] lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "[$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "[$inst getName] is not fixed"
    }
    foreach {name other} $boxes {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
          [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        error "[$inst getName] overlaps $name"
      }
    }
    lappend boxes [$inst getName] $box
  }
  puts "floorplan: [expr {[llength $boxes] / 2}] macros inside the core, on grid, apart"
}
check_macros

# Cut rows under the macros with a halo for pin access
set halo 4.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Block the gaps between pairs
# A strip 20 um tall between two blind macro edges can hold nothing useful.
set stack_left [expr {$stack_x - $halo}]
foreach index {1 2} {
  set gap_top [expr {$core_top - $index * (2 * $macro_height_2p + $channel) - ($index - 1) * $pair_gap}]
  create_blockage -region [list $stack_left [expr {$gap_top - $pair_gap}] $core_right $gap_top]
}

# Soften the placement at the channel mouths
# Logic piled at a mouth blocks the 150 to 180 signals that leave each channel.
set mouth_depth 30.0
foreach channel $channels {
  lassign $channel bottom top
  create_blockage -soft -region [list [expr {$stack_left - $mouth_depth}] $bottom $stack_left $top]
}

# Fence each channel for its macros' own registers
# The read data registers, and the registers and gates that drive the macro inputs, sit in a
# channel; everything else is kept out by the fence. A register that feeds its own input
# through logic, such as an address counter, stays with that logic: in run full3 each
# address counter's carry chain ran between the channel and its logic across the macro, 130
# to 200 fF a stage, and missed setup by 2.3 ns. With the read registers alone in the
# channels, global placement diverged in the nearly empty discriminator channel (GPL-0305,
# run full5). Tie cells join the fences in placement, once each tied pin has a tie of its own.
proc feeds_itself {flop} {
  set front [list $flop]
  set seen [dict create]
  for {set level 0} {$level < 12 && [llength $front]} {incr level} {
    set next {}
    foreach cell $front {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          set other [$load getInst]
          if {$other eq $cell || [dict exists $seen $other]} continue
          dict set seen $other 1
          if {$other eq $flop} {
            return 1
          }
          set name [[$other getMaster] getName]
          if {![[$other getMaster] isBlock] && ![string match sg13g2_*df* $name]} {
            lappend next $other
          }
        }
      }
    }
    set front $next
  }
  return 0
}
# Order cells by name
# A handle's text is its address, which differs from run to run, so sorting handles would
# change the fence's member order and with it the placement.
proc by_name {a b} {
  string compare [$a getName] [$b getName]
}
proc macro_side_cells {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
      set name [[$cell getMaster] getName]
      if {[string match sg13g2_tie* $name]} continue
      if {[$iterm isOutputSignal]} {
        if {[string match sg13g2_*df* $name]} {
          lappend found $cell
        }
      } elseif {[$other isOutputSignal]} {
        lappend found $cell
        if {![string match sg13g2_*df* $name]} {
          foreach input [$cell getITerms] {
            set source [$input getNet]
            if {![$input isInputSignal] || $source eq "NULL"} continue
            foreach driver [$source getITerms] {
              if {[$driver isOutputSignal] && [string match sg13g2_*df* [[[$driver getInst] getMaster] getName]]} {
                lappend found [$driver getInst]
              }
            }
          }
        }
      }
    }
  }
  set kept {}
  foreach cell [lsort -unique -command by_name $found] {
    if {[string match sg13g2_*df* [[$cell getMaster] getName]] && [feeds_itself $cell]} continue
    lappend kept $cell
  }
  return $kept
}

foreach channel $channels {
  lassign $channel bottom top upper lower
  set name fence_[lindex [split $upper /] end]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $stack_x] [ord::microns_to_dbu [expr {$bottom + $halo}]] \
    [ord::microns_to_dbu $core_right] [ord::microns_to_dbu [expr {$top - $halo}]]
  set group [odb::dbGroup_create $region $name]
  set members [lsort -unique -command by_name [concat [macro_side_cells [find_macro $upper]] [macro_side_cells [find_macro $lower]]]]
  foreach cell $members {
    $group addInst $cell
  }
  puts [format "floorplan: channel %.2f to %.2f holds %d cells of %s and %s" $bottom $top [llength $members] $upper $lower]
}

# Place the pins of one interface evenly along part of an edge
proc place_edge_pins {edge names from to} {
  set die [$::block getDieArea]
  set layer [dict get {north Metal2 south Metal2 east Metal3 west Metal3} $edge]
  set pitch [dict get {north 0.48 south 0.48 east 0.42 west 0.42} $edge]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    set track [expr {round($position / $pitch) * $pitch}]
    switch $edge {
      north {set location [list $track [ord::dbu_to_microns [$die yMax]]]}
      south {set location [list $track 0]}
      east {set location [list [ord::dbu_to_microns [$die xMax]] $track]}
      west {set location [list 0 $track]}
    }
    if {$edge in {north south}} {
      set size {0.2 1.0}
    } else {
      set size {1.0 0.2}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

# List the bits of a bus
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Place clock, reset and scan pins on the north edge between the FFT macro and the stack
set north_from [expr {$margin_x + $fft_width + 5.0}]
set north_to [expr {$stack_x - 5.0}]
place_edge_pins north [concat core_rst_n scan_mode scan_en [bus scan_in 8] core_clk [bus scan_out 8]] $north_from $north_to

# Place the ADC pins on the upper middle of the west edge
set west_top [expr {$core_top - $fft_height - 40.0}]
place_edge_pins west [concat adc_clk adc_rst_n adc_valid [bus adc_data 32]] [expr {$west_top - 300.0}] $west_top

# Place the record pins at the mouth of the third channel
lassign [lindex $channels 2] record_bottom record_top
place_edge_pins east [concat rec_ready rec_valid [bus rec_data 32]] [expr {$record_bottom + $halo}] [expr {$record_top - $halo}]

# Place the ring pins on the south edge west of the stack
place_edge_pins south {ring_clk ring_rst_n ring_in ring_out} [expr {$stack_x - 400.0}] [expr {$stack_x - 200.0}]

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# Keep the record port at its pins
# The record pins stand on the east edge at the record channel's east end. The registers that
# drive rec_data and rec_valid, the gates of their hold loops (each register keeps its word
# through gates that take its own output back to its input), the gates on rec_ready's paths
# to them and the gates that rec_ready reaches first join the record channel's fence, and placement puts each register at the
# channel's east end in the row of its pin (flow/place.tcl), so that the wire between each
# register and its pin stays short. Each output's wire is then part of its register's cell and
# port buffer, which the Liberty views model, and not about 1 mm of wire that they lump at the
# driver (release 1.0: rec_data registers in the strip below the stack, 0.2 to 0.4 pF of wire
# on each output). A fence of their own at the pins, 52.8 um wide, was tried first: global
# placement left its cells where it started them (overflow 1.12 throughout) and diverged
# (GPL-0307).
set port_group [$block findGroup fence_[lindex [split [lindex $channels 2 2] /] end]]
lassign [record_port_cells] registers first_cells
set port_cells $first_cells
foreach entry $registers {
  lassign $entry flop buffers cells
  lappend port_cells $flop {*}$cells
}
set port_cells [lsort -unique -command by_name $port_cells]
foreach cell $port_cells {
  if {[$cell getGroup] eq "NULL"} {
    $port_group addInst $cell
  } elseif {[$cell getGroup] ne $port_group} {
    error "[$cell getName] of the record port is already in [[$cell getGroup] getName]"
  }
}

# Split the fence's wide nets under buffers of at most 8 loads each
# The hold-loop select reaches one gate of every bit (33 loads); clock and tie nets are left
# to the tree and the tie repair. Global placement starts a
# fence's cells at one point, and its timing-driven rebuffering of that critical net, with all
# 33 loads there, found no option within the fanout limit of 8 and stopped (RSZ-2008; a first
# trial, with the port's cells in a fence of their own). The
# buffers, in the fence, hold 8 loads each, taken in name order, which is bit order. Placement
# keeps them through global placement.
set split_buffers 0
set wide {}
foreach cell $port_cells {
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend wide [[$iterm getNet] getName] $iterm
  }
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach name [lsort [dict keys $wide]] {
  set loads [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} [dict get $wide $name]]
  if {[llength $loads] <= 8} continue
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set buffer [odb::dbInst_create $block $buffer_master record_port_split_[incr split_buffers]]
    set output [odb::dbNet_create $block record_port_split_[set split_buffers]_net]
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm X] connect $output
    foreach iterm [lrange $loads $first [expr {$first + 7}]] {
      $iterm disconnect
      $iterm connect $output
    }
    $port_group addInst $buffer
    lappend port_cells $buffer
  }
  puts "floorplan: record port net $name split over [expr {([llength $loads] + 7) / 8}] buffers"
}
puts [format "floorplan: the record channel's fence takes the record port's %d cells" [llength $port_cells]]

save_stage 2_1_macros

# Build the power grid
source $::env(FLOW_DIR)/pdn.tcl

# Report the floorplan
set report [open $build/reports/floorplan.txt w]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "stack_height_um %.2f" $stack_height]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report "cells $cell_count"
puts $report "scan_flops $scan_count"
puts $report "shared_tie_cells $shared_ties"
puts $report "synthesis_buffers_removed $synth_buffers"
close $report

save_stage 2_floorplan
