# Record-port trace against a deep cone

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/legalize.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# Trace the floorplan as it is
lassign [record_port_cells] registers first_cells
set beside [tcl::mathop::+ {*}[lmap entry $registers {llength [lindex $entry 2]}]]
puts "record_trace: floorplan traced, [llength $registers] registers with $beside cells beside them"

# Plant a chain of 30 buffers behind rec_ready
# The cone past the chain lies beyond the trace's 24 levels, so the trace must stop with an
# error instead of leaving those cells out.
set ready_net [[$block findBTerm rec_ready] getNet]
set loads [lmap iterm [$ready_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set net $ready_net
for {set index 0} {$index < 30} {incr index} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] record_trace_chain_$index]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block record_trace_chain_$index]
  [$buffer findITerm X] connect $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
if {[catch {record_port_cells} message]} {
  puts "record_trace: planted chain stopped the trace: $message"
  puts "record_trace: PASS"
} else {
  puts "record_trace: FAIL, the trace passed a cone deeper than its limit"
  exit 1
}
