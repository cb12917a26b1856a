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

# Buffer every port
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# Place globally, driven by timing
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1
save_stage 3_1_global

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Place in rows, then repair setup on the legal placement
# Legalizing moves repair buffers out of the channels, which can stretch the nets they drive,
# so a second round repairs what the first round's legalization undid.
legalize
repair_timing -setup -skip_pin_swap
legalize
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap
legalize
optimize_mirroring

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
