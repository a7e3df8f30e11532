# Synthesis

yosys -import
source flow/platform.tcl
source flow/config_$::env(LEVEL).tcl
set level $::env(LEVEL)
set out_dir $::env(BUILD_DIR)
puts "synth: $level at $clock_period ps"

# Read cells and macros as black boxes
set lvt_libs [cell_libraries SS L]
set slvt_libs [cell_libraries SS SL]
read_liberty -lib -overwrite {*}[cell_libraries SS {L R SL}] {*}$macro_libs

# Read the RTL
set slang_args [list --top $level]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# Drop parameters from black boxes
# The frontend copies every parameter of the pipe, local ones too, onto its instances. The hardened
# pipe takes no override, and OpenROAD reads no parameters on an instance.
foreach module $synth_blackboxes {
  set names {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# Elaborate and flatten
synth -top $level -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name every flop after its register bit
# Equivalence matches registers by name, so each flop keeps the name of the bit it holds.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# Map flops in LVT
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex [cell_libraries SS L] end] {*}$dont_use_args
opt

# Map logic in LVT and SLVT
setundef -zero
set liberty_args {}
foreach lib [concat $lvt_libs $slvt_libs] {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# Report cell counts
set stat_args {}
foreach lib [concat [cell_libraries SS {L R SL}] $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/reports/synth_stat.txt stat {*}$stat_args
set cells [llength [tee -q -s result.string select -list {t:*_ASAP7_75t_*}]]
set slvt [llength [tee -q -s result.string select -list {t:*_ASAP7_75t_SL}]]
set flops [llength [tee -q -s result.string select -list {t:DFF*}]]
set buffers [llength [tee -q -s result.string select -list t:BUF* t:TIE* t:HB*]]
set macros [llength [tee -q -s result.string select -list {t:fakeram*}]]
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
set summary [open $out_dir/reports/synth_cells.txt w]
puts $summary "cells $cells"
puts $summary "logic_cells [expr {$cells - $buffers}]"
puts $summary "flops $flops"
puts $summary "macros $macros"
puts $summary [format "slvt_pct %.1f" $slvt_share]
close $summary
puts [format "synth: %d cells (%d without buffers and ties), %d flops, %d macros, SLVT %.1f%%" \
  $cells [expr {$cells - $buffers}] $flops $macros $slvt_share]

# Hold the SLVT share
if {$slvt_share > 32.0} {
  error "synth: SLVT share [format %.1f $slvt_share]% is over the 32% limit"
}

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
puts "synth: wrote $out_dir/1_synth.v"
