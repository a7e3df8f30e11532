# Flat timing across the hierarchy

# Settings from the environment
# The defaults read the runs that signoff leaves under build/signoff. Placed-stage stand-ins in the
# same layout serve as well, with FLAT_CLOCKS=ideal while they have no clock tree.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set top_run [setting FLAT_TOP build/signoff/zrop]
set pipe_run [setting FLAT_PIPE build/signoff/stencil_pipe]
set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set clocks [setting FLAT_CLOCKS propagated]
set checks [setting FLAT_CHECKS {timing skew}]
set out_dir [setting FLAT_OUT build/scripts_flat]
set path_count [setting FLAT_PATHS 20]
set ::env(PLATFORM_DIR) [setting PLATFORM_DIR build/platform/asap7]
set ::env(SIGNOFF_MODE) $mode
sta::set_thread_count [setting FLAT_THREADS 3]
set name ${mode}_$corner
file mkdir $out_dir
puts "flat_timing: $mode mode at $corner, top from $top_run, pipes from $pipe_run, $clocks clocks"

# Check the inputs
set sdc [dict get {func constraints/zrop.sdc shift constraints/zrop_shift.sdc} $mode]
set inputs [list $top_run/layout/final.v $pipe_run/layout/final.v \
  $top_run/parasitics/$corner.spef $pipe_run/parasitics/$corner.spef $sdc]
foreach input $inputs {
  if {![file readable $input]} {
    puts "flat_timing: FAIL no file $input"
    exit 1
  }
}

# Read the corner's Liberty
# The kit's files give some output pins timing groups, which OpenSTA warns about one by one (1212).
source flow/platform.tcl
suppress_msg 1212
foreach library [concat [cell_libraries $corner {L R SL}] $macro_libs] {
  read_liberty $library
}

# Link both netlists
read_verilog $pipe_run/layout/final.v
read_verilog $top_run/layout/final.v
link_design zrop
set pipes [lsort [lmap cell [get_cells -filter "ref_name == stencil_pipe" *] {get_full_name $cell}]]
if {[llength $pipes] != 4} {
  puts "flat_timing: FAIL the top holds [llength $pipes] stencil_pipe instances, not 4"
  exit 1
}
puts "flat_timing: linked [llength [get_cells -hierarchical *]] instances with $pipes"

# Merge the parasitics of both levels
# OpenSTA keeps the parasitics of a net under the highest net it connects to, so a net that crosses a
# pipe edge, read from two files, keeps one side only. The merged SPEF joins both sides at the pin.
# FLAT_SPEF names a merged file to read as it is, for example a damaged one to see the checks fail.
set spef [setting FLAT_SPEF ""]
if {$spef eq ""} {
  set spef $out_dir/zrop_flat_$corner.spef
  set merge [list python3 scripts/merge_spef.py $top_run/parasitics/$corner.spef $spef \
    --partition $pipe_run/parasitics/$corner.spef {*}$pipes]
  if {[catch {exec {*}$merge >@ stdout 2>@ stderr}]} {
    puts "flat_timing: FAIL scripts/merge_spef.py could not merge the parasitics"
    exit 1
  }
} elseif {![file readable $spef]} {
  puts "flat_timing: FAIL no file $spef"
  exit 1
}
puts "flat_timing: reading parasitics from $spef"
sta::redirect_string_begin
read_spef $spef
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {Warning|Error} $messages]} {
  puts "flat_timing: FAIL read_spef reported problems with $spef"
  exit 1
}

# Read the top's constraints
# The clocks are propagated before the SDC is read, so that its port budgets count from the mean
# arrival over every register of the flat design, pipes included.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {not found|no valid objects} $messages]} {
  puts "flat_timing: FAIL $sdc names objects that do not exist in the flat design"
  exit 1
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Report where the port budgets count from
# Sign-off on the top leaves the partitions out of the mean, since they are blocks there, so the
# flat mean and its reference register differ from sign-off's.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock reference
  if {[catch {mean_clock_arrival $clock} mean]} {
    puts "flat_timing: $clock budgets count from $reference, mean not read: $mean"
  } else {
    puts [format "flat_timing: %s budgets count from %s, mean register arrival %.1f ps" $clock $reference $mean]
  }
}

# Derate the pipe's typical-only memories
# The top's SDC derates only the staging buffers, and the pipe's own SDC widens its fakeram_256x64
# delays by 10%, so the flat design does the same.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Count loaded nets without parasitics
# A port or tie output that drives nothing has no net in the SPEF, so only drivers with a load count.
# A partly annotated net leaves some loads without wire, and one whose loads lie across a pipe edge
# was not joined at the pin.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.\n(.*)$} \
  $annotation -> count listed partial partly]} {
  puts "flat_timing: FAIL no annotation summary in report_parasitic_annotation"
  exit 1
}
set unannotated {}
foreach driver [split [string trim $listed] \n] {
  set driver [string trim $driver]
  set object [get_ports -quiet $driver]
  if {[llength $object]} {
    set net [get_nets -quiet $driver]
  } else {
    set object [get_pins -quiet $driver]
    set net [get_nets -quiet -of_objects $object]
  }
  if {![llength $object] || ([llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    lappend unannotated $driver
  }
}
set unjoined {}
foreach line [split $partly \n] {
  if {[regexp {^ (\S+)$} $line -> driver]} {
    set driver_level top
    regexp {^(u_pipe\d)/} $driver -> driver_level
  } elseif {[regexp {^  (\S+)$} $line -> load]} {
    set load_level top
    regexp {^(u_pipe\d)/} $load -> load_level
    if {$load_level eq $driver_level} {
      lappend unannotated "$driver to $load"
    } else {
      lappend unjoined "$driver to $load"
    }
  } elseif {[string trim $line] ne ""} {
    puts "flat_timing: FAIL unparsed annotation line: $line"
    exit 1
  }
}
puts "flat_timing: [llength $unannotated] loaded drivers without parasitics, $count drive nothing, [llength $unjoined] loads across a pipe edge without wire"

set failures {}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}
if {[llength $unjoined]} {
  lappend failures "[llength $unjoined] loads of crossing nets not joined at the pipe edge, first [lindex $unjoined 0]"
}
set flat_loaded 1

# Report setup at the slow corner and hold at the fast one
if {"timing" in $checks} {
  set side [dict get {SS max TT max FF min} $corner]
  set check [dict get {max setup min hold} $side]
  set report $out_dir/${name}_$check.txt
  report_checks -path_delay $side -group_path_count $path_count -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay $side -group_path_count 200 -format end -digits 1 >> $report
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {abs($worst) > 1e9} {
    puts "flat_timing: FAIL no constrained $check path"
    exit 1
  }
  puts [format "flat_timing: %s worst slack %.1f ps, total %.1f ps, paths in %s" $check $worst $total $report]
  report_checks -path_delay $side -group_path_count 5 -format end -digits 1
  if {$worst < 0} {
    lappend failures [format "%s slack %.1f ps at %s" $check $worst $corner]
  }
}

# Measure clock skew and insertion delay
if {"skew" in $checks} {
  source scripts/clock_skew.tcl
}

set verdict [expr {$checks eq "skew" ? "clock_skew" : "flat_timing"}]
foreach failure $failures {
  puts "$verdict: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "$verdict: PASS $checks in $mode mode at $corner"
