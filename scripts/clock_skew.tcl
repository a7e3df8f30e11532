# Clock skew and insertion delay across the hierarchy

# Load the flat design when run on its own
# flat_timing.tcl measures the skew and exits 1 on a miss, so reaching the end here is a pass.
if {![info exists flat_loaded]} {
  set ::env(FLAT_CHECKS) skew
  source scripts/flat_timing.tcl
  exit 0
}

# Limit on level means
# The mean latency of each pipe's registers and of each group of SRAM clock pins must lie within 45 ps
# (5% of the core period) of the top's own registers, the spread that sign-off allows registers on
# port paths in ASAP7.
set skew_limit [setting FLAT_SKEW_LIMIT 45.0]

if {$clocks ne "propagated"} {
  lappend failures "clocks are ideal, so there is no insertion delay to measure"
  return
}

# Collect the latency of every register and SRAM clock pin
# A sink's latency is the late arrival of the rising clock edge at its pin.
set groups {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set full [get_full_name $pin]
  set level top
  regexp {^(u_pipe\d)/} $full -> level
  set kind register
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set kind sram
  }
  set pin_clocks [get_property $pin clocks]
  set latency [get_property $pin arrival_max_rise]
  if {[llength $pin_clocks] != 1 || ![string is double -strict $latency] || abs($latency) > 1e6} {
    lappend unclocked $full
    continue
  }
  set clock [get_name $pin_clocks]
  foreach key [list [list $clock $level $kind] [list $clock all all]] {
    dict lappend groups $key [list $latency $full]
  }
}

# Report each group
set report $out_dir/${name}_skew.txt
set table [open $report w]
puts $table [format "%-8s %-8s %-9s %7s %9s %9s %9s %9s  %s" clock level kind sinks "min ps" "mean ps" "max ps" "skew ps" "latest sink"]
set means {}
foreach key [lsort [dict keys $groups]] {
  lassign $key clock level kind
  set values [lsort -real -index 0 [dict get $groups $key]]
  set least [lindex $values 0 0]
  lassign [lindex $values end] most latest
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + [lindex $value 0]}]
  }
  set mean [expr {$sum / [llength $values]}]
  dict set means $key $mean
  set line [format "%-8s %-8s %-9s %7d %9.1f %9.1f %9.1f %9.1f  %s" $clock $level $kind [llength $values] \
    $least $mean $most [expr {$most - $least}] $latest]
  puts $table $line
  puts "clock_skew: $line"
}
close $table
puts "clock_skew: table in $report"

# Compare each group with the top's own registers
foreach key [dict keys $means] {
  lassign $key clock level kind
  set reference [list $clock top register]
  if {$level eq "all" || $key eq $reference || ![dict exists $means $reference]} {
    continue
  }
  set offset [expr {[dict get $means $key] - [dict get $means $reference]}]
  set verdict [expr {abs($offset) <= $skew_limit ? "pass" : "FAIL"}]
  puts [format "clock_skew: %s %s %s mean is %+.1f ps from the top's registers, limit %.0f ps" \
    $verdict $level $kind $offset $skew_limit]
  if {$verdict eq "FAIL"} {
    lappend failures [format "%s %s on %s mean %+.1f ps from the top's registers" $level $kind $clock $offset]
  }
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] clock pins get no single clock, first [lindex $unclocked 0]"
}
if {![dict size $groups]} {
  lappend failures "no register clock pin found"
}
