# Top clock trunk across the pipe row
#
# The clk pin stands on the south edge, in the middle, and every clock sink but a few in the south
# strip lies north of the pipe row. The tree builder drives its trees from the pin's side: in run
# r26 its register tree and its gate tree each crossed the pipe row as one wire of 218 um on M7
# over pipe 1, 245 ps and 159 ps at SS once routed and extracted, below the point where the two
# trees part, and the pipes' branches climbed the channels as three more such wires. The top's
# registers sat at 669 to 812 ps of insertion at SS, and the pipes' pins at about 300 ps.
#
# One trunk now crosses the row for every branch: a BUFx24 beside the pin and a BUFx16f just north of
# the pipe row above the pin, joined by one wire. Every clock load north of the row that the
# built tree drove from the south strip is driven from the north buffer, and buffers in the south
# strip left driving nothing are removed. The branches then part north of the row, so the trunk
# is common to every path between two of them, and the leaf balancing and the pipe taps that
# follow see the tree as it will be routed.

proc trunk_center {iterm_or_bterm} {
  set box [$iterm_or_bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc build_clock_trunk {port_name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "cts: no $port_name port"
  }
  set port_net [$port getNet]
  lassign [trunk_center [lindex [$port getBPins] 0]] port_x port_y

  # The pipe row
  set row_bottom ""
  set row_top ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "stencil_pipe"} {
      continue
    }
    set box [$inst getBBox]
    if {$row_bottom eq "" || [$box yMin] < $row_bottom} {
      set row_bottom [$box yMin]
    }
    if {$row_top eq "" || [$box yMax] > $row_top} {
      set row_top [$box yMax]
    }
  }
  if {$row_top eq ""} {
    error "cts: no pipe found for the clock trunk"
  }

  # Find the loads north of the row that the tree drives from the south strip
  # The walk starts at the pin's net and follows buffers and inverters that stand south of the row.
  set crossing {}
  set south_buffers {}
  set south_sinks 0
  set nets [list $port_net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lassign [trunk_center $iterm] x y
      if {$y > $row_top} {
        lappend crossing $iterm
      } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend south_buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        incr south_sinks
      }
    }
  }
  if {![llength $crossing]} {
    error "cts: no clock load north of the pipe row on $port_name"
  }
  foreach iterm $crossing {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
      error "cts: clock trunk would skip an inverter ahead of [[$iterm getInst] getName]"
    }
  }

  # Build the trunk
  set row [expr {round(0.27 * $dbu)}]
  set south [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] clkbuf_trunk_south]
  set north [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] clkbuf_trunk_north]
  set trunk_net [odb::dbNet_create $block clknet_trunk]
  set root_net [odb::dbNet_create $block clknet_trunk_north]
  $trunk_net setSigType CLOCK
  $root_net setSigType CLOCK
  [$south findITerm A] connect $port_net
  [$south findITerm Y] connect $trunk_net
  [$north findITerm A] connect $trunk_net
  [$north findITerm Y] connect $root_net
  $south setLocation $port_x [expr {($port_y + $row_bottom) / 2}]
  $north setLocation $port_x [expr {$row_top + 2 * $row}]
  $south setPlacementStatus PLACED
  $north setPlacementStatus PLACED
  foreach iterm $crossing {
    $iterm disconnect
    $iterm connect $root_net
  }

  # Remove south buffers that drive nothing now
  set removed 0
  for {set again 1} {$again} {} {
    set again 0
    foreach inst $south_buffers {
      if {[$block findInst [$inst getName]] eq "NULL"} {
        continue
      }
      set loads 0
      set output_net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output_net [$iterm getNet]
        }
      }
      if {$output_net ne "NULL"} {
        foreach iterm [$output_net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [$output_net getBTerms]]
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$output_net ne "NULL"} {
          odb::dbNet_destroy $output_net
        }
        incr removed
        set again 1
      }
    }
  }
  set kept [expr {[llength [lsort -unique $south_buffers]] - $removed}]
  puts [format "cts: clock trunk on %s from (%.1f, %.1f) to (%.1f, %.1f) um, %d loads north of the pipe row moved onto it, %d south buffers removed, %d kept, %d sinks left south" \
    $port_name [expr {double($port_x) / $dbu}] [expr {double(($port_y + $row_bottom) / 2) / $dbu}] \
    [expr {double($port_x) / $dbu}] [expr {double($row_top + 2 * $row) / $dbu}] [llength $crossing] $removed $kept $south_sinks]
}

build_clock_trunk clk
