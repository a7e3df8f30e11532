# Two-corner stage loading

# Pin the thread count
# Detailed routing and repair give the same result only at the same count, so make passes it.
set flow_threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $flow_threads

# Read every view at SS and FF
# Setup is repaired at SS and hold at FF. The memories have a typical view only, which both corners
# read and the SDC derates, and the pipe brings one view for each corner.
proc load_corners {} {
  global tech_lef cell_lefs macro_lefs macro_libs extra_lefs extra_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $extra_lefs] {
    read_lef $lef
  }
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat [cell_libraries $corner {L R SL}] $macro_libs] {
      read_liberty -corner $corner $lib
    }
    if {[info exists extra_libs($corner)]} {
      read_liberty -corner $corner $extra_libs($corner)
    }
  }
}

# Read a stage after placement
# With tree_built set, the SDC budgets the ports against the mean clock arrival of the built tree.
proc load_corner_stage {odb tree_built} {
  global dont_use_cells platform_dir
  load_corners
  read_db $odb
  set ::clock_tree_built $tree_built
  read_constraints $::env(SDC_FILE)
  source $platform_dir/setRC.tcl

  # Estimate clock wires on M5
  # The platform's clock estimate of 51 ohm/um is a lower-layer figure. The tree runs on M4 to M6
  # (M7 at the top), and M5 has 19 ohm/um.
  set_wire_rc -clock -layer M5

  # Time scan_en at the shift period
  # As at placement, the flow leaves scan_en free so that shift paths get hold repair, and gives
  # its setup the 11 core cycles of a shift period.
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  set_multicycle_path -hold 10 -from [get_ports scan_en]
  if {[llength [get_clocks -quiet reg_clk]]} {
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
  }

  # Give M8 and M9 the extraction rules' resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

  # Keep repair in LVT and SLVT
  set_dont_use $dont_use_cells
  set_dont_use [get_lib_cells */*_ASAP7_75t_R]
}

# Hold margin
# Hold is repaired with 6 ps to spare beyond the 8 ps uncertainty, because a block's hold reads 4 to
# 6 ps worse in flat timing than alone.
set hold_margin 6

# Repair hold with delay cells
# The platform bars the HB delay cells with every other *xp* cell. They are freed for hold repair
# only, where one of them stands for three or four BUFx2 on the scan paths and memory inputs, and
# barred again so that setup repair never buffers with them.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent 20
  set_dont_use $delay_cells
}

# Write the stage figures
# One line a figure, read by the run records.
proc write_summary {path stage} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match *_ASAP7_75t_* $name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr cells
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[string match *_SL $name]} {
        incr slvt
      }
    }
  }
  set summary [open $path w]
  puts $summary "stage $stage"
  puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
  puts $summary "cells $cells"
  puts $summary "cell_area_um2 [format %.1f $area]"
  puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]"
  close $summary
  puts "[file rootname [file tail $path]]: [join [split [string trim [exec cat $path]] \n] {, }]"
}

# Report clock latency by sink group
# Sinks are split into flops on the free clock, flops behind a clock gate, the gates themselves and
# macros, so that a group clocked apart from the others shows at once.
proc clock_root_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return ""
    }
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set input $candidate
      }
    }
    set net [$input getNet]
  }
  return ""
}

proc clock_sink_group {pin} {
  set inst [$pin getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macros
  }
  if {[string match ICG* $master]} {
    return gates
  }
  if {[clock_root_gate $pin] eq ""} {
    return free_flops
  }
  return gated_flops
}

proc report_clock_groups {path} {
  set block [ord::get_db_block]
  set report [open $path w]
  set pins [lsort -unique [concat [get_pins -hierarchical */CLK] [get_pins -quiet -hierarchical */clk]]]
  foreach corner {SS FF} {
    set latency [dict create]
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set times [::clock_arrival::at_vertex $vertex rise]
      if {![dict exists $times clk $corner]} {
        continue
      }
      dict lappend latency [clock_sink_group $iterm] [sta::time_sta_ui [dict get $times clk $corner]]
    }
    dict for {group values} $latency {
      set values [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set line [format "%s %-12s %5d sinks  min %6.1f  mean %6.1f  max %6.1f ps" $corner $group [llength $values] \
        [lindex $values 0] $mean [lindex $values end]]
      puts $report $line
      puts "clock_groups: $line"
    }
  }
  close $report
}
