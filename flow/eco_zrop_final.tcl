# Top final ECO: a second signal round on the filled database of the ECO stage
#
# The ECO stage (flow/eco_zrop.tcl) ends with one signal round, because its rounds share one
# session's budget. This stage takes that stage's filled database, judges it on its own extraction,
# splits delay cells that stand on a failing setup path in front of loads that do not need them,
# runs the signal round once more in a session of its own (flow/eco_zrop_signal.tcl, round 2) and
# keeps the better of the two databases by the signal rounds' own rule.
#
# In run r31 the worst setup path (-114.6 ps) ran from l2_rsp_tag[2] through a delay cell of the
# first signal round that drives two loads: u_engine.rsp_beat[2]_reg, which needed it for hold on
# placement estimates, and the gate in front of u_engine.rsp_listed_reg, which then had 9.4 ps of
# setup slack on those estimates and lost 158 ps to the cell's routed load. Routed, both loads had
# 72 ps of hold slack or more at FF with the cell in place.

source flow/platform.tcl
source flow/corners.tcl
source flow/config_$::env(LEVEL).tcl
source flow/eco_rounds.tcl
set out_dir $::env(BUILD_DIR)
set reports $out_dir/reports
foreach path [glob -nocomplain $out_dir/5_4_*.odb $out_dir/5_4_*.spef $out_dir/5_3_signal2.*] {
  file delete $path
}

# Take the fill out and judge the database on its own extraction
load_corner_stage $out_dir/5_3_eco.odb 1
set block [ord::get_db_block]
remove_fillers
write_db $out_dir/5_4_start.odb
set ::env(EXTRACT_ODB) $out_dir/5_4_start.odb
set ::env(EXTRACT_SPEF) $out_dir/5_4_start.spef
exec openroad -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
read_spef -corner SS $out_dir/5_4_start.spef
read_spef -corner FF $out_dir/5_4_start.spef
set start_figures [eco_figures "final ECO starts on the ECO stage's database"]
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_final_setup_before.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_final_hold_before.txt

# Split the delay cells on failing setup paths
# Every delay cell (HB*) that drives more than one load on the worst path of a failing setup
# endpoint is taken out, and its loads move to its input net. Each load whose hold slack then falls under the margin gets a delay cell
# of its own, one at a time and up to four, as the signal round gives the endpoints that its hold
# repair leaves. The merged net has no parasitics until it is routed again, so its loads' hold is
# read without its wire, which is early and so on the safe side for hold.
set delay_masters [get_lib_cells */HB*xp67_ASAP7_75t_*]
set delay_names {}
foreach master $delay_masters {
  lappend delay_names [get_name $master]
}
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
set dbu [$block getDbUnitsPerMicron]
set candidates {}
foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max 0 -sort_by_slack] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $delay_names [get_property [get_lib_cells -of_objects $cell] name]] >= 0
        && [lsearch -exact $candidates [get_full_name $cell]] < 0} {
      lappend candidates [get_full_name $cell]
    }
  }
}
puts "eco_final: [llength $candidates] delay cells on the worst paths of failing setup endpoints, those with more than one load are split"
set before [eco_note_cells]
set split 0
set added 0
foreach name $candidates {
  # remove_buffers with an empty argument would take out every buffer, the clock tree too
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "eco_final: delay cell $name not found"
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $loads] < 2} {
    continue
  }
  set before_line [format "%s (%s) driving %d loads" $name [get_property [get_lib_cells -of_objects $cell] name] [llength $loads]]
  remove_buffers $cell
  incr split
  set cell_index 0
  foreach load $loads {
    set hold [get_property $load slack_min]
    set count 0
    while {$hold ne "" && $hold < $hold_margin && $count < 4} {
      lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
      if {[catch {insert_buffer -buffer_cell $delay_cell -load_pins $load \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name eco_split_${split}_$cell_index -net_name eco_split_net_${split}_$cell_index} message]} {
        puts "eco_final: no delay cell at [get_full_name $load]: $message"
        break
      }
      incr cell_index
      incr count
      incr added
      set hold [get_property $load slack_min]
    }
    puts [format "eco_final: %s: %s hold %s ps after %d delay cells, setup %s ps" $before_line [get_full_name $load] \
      [expr {$hold eq "" ? "unconstrained" : [format %.1f $hold]}] $count [format %.1f [get_property $load slack_max]]]
  }
}
puts "eco_final: $split delay cells split, $added delay cells added on their loads"
eco_legalize $before
write_db $out_dir/5_4_split.odb

# Second signal round, in a session of its own
# It starts from the split database and the extraction before the split, whose few changed nets
# it reads without their parasitics, and routes every signal net again.
set ::env(ECO_ROUND) 2
set ::env(ECO_ODB) $out_dir/5_4_split.odb
set ::env(ECO_SPEF) $out_dir/5_4_start.spef
set keep start
if {[catch {exec openroad -no_splash -exit flow/eco_zrop_signal.tcl >@ stdout 2>@ stderr} message]} {
  puts "eco_final: signal round 2 stopped: $message"
} elseif {![file exists $out_dir/5_3_signal2.figures]} {
  puts "eco_final: signal round 2 gave no figures"
} else {
  set result [open $out_dir/5_3_signal2.figures]
  lassign [read $result] round_figures round_markers
  close $result
  # Keep the round where it gains more than 1 ps on the sum of the worst setup and hold misses and
  # leaves no more slew and capacitance misses, as the ECO stage judges its rounds
  lassign $start_figures setup hold slews caps
  lassign $round_figures round_setup round_hold round_slews round_caps
  set score [expr {min($setup, 0.0) + min($hold, 0.0)}]
  set round_score [expr {min($round_setup, 0.0) + min($round_hold, 0.0)}]
  if {$round_markers == 0 && $round_score > $score + 1.0 && $round_slews + $round_caps <= $slews + $caps} {
    set keep signal2
  }
  puts [format "eco_final: signal round 2 %.1f ps of worst setup and hold, %d slew and capacitance misses, against %.1f ps and %d at the start: keeping %s" \
    $round_score [expr {$round_slews + $round_caps}] $score [expr {$slews + $caps}] $keep]
}
set summary [open $reports/eco_final.txt w]
puts $summary "kept $keep"
close $summary

# Fill and write the kept database
if {$keep eq "signal2"} {
  set ::env(ECO_ODB) $out_dir/5_3_signal2.odb
  set ::env(ECO_SPEF) $out_dir/5_3_signal2.spef
  set ::env(ECO_MARKERS) 0
} else {
  set ::env(ECO_ODB) $out_dir/5_4_start.odb
  set ::env(ECO_SPEF) $out_dir/5_4_start.spef
  if {![regexp {router_violations (\d+)} [exec cat $reports/eco_stage_summary.txt] -> markers]} {
    error "eco_final: no router count in $reports/eco_stage_summary.txt"
  }
  set ::env(ECO_MARKERS) $markers
}
exec openroad -no_splash -exit flow/eco_fill.tcl >@ stdout 2>@ stderr
foreach path [glob -nocomplain $out_dir/5_4_*.odb $out_dir/5_4_*.spef $out_dir/5_3_signal2.odb $out_dir/5_3_signal2.spef] {
  file delete $path
}
