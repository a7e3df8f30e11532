# Global placement

source flow/platform.tcl
source flow/config_$::env(LEVEL).tcl
set_thread_count 8
set out_dir $::env(BUILD_DIR)
load_stage $out_dir/2_floorplan.odb SS
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# Buffers and inverters between a pipe pin and its link register
# The walk follows single-input gates from the pin, backwards from an input pin and forwards from
# an output pin, and returns them only if it ends on a cell of the link.
proc link_chain {pin linked} {
  set chain {}
  set net [$pin getNet]
  for {set step 0} {$step < 8 && $net != "NULL"} {incr step} {
    set next {}
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst == [$pin getInst]} {
        continue
      }
      if {[$pin isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
        lappend next $other
      }
    }
    if {[llength $next] != 1 || [llength [$net getBTerms]] > 0} {
      return {}
    }
    set inst [[lindex $next 0] getInst]
    if {[dict exists $linked [$inst getName]]} {
      return $chain
    }
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      return {}
    }
    set inputs {}
    set outputs {}
    foreach term [$inst getITerms] {
      if {[$term getNet] == "NULL" || [[$term getNet] isSpecial]} {
        continue
      }
      if {[$term isInputSignal]} {
        lappend inputs $term
      } elseif {[$term isOutputSignal]} {
        lappend outputs $term
      }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      return {}
    }
    lappend chain $inst
    set net [[lindex [expr {[$pin isInputSignal] ? $inputs : $outputs}] 0] getNet]
  }
  return {}
}

# Cells whose loads are all in the link and which take an input from it
proc link_fed_gates {block linked} {
  set found [dict create]
  dict for {name flag} $linked {
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {![$term isOutputSignal] || $net == "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[dict exists $linked [$inst getName]] || [$master isBlock] || [$master isSequential]
            || [$inst getPlacementStatus] eq "FIRM"} {
          continue
        }
        set load_x {}
        set load_y {}
        set outside 0
        foreach out [$inst getITerms] {
          set out_net [$out getNet]
          if {![$out isOutputSignal] || $out_net == "NULL"} {
            continue
          }
          if {[llength [$out_net getBTerms]] > 0} {
            set outside 1
          }
          foreach load [$out_net getITerms] {
            if {[$load getInst] == $inst} {
              continue
            }
            if {![dict exists $linked [[$load getInst] getName]]} {
              set outside 1
            }
            lassign [$load getAvgXY] ok x y
            lappend load_x $x
            lappend load_y $y
          }
        }
        if {!$outside && [llength $load_x] > 0} {
          set count [llength $load_x]
          dict set found [$inst getName] [list $inst [expr {round([tcl::mathop::+ {*}$load_x] / $count)}] \
            [expr {round([tcl::mathop::+ {*}$load_y] / $count)}]]
        }
      }
    }
  }
  return [dict values $found]
}

# Place globally, timing driven
puts "global_place: placing [llength [get_cells *]] instances at a density of $place_density"
global_placement -timing_driven -density $place_density

# Pull each pipe's link over its pipe
# The send and return registers of pipe p (g_link[p]) belong in a band of the north strip right
# above that pipe, because the wire from a send register to the pipe's pins has only what the
# pipe's 450 ps input budget leaves, while the wire back to the distributor has a whole cycle. Left
# free, the send registers of pipes 2 and 3 were placed next to the west column (run r12), and a
# region for each band made global placement diverge (GPL-0305). The link's cells are mapped, in
# their order, from their own span onto the pipe's width and into the band, and legalized later.
if {[info exists link_band]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($macro_halo * $dbu)}]
  set band [expr {round($link_band * $dbu)}]
  set links [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^g_link\\?\[(\d+)\\?\]\.} [$inst getName] -> index]} {
      dict lappend links $index $inst
    }
  }
  foreach index [lsort -integer [dict keys $links]] {
    set pipe [$block findInst u_pipe$index]
    set box [$pipe getBBox]
    set members [dict get $links $index]
    set xs [lmap inst $members {lindex [$inst getLocation] 0}]
    set low [tcl::mathfunc::min {*}$xs]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - $low, 1)}]
    foreach inst $members {
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set new_x [expr {[$box xMin] + round(double($x - $low) / $span * ([$box getDX] - $width))}]
      set new_y [expr {min(max($y, [$box yMax] + $halo), [$box yMax] + $halo + $band - $height)}]
      $inst setLocation $new_x $new_y
    }
    puts "global_place: [llength $members] cells of g_link\[$index\] pulled over u_pipe$index"

    # Move the link's own gates next to it
    # Synthesis leaves an inverter after each link register, named outside g_link, which drives
    # the pipe pin. Left where global placement put them, next to the
    # distributor, these nets crossed the die twice (runs r13 and r14). A gate that drives a pipe
    # pin from the link alone goes to its pin, and then a gate that feeds only the link and is fed
    # by it goes to its loads.
    set linked [dict create]
    foreach inst $members {
      dict set linked [$inst getName] 1
    }
    dict set linked [$pipe getName] 1
    set moves {}
    set gates 0
    foreach pin [$pipe getITerms] {
      if {[$pin getNet] == "NULL" || [[$pin getNet] isSpecial]} {
        continue
      }
      lassign [$pin getAvgXY] ok pin_x pin_y
      foreach inst [link_chain $pin $linked] {
        lappend moves [list $inst $pin_x $pin_y]
        dict set linked [$inst getName] 1
      }
    }
    for {set round 0} {$round < 2} {incr round} {
      foreach move [link_fed_gates $block $linked] {
        lappend moves $move
        dict set linked [[lindex $move 0] getName] 1
      }
    }
    foreach move $moves {
      lassign $move inst target_x target_y
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set new_x [expr {min(max($target_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
      set new_y [expr {min(max($target_y, [$box yMax] + $halo), [$box yMax] + $halo + $band - $height)}]
      $inst setLocation $new_x $new_y
      incr gates
    }
    puts "global_place: $gates gates of g_link\[$index\] moved next to it"
  }
}

# Connect supplies of new buffers
global_connect

write_db $out_dir/3_1_global.odb
puts "global_place: wrote $out_dir/3_1_global.odb"
