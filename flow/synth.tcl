# Synthesis of savona_rx

yosys -import

set design $::env(DESIGN)
set build $::env(BUILD)
set threads $::env(THREADS)
set cell_lib $::env(SLOW_CELL_LIB)
set macro_libs $::env(SLOW_MACRO_LIBS)

# Keep ABC off the clock gate and the cells with no place in logic
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
              sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
  lappend dont_use -dont_use $cell
}

# Read cells and macros as black boxes
read_liberty -lib $cell_lib
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# Read the RTL
# The behavioural clock gate is replaced by flow/clock_gate_cell.v in the file list. Every
# memory is a macro, so arrays are read as registers; an array written on two gated clocks
# would otherwise stay an unmapped memory.
read_slang -j $threads -D SYNTHESIS --keep-hierarchy --ignore-assertions --no-implicit-memories \
  --top $design {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Run the coarse steps with the hierarchy kept
# The twiddle cosine tables become ROMs, and merging their angle register into the read port
# moved it behind the table, so the netlist's registers no longer matched the RTL's; -nordff
# keeps every register where the RTL has it.
synth -top $design -booth -nordff -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -booth -nordff -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Name every flop after the register it holds
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map flops
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# Map logic for delay
# The kit flow's area script maps on structural choices and then buffers and sizes against the
# delay target, which gave the faster netlist on this kit.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_2"
puts $constraints "set_load 15.0"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use -constr $build/abc.constr -D $::env(PERIOD_PS)
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Report cells by unit
tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_hier_stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
tee -q -o $build/reports/synth_stat.json stat -json -liberty $cell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

# Flatten into one netlist
# Cells that mapping left unnamed are numbered first, so that each keeps its unit's prefix.
# splitnets leaves the wires in the order of their addresses in memory, which differ from
# run to run once yosys uses threads. Sort the design by name before numbering, so that
# every run gives the same names.
sort
yosys rename -enumerate
flatten
opt_clean -purge
check -assert -mapped
tee -o $build/reports/synth_stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Name the bits of unpacked arrays as the RTL does
# Arrays are read as flat vectors (--no-implicit-memories above), so a bit of
# `logic [11:0] line_q [16]` is named by its place in the vector, line_q[191], where the RTL
# has line_q[0][11], and the rtl check's pairing of such registers follows its sample draw.
# A second Yosys reads the RTL twice more, with and without implicit memories, to find which
# vector bit holds each element's bit. scripts/array_names.py then writes 1_synth_rtl_names.v,
# the netlist with those flops and nets renamed, for sign-off's equivalence check, and
# array_names.txt, the list of those flops and nets, by which the final stage renames the
# routed database. Placement reads the netlist as written, because global placement puts a
# renamed netlist elsewhere and the base layout is the start of the metal-only ECO.
exec yosys -q -p [join [list \
  {*}[lmap lib [concat $cell_lib $macro_libs] {string cat "read_liberty -lib $lib"}] \
  "read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design $::env(RTL_FILES)" \
  "hierarchy -top $design" "write_json $build/arrays_memories.json" "design -reset" \
  {*}[lmap lib [concat $cell_lib $macro_libs] {string cat "read_liberty -lib $lib"}] \
  "read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --no-implicit-memories --top $design $::env(RTL_FILES)" \
  "hierarchy -top $design" "write_json $build/arrays_flat.json"] "; "]
exec python3 scripts/array_names.py $design $build/arrays_memories.json $build/arrays_flat.json \
  $build/1_synth.v $build/1_synth_rtl_names.v $build/array_names.txt >@ stdout
