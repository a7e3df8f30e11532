# Top ECO signal round

source flow/platform.tcl
source flow/corners.tcl
source flow/config_$::env(LEVEL).tcl
source flow/eco_rounds.tcl
set out_dir $::env(BUILD_DIR)
set reports $out_dir/reports
set round $::env(ECO_ROUND)
load_corner_stage $::env(ECO_ODB) 1
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set_global_routing_layer_adjustment M3-[lindex $routing_layers end] 0.25
set_global_routing_layer_adjustment M2 0.50
read_spef -corner SS $::env(ECO_SPEF)
read_spef -corner FF $::env(ECO_SPEF)
eco_figures "signal round $round starts on $::env(ECO_ODB)"

# Keep the tree out of the signal rounds
# Registers, clock gates and latches are barred from resizing, so that no clock net is torn up.
# Marking them dont_touch instead stopped slew repair, which then could not buffer their D pins
# (RSZ-3006 in trial r24a).
set sequential {}
foreach pattern {DFF* SDF* ICG* DHL* DLL* ASYNC_DFF*} {
  set sequential [concat $sequential [get_lib_cells -quiet */$pattern]]
}
set_dont_use $sequential
puts "eco: [llength $sequential] sequential library cells barred from resizing"

# Repair on the extracted parasitics
# Setup is repaired at the worst 30% of the failing endpoints. Hold repair keeps 20 ps of setup
# slack at every path it delays, because a delay cell on an input's trunk in run r23 cost a quad
# input 227 ps at an early-clocked enable register. Every move of repair_timing is allowed,
# because the tree stage's hold cells on the quad inputs' trunks cost 105 ps of setup at the pipe 3
# queue's enable registers and the stall gate drives qi_stall and 18 other loads (trial r24b).
# Buffer removal and gate cloning need them, and the tear-up then finds their nets by their pins.
set before [eco_note_cells]
# Every round routes every net globally
# In run r27 round 2's incremental route met DRT-1231 twice and ended with 332 violations, while
# the same repair on the same database, with the sizing below, routed clean with a full global
# route (trial r27a).
set incremental 0
if {$incremental} {
  global_route -start_incremental
}
# Keep the smallest buffers off routed wires
# Repair sizes a new buffer on its net's placement estimate. In trial r26c a BUFx2 that slew repair
# put on the core reset's copy wire drove 46 fF once routed, 405 ps, and became the worst path.
set weak_buffers [get_lib_cells */BUFx2_ASAP7_75t_*]
set_dont_use $weak_buffers
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 30
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells

# Keep hold cells off the input trunks
# In run r26 and trial r26b each round's worst setup path ran through a new HB4xp67 on a quad
# input's trunk, 76 um from the gates it drove and 226 to 253 ps routed, which the repair had kept
# within its setup margin on estimates. The nets behind the input buffers are held for the hold
# repair, so that its cells go on the branches toward the registers that need them. A net behind an
# input buffer that drives one pin is already that branch and stays free. In run r28 the worst hold
# miss at SS (-24.4 ps) ran from l2_rsp_data[0] through its input buffer into the one register on
# that buffer's net, both nets were held, and the repair could not delay it at all.
set trunks {}
foreach port [get_ports -quiet {qi_* co_stall l2_*}] {
  set net [get_nets -quiet [get_full_name $port]]
  lappend trunks {*}$net
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
    foreach branch [get_nets -quiet -of_objects $output] {
      if {[llength [get_pins -quiet -of_objects $branch -filter "direction == input"]] > 1} {
        lappend trunks $branch
      }
    }
  }
}
set_dont_touch $trunks
puts "eco: [llength $trunks] input trunks held for the hold repair"
repair_timing -hold -hold_margin $hold_margin -setup_margin 20 -max_buffer_percent 20
unset_dont_touch $trunks

# Delay the endpoints that the repair left
# repair_timing -hold left u_engine.rsp_data[0]_reg/D at -24.3 ps in trial r28b, with 154 ps of
# setup slack on a free net (RSZ-0064). Each register or memory data pin still under the hold
# margin gets delay cells in front of it alone, one at a time and up to eight, while it keeps 20 ps
# of setup slack. Three HB1xp67 mended that pin on r28b's database (+9.8 ps at FF).
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
set dbu [$block getDbUnitsPerMicron]
set inserted 0
set left {}
foreach pin [all_registers -data_pins] {
  set hold [get_property $pin slack_min]
  if {$hold eq "" || $hold >= $hold_margin} {
    continue
  }
  set count 0
  while {$hold < $hold_margin && $count < 8} {
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < 20 + $hold_margin - $hold} {
      break
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    if {[catch {insert_buffer -buffer_cell $delay_cell -load_pins $pin \
                  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                  -buffer_name eco_hold_${round}_$inserted -net_name eco_hold_net_${round}_$inserted} message]} {
      puts "eco: no delay cell at [get_full_name $pin]: $message"
      break
    }
    incr inserted
    incr count
    set hold [get_property $pin slack_min]
  }
  if {$hold < $hold_margin} {
    lappend left [format "%s at %.1f ps, setup slack %.1f ps, after %d cells" [get_full_name $pin] $hold \
      [get_property $pin slack_max] $count]
  }
}
puts "eco: $inserted delay cells in front of the hold misses that the repair left, [llength $left] endpoints still under the margin"
foreach line [lrange $left 0 19] {
  puts "eco: hold left at $line"
}
set_dont_use $delay_cells
eco_figures "round $round repaired, on extracted and estimated parasitics"

# Size up weak buffers on long nets
# A new buffer is sized on its net's placement estimate, and routed wires here run longer: in run
# r27 a BUFx3 that the first round put 200 um from its load drove 58 fF once routed, 313 ps. Every
# buffer or inverter that the round added or resized and that drives a net longer than 40 um
# (half the perimeter of its pins' box) gets the strongest buffer or inverter of its threshold
# voltage's family that the repair may use.
proc eco_upsize_long {before limit} {
  set cells [lindex $before 0]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq $master} {
      continue
    }
    if {![regexp {^(BUF|INV)x([0-9]+)[a-z]*_ASAP7_75t_(L|SL|R)$} $master -> kind size flavor]} {
      continue
    }
    if {$size >= 6} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span <= $limit} {
      continue
    }
    set strong [expr {$kind eq "BUF" ? "BUFx12f_ASAP7_75t_$flavor" : "INVx8_ASAP7_75t_$flavor"}]
    set strong_master [[ord::get_db] findMaster $strong]
    if {$strong_master eq "NULL"} {
      continue
    }
    $inst swapMaster $strong_master
    incr count
  }
  puts "eco: $count new or resized buffers and inverters on nets over $limit um sized up"
}
eco_upsize_long $before 40
eco_figures "round $round after sizing up"

# Route the changed nets
# With incremental global routing the changed nets alone are torn up and routed around the kept
# wires. Without it, every net is routed globally and every signal net's wires are torn up and
# routed again along those guides, while the clock nets keep theirs. The changed nets' own
# incremental detailed route stopped on DRT-1231 (an unchanged pin without an access point) in
# four runs in a row (r28, trial r29a, r29 and r30: entry[136]_reg/D, evict_pair[1198]_reg/SI and
# fd_data[230]_reg/SI), about 35 minutes in, before the full reroute followed, so a round without
# incremental global routing goes to the full reroute at once.
set changed [eco_legalize $before]
if {$incremental} {
  set torn [eco_tear_up $before]
  puts "eco: round $round, $changed cells new or resized, [llength $torn] nets to reroute"
  # Violations in the thousands, as in run r25, came back exactly after each tear-up of their
  # nets, so a round tears up its named nets once and only for a few hundred violations. r25's
  # stuck route stopped improving at its fifteenth iteration and r28's at its fifth, so the
  # changed nets get 15, and no pin access retry is made.
  set ::eco_end_iteration 15
  set ::eco_attempt_limit 0
  if {[catch {eco_route signal$round $incremental 1 300} markers]} {
    puts "eco: $markers"
    set markers -1
  }
  unset ::eco_end_iteration ::eco_attempt_limit
} else {
  puts "eco: round $round, $changed cells new or resized, every net routed globally"
  set route_options {}
  if {[info exists grt_resistance_aware] && $grt_resistance_aware} {
    lappend route_options -resistance_aware
  }
  # Find every pin's access points first, as the global route stage does, so that the guides and
  # the detailed route start from the same points
  pin_access
  global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $reports/eco_signal${round}_congestion.rpt {*}$route_options
  set torn 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr torn
    }
  }
  puts "eco: round $round tears up every signal net ($torn) and routes them along their guides"
  if {[catch {eco_detailed_route signal${round}_all} markers]} {
    puts "eco: $markers"
    set markers -1
  }
  puts "eco: round $round routed in full, $markers violations left"
}
if {$markers != 0} {
  error "eco: signal round $round left [expr {$markers < 0 ? {a stopped route} : "$markers violations"}]"
}

# Extract and hand the figures to the stage
eco_extract signal$round
set figures [eco_figures "after round $round"]
set result [open $out_dir/5_3_signal$round.figures w]
puts $result [list $figures $markers]
close $result
