# Global placement

source flow/platform.tcl
source flow/config_$::env(LEVEL).tcl
set_thread_count 8
set out_dir $::env(BUILD_DIR)
load_stage $out_dir/2_floorplan.odb SS
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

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

    # Move the link's gates at the pipe pins to their pins
    # Synthesis leaves an inverter or buffer between some link registers and the pipe pins, named
    # outside g_link. Left where global placement put them, next to the distributor, each of these
    # nets crossed the die twice (run r13). A cell whose nets reach only this link and this pipe
    # goes to its pin in the band.
    set linked [dict create]
    foreach inst $members {
      dict set linked [$inst getName] 1
    }
    set gates 0
    foreach pin [$pipe getITerms] {
      set net [$pin getNet]
      if {$net == "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst == $pipe || [dict exists $linked [$inst getName]] || [[$inst getMaster] isBlock]} {
          continue
        }
        set inside 1
        foreach term [$inst getITerms] {
          set cell_net [$term getNet]
          if {$cell_net == "NULL" || [$cell_net isSpecial]} {
            continue
          }
          if {[llength [$cell_net getBTerms]] > 0} {
            set inside 0
          }
          foreach reach [$cell_net getITerms] {
            set reached [$reach getInst]
            if {$reached != $inst && $reached != $pipe && ![dict exists $linked [$reached getName]]} {
              set inside 0
            }
          }
        }
        if {!$inside} {
          continue
        }
        lassign [$pin getAvgXY] found pin_x pin_y
        set width [[$inst getMaster] getWidth]
        set new_x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        $inst setLocation $new_x [expr {[$box yMax] + $halo + $band / 2}]
        dict set linked [$inst getName] 1
        incr gates
      }
    }
    puts "global_place: $gates gates between g_link\[$index\] and u_pipe$index moved to their pins"
  }
}

# Connect supplies of new buffers
global_connect

write_db $out_dir/3_1_global.odb
puts "global_place: wrote $out_dir/3_1_global.odb"
