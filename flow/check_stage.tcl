# Stage checks for continuous integration

source flow/platform.tcl
source flow/config_$::env(LEVEL).tcl
set_thread_count 8
set stage_odb $::env(STAGE_ODB)
load_stage $stage_odb SS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
puts "check_stage: $stage_odb"

# Look for unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
puts -nonewline $setup_report
if {[regexp {Warning: There (is|are) } $setup_report]} {
  lappend failures "check_setup reports unconstrained or unclocked points"
}

# Check every macro
# A macro must be fixed in place, on the manufacturing grid, inside the core and clear of the others.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
puts "check_stage: [llength $macros] macros checked"

# Check every supply pin
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
# Cells are not on rows before detailed placement, so only the fixed grid, macros and taps are traced.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

# Report the result
foreach failure $failures {
  puts "check_stage: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_stage: PASS"
