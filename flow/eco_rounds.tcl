# Top ECO round procedures

# Extract the database in memory
# Extraction runs in a session of its own on a written copy, because extraction here would drop
# the router's patches from the database in memory.
proc eco_extract {name} {
  global out_dir
  write_db $out_dir/5_3_$name.odb
  set ::env(EXTRACT_ODB) $out_dir/5_3_$name.odb
  set ::env(EXTRACT_SPEF) $out_dir/5_3_$name.spef
  exec openroad -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
  read_spef -corner SS $out_dir/5_3_$name.spef
  read_spef -corner FF $out_dir/5_3_$name.spef
}

proc eco_figures {when} {
  set figures [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts [format "eco: %s, setup %.1f ps (TNS %.1f ns), hold %.1f ps, %d slew and %d capacitance violations" $when \
    [lindex $figures 0] [expr {[lindex $figures 4] / 1000.0}] [lindex $figures 1] [lindex $figures 2] [lindex $figures 3]]
  return $figures
}

# Note every cell's master and location, and every net's pins
proc eco_note_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  return [list $cells $nets]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Legalize new and resized cells only
# Unchanged cells are locked. The changed ones are padded by two sites on each side, because a new
# cell next to a flop took the access point of the flop's scan input (DRT-1231 in trial r23a).
proc eco_legalize {before} {
  set before [lindex $before 0]
  set block [ord::get_db_block]
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  foreach inst $changed {
    dpl::set_padding_inst $inst 2 2
  }
  global_connect
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $changed]
}

# Tear up the wires of every net of a changed cell, and of every net whose pins changed
# The second covers a removed buffer's input net, cloned gates and swapped pins.
proc eco_tear_up {before} {
  lassign $before cells nets
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $touched $net]
        && (![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [eco_net_pins $net])} {
      dict set touched $net 1
    }
  }

  # Take the flops beside changed cells too
  # Each DRT-1231 of run r25's first signal round (three in one round) was on the scan input or
  # enable of an unchanged flop beside a legalized new cell, whose net the router kept until a
  # later iteration ripped it up. The signal nets of every flop in the same or an abutting row and
  # within 0.5 um of a changed cell are torn up before the route instead, clock nets excepted.
  set block [ord::get_db_block]
  set reach [expr {[$block getDbUnitsPerMicron] / 2}]
  set bin [expr {20 * $reach}]
  set changed_boxes [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      set box [$inst getBBox]
      dict lappend changed_boxes [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set beside 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x_bin [expr {[$box xMin] / $bin}]
    set y_bin [expr {[$box yMin] / $bin}]
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$x_bin + $dx}],[expr {$y_bin + $dy}]
        if {![dict exists $changed_boxes $key]} {
          continue
        }
        foreach other [dict get $changed_boxes $key] {
          lassign $other x0 y0 x1 y1
          if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach
              && $y1 >= [$box yMin] && $y0 <= [$box yMax]} {
            set near 1
          }
        }
      }
    }
    if {!$near} {
      continue
    }
    incr beside
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set touched $net 1
      }
    }
  }
  puts "eco: nets of $beside flops beside a changed cell torn up as well"

  set touched [dict keys $touched]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $touched
}

# Detailed route with pin access retries
# An unchanged pin next to a changed cell can lose its access point in the incremental detailed
# route, which then stops (DRT-1231, on a flop's scan pin in trial r23a and on a queue flop's scan
# enable in trial r24a). The nets of that cell and of its neighbours within 2 um are torn up too
# and the route is run again, which computes the pin access anew, up to six times unless the
# round sets ::eco_attempt_limit. In r24a the second attempt ran through, and in run r25 the fourth.
proc eco_detailed_route {name} {
  global reports
  set block [ord::get_db_block]
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set options {}
    if {[info exists ::eco_end_iteration]} {
      lappend options -droute_end_iter $::eco_end_iteration
    }
    set failed [catch {detailed_route -output_drc $reports/eco_${name}_drc.rpt -verbose 1 {*}$options} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return [drt::detailed_route_num_drvs]
    }
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $log]]
    set attempt_limit [expr {[info exists ::eco_attempt_limit] ? $::eco_attempt_limit : 6}]
    if {$attempt >= $attempt_limit || ![llength $pins]} {
      error "eco: detailed route of round $name stopped: $message"
    }
    set torn 0
    foreach line $pins {
      regexp {Pin (\S+) does not} $line -> pin
      set inst_name [regsub {/[^/]+$} $pin {}]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no cell for pin $pin after DRT-1231"
      }
      set box [$inst getBBox]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
            || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach
            || [[$other getMaster] isBlock]} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr torn
          }
        }
      }
      puts "eco: DRT-1231 on $pin"
    }
    puts "eco: wires of $torn more nets torn up around [llength $pins] pins, routing round $name again"
  }
}

# Route the torn nets
# The clock rounds and the later signal rounds route their torn nets globally in the incremental
# session that they opened before their changes, as 2,884 nets took minutes in trial r23a. The
# incremental route of more ran without ending, in FastRoute's maze routing of the congested west column (10,095 nets for 77
# minutes in run r20, 5,206 for over 30 minutes in trial r24a, with or without capacity), so the
# first signal round, which repairs the most, opens no session and routes every net globally as
# the global route stage does. Either way the detailed router routes only the torn nets and keeps
# every other net's wires.
proc eco_route {name incremental {passes 2} {pass_limit 1000000}} {
  global reports routing_layers congestion_iterations grt_resistance_aware
  set block [ord::get_db_block]
  if {$incremental} {
    global_route -end_incremental -congestion_iterations 10 -allow_congestion \
      -congestion_report_file $reports/eco_${name}_congestion.rpt
  } else {
    set route_options {}
    if {[info exists grt_resistance_aware] && $grt_resistance_aware} {
      lappend route_options -resistance_aware
    }
    puts "eco: round $name routes every net globally"

    # Find every pin's access points first, as the global route stage does, so that the guides
    # and the detailed route start from the same points
    pin_access
    global_route -congestion_iterations $congestion_iterations -allow_congestion \
      -congestion_report_file $reports/eco_${name}_congestion.rpt {*}$route_options
  }
  set markers [eco_detailed_route $name]

  # Route again around what is left
  # The detailed router keeps the unchanged nets' wires, so a torn net that it cannot finish without
  # a short to one of them stays in violation (256, mostly shorts of clock nets in the west column,
  # in trial r24a). Every net named in a violation is torn up and the route is run again, up to
  # the given number of passes and only below the given count of violations.
  for {set pass 0} {$markers > 0 && $pass < $passes && $markers <= $pass_limit} {incr pass} {
    set named {}
    foreach {all net_name} [regexp -all -inline {net:(\S+)} [exec cat $reports/eco_${name}_drc.rpt]] {
      lappend named $net_name
    }
    set torn 0
    foreach net_name [lsort -unique $named] {
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr torn
    }
    if {$torn == 0} {
      break
    }
    puts "eco: round $name left $markers violations, wires of the $torn nets in them torn up, routing again"
    set markers [eco_detailed_route $name]
  }
  puts "eco: round $name routed, $markers violations left"
  return $markers
}

