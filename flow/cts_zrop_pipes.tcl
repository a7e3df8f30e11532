# Pipe and memory clock pins at the top

# Read a pipe's insertion delay
# The views stage writes the mean clock arrival of the pipe's registers beside each corner's Liberty.
proc view_insertion {path} {
  set clock_file [file rootname $path].clock
  set text [exec cat $clock_file]
  if {![regexp {^clk mean_register_arrival ([-0-9.]+)\s*$} $text -> value]} {
    error "no mean register arrival in $clock_file"
  }
  return $value
}

# Late rising arrival of clk at a pin at one corner, in ps, or empty when clk does not reach it
proc clock_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Delay an early clock pin
# Buffers go in front of the pin one at a time until its SS arrival is within 10 ps of the target,
# up to a count. Timing is updated after each, on whatever parasitics the session holds: the caller
# gives the command that refreshes them (none where the session reads a SPEF). Returns the count.
proc pad_clock_pin {pin target cell prefix limit refresh} {
  for {set count 0} {$count < $limit} {incr count} {
    sta::worst_slack_cmd max
    set arrival [clock_arrival $pin SS]
    if {$arrival eq "" || $arrival + 10.0 >= $target} {
      break
    }
    set iterm [sta::sta_to_db_pin $pin]
    insert_buffer -buffer_cell $cell -net [get_nets [[$iterm getNet] getName]] -load_pins $pin \
      -buffer_name ${prefix}_$count -net_name [string map {clkbuf clknet} $prefix]_$count
    eval $refresh
  }
  return $count
}
