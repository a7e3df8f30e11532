# Routed repair, fill and final database

source flow/platform.tcl
source flow/corners.tcl
source flow/config_$::env(LEVEL).tcl
set out_dir $::env(BUILD_DIR)
set reports $out_dir/reports
load_corner_stage $out_dir/5_2_route.odb 1
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Find what routing left
# The round judges on extracted parasitics, from a session of its own, because extraction here
# would drop the router's patches from the database that this stage writes.
set ::env(EXTRACT_ODB) $out_dir/5_2_route.odb
set ::env(EXTRACT_SPEF) $out_dir/5_2_route.spef
exec openroad -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
read_spef -corner SS $out_dir/5_2_route.spef
read_spef -corner FF $out_dir/5_2_route.spef
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $setup $hold $slew_violations $cap_violations]

if {$setup < 0 || $hold < 0 || $slew_violations > 0 || $cap_violations > 0} {
  # Note every cell as routed
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair on the extracted parasitics
  global_route -start_incremental
  repair_design
  if {![info exists setup_repair_share]} {
    set setup_repair_share 100
  }
  # Only moves that keep every unchanged cell's pins on their nets are allowed, so that the wires
  # to tear up are exactly those of new, resized and moved cells.
  repair_timing -setup -setup_margin 0 -repair_tns $setup_repair_share \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  repair_hold $hold_margin

  # Legalize new and resized cells only
  # Unchanged cells are locked, so that only the repaired ones move and few wires are torn up.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Tear up the wires of every touched net
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $touched] nets to reroute"

  # Route the touched nets
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -verbose 1
  set markers [drt::detailed_route_num_drvs]
  estimate_parasitics -global_routing
  puts [format "eco: after the round, setup %.1f ps, hold %.1f ps, %d violations left" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $markers]
} else {
  puts "eco: nothing to repair"
  if {![regexp {router_violations (\d+)} [exec cat $reports/route_summary.txt] -> markers]} {
    error "eco: no router count in $reports/route_summary.txt"
  }
}

# Fill the rows
# Filler only, because decap cells added after routing can break spacing to the wires. The placer
# wants a filler of every threshold voltage that stands in the rows (DPL-0050).
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement
global_connect

# Write the final database, DEF and netlist
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $out_dir/6_final.v
write_summary $reports/eco_summary.txt 6_final
set summary [open $reports/eco_summary.txt a]
puts $summary "router_violations $markers"
close $summary
puts "eco: wrote $out_dir/6_final.odb, 6_final.def and 6_final.v"
