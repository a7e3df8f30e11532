# Hand-off abstract read-back

source flow/platform.tcl
set level $::env(LEVEL)
set lef $::env(HANDOFF_DIR)/$level/$level.lef
set supply_layer $::env(SUPPLY_LAYER)
if {$supply_layer eq ""} {
  error "no top supply layer given for $level"
}
set pin_sides $::env(PIN_SIDES)
if {![llength $pin_sides] || [llength $pin_sides] % 2} {
  error "no pin edges given for $level"
}
set report_path $::env(REPORT)
file mkdir [file dirname $report_path]
set report [open $report_path w]
set failures {}

proc note {line} {
  puts $::report $line
  puts "handoff_lef: $line"
}

# Read the abstract on the kit's technology
read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "$lef has no macro $level"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
note [format "read %s: macro %s, %.3f x %.3f um" $lef $level [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Sort every pin by its edge and layer
set sides [dict create west 0 east 0 south 0 north 0]
set signal_layers {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    lappend failures "$name has no shape"
    continue
  }

  # Check that a supply pin lies on the supply layer alone
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    dict set supplies $name "$type, [llength $boxes] shapes on [join $layers {, }]"
    if {$layers ne [list $supply_layer]} {
      lappend failures "$name has shapes on [join $layers {, }], not on $supply_layer alone"
    }
    continue
  }

  # Check that a signal pin touches an edge
  set touched {}
  foreach box $boxes {
    if {[$box xMin] <= 0} {
      lappend touched west
    }
    if {[$box xMax] >= $width} {
      lappend touched east
    }
    if {[$box yMin] <= 0} {
      lappend touched south
    }
    if {[$box yMax] >= $height} {
      lappend touched north
    }
    dict incr signal_layers [[$box getTechLayer] getName]
  }
  if {![llength $touched]} {
    lappend failures "$name touches no edge"
    continue
  }
  set side [lindex $touched 0]
  dict incr sides $side
  regexp {^[a-z0-9]+_|^[a-z0-9]+} $name group
  dict incr groups($side) $group

  # Check that a signal pin lies on its own edge
  set expected ""
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$expected eq ""} {
    lappend failures "$name matches no edge rule"
  } elseif {$expected ni $touched} {
    lappend failures "$name is on the [join $touched { and }] edge, not the $expected edge"
  }
}

# Report the pins
dict for {side count} $sides {
  set names {}
  if {[info exists groups($side)]} {
    foreach {group number} [lsort -stride 2 $groups($side)] {
      lappend names "$group $number"
    }
  }
  note "$side edge: $count signal pins[expr {$count ? " ([join $names {, }])" : ""}]"
}
dict for {layer count} $signal_layers {
  note "signal pin shapes on $layer: $count"
}
dict for {name summary} $supplies {
  note "supply pin $name: $summary"
}
foreach type {POWER GROUND} {
  if {![llength [lsearch -all -glob [dict values $supplies] "$type,*"]]} {
    lappend failures "no $type pin"
  }
}

# Judge
foreach failure $failures {
  note "FAIL $failure"
}
close $report
if {[llength $failures]} {
  error "[llength $failures] read-back failures in $lef"
}
puts "handoff_lef: $level abstract read back, signal pins on their edges and supply pins on $supply_layer"
