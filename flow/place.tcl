# Placement of savona_rx

source $::env(FLOW_DIR)/setup.tcl

# Read the floorplan
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
read_timing_views
read_constraints func
set_wire_estimates
set_dont_use $dont_use_cells
check_constrained

# Buffer every port
# buffer_ports skips inputs under case analysis, so the scan controls get their buffers by name.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
foreach port {scan_en scan_mode} {
  set loads [lsearch -all -inline -not [lmap term [[[$block findBTerm $port] getNet] getITerms] {
    expr {[$term isInputSignal] ? "[[$term getInst] getName]/[[$term getMTerm] getName]" : ""}
  }] ""]
  insert_buffer -buffer_cell sg13g2_buf_2 -buffer_name ${port}_buffer -net_name ${port}_buffered -load_pins $loads
}

# Place globally, driven by timing
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1
save_stage 3_1_global

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Let the channels keep the repair cells of their own registers and ports
# Ties and buffers added after the fences were drawn belong to no group, so detailed placement
# would have to push them out of the channel, away from the register or pin they serve. The
# record pins sit at the third channel's east mouth, so their port buffers stay there too.
proc adopt_channel_cells {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set adopted 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
      if {![regexp {^sg13g2_(buf|inv|tie|dlygate)} [[$inst getMaster] getName]]} continue
      set serves 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getBTerms]]} {
          set serves 1
        }
        foreach other [$net getITerms] {
          if {[[$other getInst] getGroup] eq $group} {
            set serves 1
          }
        }
      }
      if {$serves} {
        $group addInst $inst
        incr adopted
      }
    }
    puts "place: [$region getName] adopted $adopted repair cells"
  }
}
adopt_channel_cells

# Place in rows
detailed_placement
optimize_mirroring
check_placement -verbose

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
