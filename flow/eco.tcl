# Timing ECO on the routed savona_rx

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/legalize.tcl
source $::env(FLOW_DIR)/clock_lib.tcl

# Pick the pass
# Each mode is repaired in a session of its own, since OpenSTA can't replace the port delays
# that one mode's constraints tie to a register. The functional pass repairs the extracted
# route of 5_route and writes 5_3_eco; the shift pass repairs the shift mode's hold on the
# extracted route of 5_3_eco and writes 5_3_shift. In run full7 the ECO repaired the
# functional mode alone and left a shift hold path at -0.091 ns at the fast corner. Each pass
# routes its own changes: when the shift pass's hold buffers were routed by the functional
# session instead, the global router had not seen them change, and three of their nets were
# left with no route at all (ECO on run full9).
# A last pass (ECO_PASS=hold) repairs the functional hold again on the extracted result of
# both: the functional pass times the nets it changes by their placement, and a macro address
# hold that it left at +0.05 ns came out at -0.002 ns once routed (run full12).
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "func"}]
set input [dict get {func 5_route shift 5_3_eco hold 5_3_shift} $pass]
set output [dict get {func 5_3_eco shift 5_3_shift hold 5_3_hold} $pass]
set mode [dict get {func func shift shift hold func} $pass]

# Read the routed database
read_db $build/$input.odb
source scripts/skew_schedule.tcl
set block [ord::get_db_block]
set started [clock seconds]

# Read the three corners and their routed wires, then the constraints
# The skew script extracts the wires in a session of its own (STAGE=5_route or 5_3_eco), since
# an extraction in this session would drop the router's patches from the database that it
# writes. The record port's delays refer to the register whose clock arrival lies nearest the
# mean at every corner loaded, which the constraints pick as they are read. With the slow and
# fast corners alone the ECO took a register 40 ps earlier at the slow corner than sign-off,
# which loads the typical corner too. The typical corner takes the nominal extraction. Loading
# it left the ECO's database of run r12s's route unchanged (trial r12c): that run's last setup
# miss came from rerouting (see the last pass below).
define_corners slow typ fast
foreach corner {slow fast} {
  foreach lib [dict get $::corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
foreach lib [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
    $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib] {
  read_liberty -corner typ $lib
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/${input}_schedule_$corner.spef
}
read_spef -corner typ $build/reports/${input}_schedule.spef
set ::clock_tree_built 1
read_constraints $mode
set_wire_estimates
set_dont_use $dont_use_cells
limit_slew
set_propagated_clock [all_clocks]
proc report_slacks {stage} {
  foreach side {max min} {
    foreach corner {slow fast} {
      puts "eco: $::pass mode, $stage, worst $side slack at the $corner corner [worst_slack $side $corner] ns"
    }
  }
}
report_slacks "routed"

# Estimate the nets that a repair changes from their placement
# Without a source the resizer times a changed net by the wire load model, with no wire at
# all. In run full7 the ECO so saw the clock-gate enable of u_disc.u_gate_s1 at +0.017 ns,
# which came out at -0.203 ns once routed, and took the record buffer's address slews as
# repaired. The nets that no repair touches keep their extracted wires.
est::set_parasitics_src placement

# Note each cell's place and master
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Buffer macro inputs driven from beyond the macro's far side
# A macro blocks Metal1 to Metal4, so the wire from a driver below a macro to a pin on its top
# edge runs around the macro's end, about four times the straight distance that the resizer
# buffers by, and the resizer's own buffers land on the macro and are moved far off. In run
# full7 the record buffer's address counters sat below it and B_ADDR[1] saw 875 um of wire and
# 1.05 ns of slew against its 0.595 ns limit. A buffer beside the middle of the macro's open
# end splits each such net into two halves that run straight.
proc buffer_around_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set edge [ord::microns_to_dbu 2.0]
  set gap [ord::microns_to_dbu 10.0]
  set added 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set crossing [dict create]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set driver [[$other getInst] getBBox]
        set x [expr {([$driver xMin] + [$driver xMax]) / 2}]
        set y [expr {([$driver yMin] + [$driver yMax]) / 2}]
        if {$x <= [$box xMin] || $x >= [$box xMax]} continue
        if {($pin_y >= [$box yMax] - $edge && $y < [$box yMin]) ||
            ($pin_y <= [$box yMin] + $edge && $y > [$box yMax])} {
          dict lappend crossing [$net getName] $iterm
          dict set sources [$net getName] $x
        }
      }
    }

    # Take the nearer end that is not at the core's edge
    dict for {name iterms} $crossing {
      set pin_x [[[lindex $iterms 0] getBBox] xMin]
      set source_x [dict get $sources $name]
      set west [expr {$source_x + $pin_x - 2 * [$box xMin]}]
      set east [expr {2 * [$box xMax] - $source_x - $pin_x}]
      if {[$box xMin] - $gap <= [$core xMin]} { set west Inf }
      if {[$box xMax] + $gap >= [$core xMax]} { set east Inf }
      if {$west == Inf && $east == Inf} continue
      set side [expr {$west <= $east ? "west" : "east"}]
      set x [expr {$side eq "west" ? [$box xMin] - $gap - [$master getWidth] : [$box xMax] + $gap}]
      set buffer [odb::dbInst_create $block $master around_macro_$added]
      set net [odb::dbNet_create $block around_macro_${added}_net]
      [$buffer findITerm A] connect [$block findNet $name]
      [$buffer findITerm X] connect $net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
      puts "eco: [$macro getName] [join [lmap iterm $iterms {[$iterm getMTerm] getName}]] buffered at its $side end"
      incr added
    }
  }
  return $added
}

# Repair on the extracted wires
# Setup and the electrical limits are repaired first, since a hold buffer must not cost
# setup. With no margin, one round on run tree-4's route left -0.037 ns of setup and
# -0.001 ns of hold once routed, so both kept 50 ps. In the first base with spare cells a
# path repaired to +0.052 ns on its estimates came out at -0.003 ns once routed
# (u_disc.s1_visit), so setup keeps 100 ps. A full setup repair in the last pass cannot
# serve instead: its buffering moves stop on nets that the earlier passes routed again
# (RSZ-0074, global route found to 1 of 4 pins). The last pass sizes cells only.
global_route -start_incremental
if {$pass eq "func"} {
  # Delay the earliest flops on the extracted clock wires
  # The tree is balanced on global routes, whose clock wires differ from the routed ones by
  # up to 0.1 ns a net: the core flops spread over 0.42 ns there and 0.63 ns once routed
  # (run full10). Each net's flops that arrive more than 0.55 ns ahead of the latest net's get
  # a buffer of their own, before the repairs time the result. Where more than 40 nets are
  # that early, the spread comes from a late net that a delay cannot mend, and the tree is
  # left as routed: with a late net at 2.30 ns, 546 nets were delayed and 1,975 nets routed
  # again (ECO on run full10). The new nets are left to the resizer's estimate, since
  # estimating one net here stopped the session (signal 11).
  lassign [early_groups core_clk 0.55] latest early
  if {[llength $early] > 40} {
    puts [format "eco: warning: %d flop groups more than 0.55 ns ahead of the latest (%.3f ns), none delayed" [llength $early] $latest]
  } else {
    set index 0
    foreach group $early {
      lassign $group name iterms arrival
      delay_group $name $iterms eco_balance_$index 0
      incr index
    }
    puts [format "eco: %d flop groups more than 0.55 ns ahead of the latest (%.3f ns) delayed" $index $latest]
  }

  puts "eco: [buffer_around_macros] macro input nets buffered around their macros"

  # Repair the electrical limits with scan_en's case analysis lifted
  # Both modes hold scan_en constant, so the resizer skips its nets, and on the extracted wires
  # a buffer of its tree drove 0.43 pF across the stack to the macro wrappers' read enables,
  # 2.647 ns of slew at the slow corner against 2.507 ns (13 pins, trial port-3 of release 1.1).
  unset_case_analysis [get_ports scan_en]
  try_repair repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  try_repair repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 5
}

# Repair the electrical limits again on the routes of the earlier passes
# The functional pass times the nets that it changes by their placement, and the router took
# two of them from the strip below the stack around the record buffer's macro to the record
# port: sg13g2_buf_1 drivers with 0.355 and 0.367 pF against 0.30 pF (run full17).
# Then repair setup on them by sizing and pin swaps alone
# The functional pass repairs the paths below its margin, but its router also reroutes nets
# that no repair touched. In run r12s it lengthened u_packer._1168_ in the record channel from
# 56 to 78 fF (the net of a NOR2 that drives four record port buffers and the long wire round
# the record buffer's macro to the strip), and rec_ready to u_packer.ahead_head[1] fell from
# +0.143 ns on 5_route's wires to -0.016 ns at sign-off; 893 nets changed by more than 2 fF.
# Sizing keeps the resizer off the global routes that the earlier passes left partial, where
# its buffering moves stop (RSZ-0074). On run r12s's database this pass sized three cells up
# and gave +0.054 ns on its estimates and +0.039 ns on the extracted result, timed as sign-off
# times it (trial t1). It keeps 50 ps, since only the sized cells' nets are estimated.
if {$pass eq "hold"} {
  unset_case_analysis [get_ports scan_en]
  try_repair repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  if {![try_repair repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_passes 5]} {
    error "eco: the sizing repair of setup stopped"
  }
  report_slacks "setup sized, changed nets estimated"
}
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
global_route -end_incremental -congestion_report_file $build/reports/${output}_congestion.rpt

# Fill and route the touched nets in detail
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $build/reports/${output}_drc.rpt -droute_end_iter 64 -verbose 1
puts "eco: routed in [expr {[clock seconds] - $started}] s"

# Report touched nets that the router left open
set open_nets {}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets $name
  }
}
puts "eco: [llength $open_nets] touched nets without a route [lrange $open_nets 0 9]"

# Write the database before any extraction, which would drop the router's patches
save_stage $output
