# Hand-off Liberty read-back

set level $::env(LEVEL)
set view_dir $::env(HANDOFF_DIR)/$level
lassign $::env(PROBE_PINS) input output
set clock_pins $::env(CLOCK_PINS)
if {![llength $clock_pins]} {
  error "no clock pins given for $level"
}
set report_path $::env(REPORT)
file mkdir [file dirname $report_path]
set report [open $report_path w]
set failures {}

proc note {line} {
  puts $::report $line
  puts "handoff_lib: $line"
}

# Read the view of every corner
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $view_dir/${level}_$corner.lib
  note "read $view_dir/${level}_$corner.lib"
}

# Instantiate the block with its clock, one input and one output
set probe [file rootname $report_path]_probe.v
set netlist [open $probe w]
puts $netlist "module handoff_probe (clk, data_in, data_out);"
puts $netlist "  input clk;"
puts $netlist "  input data_in;"
puts $netlist "  output data_out;"
puts $netlist "  $level u_block (.clk(clk), .$input\(data_in), .$output\(data_out));"
puts $netlist "endmodule"
close $netlist
read_verilog $probe
link_design handoff_probe

# Time the probe
# The clock is propagated, so that an output's arc is read in full rather than less the block's
# own clock latency, which an ideal clock would take off.
create_clock -name clk -period 909 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 0 -clock clk [get_ports data_in]
set_output_delay 0 -clock clk [get_ports data_out]
report_checks -path_delay max > /dev/null

# Count the pins at each corner
# A bus is listed once as a whole and once a bit, so only bits and single pins are counted.
foreach corner $corners {
  set pins [get_lib_pins ${level}_$corner/$level/*]
  set buses {}
  foreach pin $pins {
    if {[regexp {^(.*)\[} [get_name $pin] -> bus]} {
      dict set buses $bus 1
    }
  }
  set directions {}
  foreach pin $pins {
    if {![dict exists $buses [get_name $pin]]} {
      dict incr directions [get_property $pin direction]
    }
  }
  set counts [lmap {direction count} [lsort -stride 2 $directions] {string cat $count " " $direction}]
  note "$corner pins: [tcl::mathop::+ {*}[dict values $directions]] ([join $counts {, }])"
}

# Report the clock pins at each corner
foreach corner $corners {
  foreach name $clock_pins {
    set pin [get_lib_pins -quiet ${level}_$corner/$level/$name]
    if {![llength $pin]} {
      lappend failures "$corner: no $name pin"
      continue
    }
    set is_clock [get_property $pin is_clock]
    note [format "%s %s: direction %s, clock %s, capacitance %.2f fF" $corner $name \
      [get_property $pin direction] [expr {$is_clock ? "yes" : "no"}] [get_property $pin capacitance]]
    if {!$is_clock} {
      lappend failures "$corner: $name is not a clock pin"
    }
  }
}

# Collect the arcs between two pins of the block
# Each arc gives a minimum and a maximum at every corner, in the order of define_corners.
proc arcs {from to role} {
  set found {}
  set to_vertex [lindex [[get_pins u_block/$to] vertices] 0]
  foreach from_vertex [[get_pins u_block/$from] vertices] {
    set edges [$from_vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge to] ne $to_vertex || [$edge role] ne $role} {
        continue
      }
      foreach arc [$edge timing_arcs] {
        lappend found "[$arc from_edge_name] [$arc to_edge_name]" [$edge arc_delays $arc]
      }
    }
    $edges finish
  }
  return $found
}

# Report one arc kind at each corner and return its worst value per corner
proc report_arcs {label from to role} {
  set found [arcs $from $to $role]
  set worst {}
  if {![llength $found]} {
    lappend ::failures "no $role arc from $from to $to"
    return $worst
  }
  foreach {edges delays} $found {
    set index 1
    foreach corner $::corners {
      set value [expr {[lindex $delays $index] * 1e12}]
      note [format "%s %s (%s): %.2f ps" $corner $label $edges $value]
      if {![dict exists $worst $corner] || $value > [dict get $worst $corner]} {
        dict set worst $corner $value
      }
      incr index 2
    }
  }
  return $worst
}

# Report the sample arcs
report_arcs "setup $input" clk $input setup
set clock_to_output [report_arcs "clock to $output" clk $output "Reg Clk to Q"]

# Hold the corners in order
# A view written in a session with several corners carries the slow clock-to-output at every corner.
if {[dict size $clock_to_output] == 3} {
  lassign [lmap corner $corners {dict get $clock_to_output $corner}] slow typical fast
  if {!($slow > $typical && $typical > $fast)} {
    lappend failures [format "clock to %s is not slowest at SS and fastest at FF (%.2f, %.2f, %.2f ps)" \
      $output $slow $typical $fast]
  }
}

# Judge
foreach failure $failures {
  note "FAIL $failure"
}
close $report
if {[llength $failures]} {
  error "[llength $failures] read-back failures in the views of $level"
}
puts "handoff_lib: $level Liberty read back at [join $corners {, }]"
