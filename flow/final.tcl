# Final views of savona_rx

source $::env(FLOW_DIR)/setup.tcl

# Read the routed database after its ECO (the base: after its open tie nets are split)
read_db $build/[expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "5_eco"}].odb
set block [ord::get_db_block]
global_connect

# Name the registers of unpacked arrays as the RTL does
source $::env(FLOW_DIR)/rtl_names.tcl

# Write the database, DEF and netlist
# The netlist leaves out fill cells, which have no function.
save_stage 6_final
write_def $build/6_final.def
set fillers [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isFiller] ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells $fillers $build/6_final.v
puts "final: wrote 6_final.odb, 6_final.def and 6_final.v"

# Point a run-time copy of the kit's KLayout technology at the LEFs
# KLayout finds LEFs relative to the DEF's folder, and a GDS streamed with a wrong path
# silently loses its vias.
set template [open $platform/sg13g2.lyt]
set technology [read $template]
close $template
set lef_entries ""
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  append lef_entries "<lef-files>[exec realpath --relative-to=$build $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
regsub {<map-file>.*?</map-file>} $technology "<map-file>$platform/sg13g2.map</map-file>" technology
set stream [open $build/6_final.lyt w]
puts -nonewline $stream $technology
close $stream

# Stream the layout with the kit's cells and macros
# The SRAM views hold empty placeholder cells of their bit kit, which are allowed.
set gds_files [list $platform/gds/sg13g2_stdcell.gds]
foreach lef $macro_lefs {
  lappend gds_files $sram/gds/[file rootname [file tail $lef]].gds
}
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$build/6_final.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/6_final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "final: wrote 6_final.gds"
