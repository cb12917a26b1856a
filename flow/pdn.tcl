# Power grid of savona_rx

# Connect cell and macro supply pins
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with the block's supply pins on TopMetal1
# Metal1 rails reach the TopMetal1 stripes through stacked vias. Horizontal Metal5 stripes
# across the cell rows would lie along the rails and block those stacks, so Metal5 carries
# supply only over the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 18.9 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid crossing the SRAMs' Metal4 supply pins
# A pitch of 16.8 um puts a VDD stripe over every VDD! and VDDARRAY! pin range, the shortest
# being 18.9 um on the 64x64 macro, whichever way the macro is mirrored.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 16.8 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check every supply net
# Cells are not placed yet, so only the rails, stripes and macros are checked here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
