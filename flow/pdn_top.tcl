# Stencil unit taps and power grid

source flow/platform.tcl
source flow/config_zrop.tcl
set_thread_count 8
set out_dir $::env(BUILD_DIR)
load_views SS
read_db $out_dir/2_3_scan.odb

# Insert taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Take the rows out of the channels
# No cell may stand between two pipes (see the floorplan's hard blockages), so the channels keep no
# rows, taps or end caps. An end cap left on a blocked row fails the placement check.
set block [ord::get_db_block]
set channels {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend channels [$blockage getBBox]
  }
}
proc inside_channel {box channels} {
  foreach channel $channels {
    if {[$box xMin] >= [$channel xMin] && [$box xMax] <= [$channel xMax]
        && [$box yMin] >= [$channel yMin] && [$box yMax] <= [$channel yMax]} {
      return 1
    }
  }
  return 0
}
set removed_rows 0
foreach row [$block getRows] {
  if {[inside_channel [$row getBBox] $channels]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
set removed_cells 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [inside_channel [$inst getBBox] $channels]} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
puts "pdn: $removed_rows rows and $removed_cells taps and end caps taken out of [llength $channels] channels"
if {$removed_rows == 0} {
  error "pdn: no rows found in the channels"
}

# Fix registers at their points
# Each register named in pin_registers stands inside the edge at its port's pin, so that the output
# path is one short wire. A one-cell region made global placement diverge (GPL-0304), so each register is fixed on
# the first free site at its point instead.
proc fix_register {name x y} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "pdn: no register $name"
  }
  set width [[$inst getMaster] getWidth]
  set chosen ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set taken {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] && [$other getPlacementStatus] ne "NONE"
          && [$other getPlacementStatus] ne "UNPLACED" && $other ne $inst} {
        lappend taken [list [$other_box xMin] [$other_box xMax]]
      }
    }
    set start [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    for {set step 0} {$step < 400 && $chosen eq ""} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        set free 1
        foreach span $taken {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set chosen [list $candidate [$box yMin] [$row getOrient]]
          break
        }
      }
    }
  }
  if {$chosen eq ""} {
    error "pdn: no free site for $name near ($x, $y)"
  }
  lassign $chosen at_x at_y orient
  $inst setOrient $orient
  $inst setLocation $at_x $at_y
  $inst setPlacementStatus FIRM
  set dbu [$block getDbUnitsPerMicron]
  puts [format "pdn: %s fixed at (%.3f, %.3f)" $name [expr {double($at_x) / $dbu}] [expr {double($at_y) / $dbu}]]
}

proc pin_centre {block port} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Fix the co_stall register halfway between its pins
# It stands one row north of the link bands, at the x where its wires from both pins are equally
# long.
lassign $middle_register register from_port to_port
lassign [pin_centre $block $from_port] from_x from_y
lassign [pin_centre $block $to_port] to_x to_y
set pipe_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stencil_pipe"} {
    set pipe_top [expr {max($pipe_top, [[$inst getBBox] yMax])}]
  }
}
set middle_y [expr {$pipe_top + round(($macro_halo + $link_band + 2.16) * $dbu)}]
set middle_x [expr {($from_x + $to_x + abs($from_y - $middle_y) - abs($to_y - $middle_y)) / 2}]
fix_register $register $middle_x $middle_y

# Fix each pin register at its pin
foreach {register port} $pin_registers {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - round(1.08 * $dbu))}]
  fix_register $register $x $y
}

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the core grid
# Rails and M5 and M6 straps serve the top's own cells as in the pipe. M7 straps join them to an
# M8 and M9 mesh, which carries power only. The via arrays between M6 and M7 and between M8 and
# M9 are spread, because pdngen's default cut spacing breaks the via spacing rules there.
# Each rail has a pair of M8 and a pair of M9 straps every 25 um, 2 um wide with their centres 6 um
# apart, and the two rails' pairs stand half a pitch (12.5 um) apart, so that a 16 um bump pad
# centred on a pair of its rail covers both its straps and no strap of the other. The straps run
# the whole core, and a 50 um bump grid per rail lands on every second pair. With one 1.6 um strap
# a rail (run r20), the drop under the pipes was 3.2% on VDD and 3.4% on VSS against the top's
# 2.5%; on r20's routed database with the grid rebuilt this way and each pad feeding one strap of
# its pair, it was 2.4% on each rail (trial r22a, see runs/). pdngen lays a stripe set's VSS strap
# first, at the offset, and its VDD strap 12.5 um east.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
foreach offset {1.8 7.8} {
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 10.5 -pitch 25.0 -offset $offset
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 10.5 -pitch 25.0 -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the pipes
# Each pipe brings its supply pins on M6, and the top's M7 straps cross them. The core grid stops at
# the pipes' halo. A halo of 1.08 um (four rows) ended on the rail just north of the pipes, which
# then got no via from the M5 straps and fed the row above the pipes only from its ends: 12.2%
# drop at a clock buffer there in run r20. Half a row less ends the halo between two rails.
set pipe_grid_halo [expr {$macro_halo - 0.135}]
define_pdn_grid -name pipes -macro -cells stencil_pipe -halo [list $pipe_grid_halo $pipe_grid_halo $pipe_grid_halo $pipe_grid_halo]
add_pdn_stripe -grid pipes -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid pipes -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid pipes -layers {M7 M8}

# Join the staging buffers
# Their supply pins are M4 bars across their width, crossed by M5 straps as in the pipe. Their halo
# in the grid ends between two rails, as the pipes' does.
define_pdn_grid -name staging -macro -cells fakeram7_64x256 -halo [list $pipe_grid_halo $pipe_grid_halo $pipe_grid_halo $pipe_grid_halo]
add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}

pdngen

# Check the grid
check_power_grid -floorplanning -net VDD
check_power_grid -floorplanning -net VSS

write_db $out_dir/2_floorplan.odb
puts "pdn: wrote $out_dir/2_floorplan.odb"
