# Clock tree

source flow/platform.tcl
source flow/corners.tcl
source flow/config_$::env(LEVEL).tcl
set out_dir $::env(BUILD_DIR)
set reports $out_dir/reports
load_corner_stage $out_dir/3_place.odb 0
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Take the memories off the clock
# The tree builder would give the memory clock pins a macro tree of their own, clocked well apart
# from the registers around them. They go back onto the register tree's leaf nets after the tree.
set memory_pins {}
set root_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_names} {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    lappend memory_pins $iterm
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        lappend root_flops [$sink getInst]
      }
    }
    $iterm disconnect
  }
}
set root_flops [lsort -unique $root_flops]
puts "cts: [llength $memory_pins] memory clock pins taken off, [llength $root_flops] flops share their net"

# Build the tree
# Leaf clusters of up to 20 flops within 20 um load a leaf buffer with under 20 fF, so the leaf slew
# stays well inside the 60 ps clock slew limit. A level may set its own (clock_leaf_cluster). The
# builder counts the subtree below each clock gate as that gate's insertion delay, which balances
# the free flops against the gated ones, and reads a hardened block's from its Liberty view
# (max_clock_tree_path). The gates and blocks form a tree of their own, clustered ten at a time
# within 50 um; the builder's default of four within a fifth of the die gave the gates and the
# flops behind them a deeper tree and 30 ps more skew.
set cluster_size 20
set cluster_diameter 20
if {[info exists clock_leaf_cluster]} {
  lassign $clock_leaf_cluster cluster_size cluster_diameter
}
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -macro_clustering_size 10 \
  -macro_clustering_max_diameter 50 \
  -repair_clock_nets \
  -apply_ndr none
report_cts -out_file $reports/cts_builder.txt

# Run the level's own trunk step
# A level may rebuild the head of the built tree before the memories are hung on it.
if {[file exists flow/cts_$::env(LEVEL)_trunk.tcl]} {
  source flow/cts_$::env(LEVEL)_trunk.tcl
}

# Hang the memories on the register tree
# Each memory clock pin gets a leaf buffer of its own beside it. The buffer is driven from the net
# two levels above the leaf buffer of the free flops nearest to the pin, because the wire out to
# the pin costs about one level, and a memory clocked later than its neighbours would add to its
# 50 ps input hold time.
set leaf_buffers {}
foreach flop $root_flops {
  foreach driver [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      lappend leaf_buffers [$driver getInst]
    }
  }
}
set leaf_buffers [lsort -unique $leaf_buffers]

proc upstream_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set memory_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach iterm $memory_pins {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer found for [[$iterm getInst] getName]"
  }
  set source [upstream_net $nearest]
  set parent [net_driver $source]
  if {$parent ne "NULL" && [regexp {^(BUF|CKBUF)} [[$parent getMaster] getName]]} {
    set source [upstream_net $parent]
  }
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/clk on a leaf buffer from %s, %.1f um from %s" [[$iterm getInst] getName] \
    [$source getName] [expr {double($nearest_distance) / [$block getDbUnitsPerMicron]}] [$nearest getName]]
  incr index
}

# Place the tree buffers
global_connect
legalize
# Source the constraints with the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# Balance the leaves
# A level may delay the early subtrees of the built tree toward a percentile of its sinks' arrivals
# (clock_balance_percentile).
if {[info exists clock_balance_percentile]} {
  source flow/clock_balance.tcl
  balance_clock_leaves clk $clock_balance_percentile
}

# Run the level's own clock steps
if {[file exists flow/cts_$::env(LEVEL).tcl]} {
  source flow/cts_$::env(LEVEL).tcl
}
report_clock_skew -setup -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt
report_clock_groups $reports/cts_latency.txt
puts "cts: before repair, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Repair setup, then hold
# A level may repair setup at only the worst share of its failing endpoints (setup_repair_share, in
# percent), where repairing them all would take hours.
if {![info exists setup_repair_share]} {
  set setup_repair_share 100
}
repair_timing -setup -setup_margin 5 -repair_tns $setup_repair_share
repair_hold $hold_margin

# Legalize
global_connect
legalize
optimize_mirroring
check_placement -verbose

# Report at SS and FF
estimate_parasitics -placement
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/cts_electrical.txt
write_summary $reports/cts_summary.txt 4_cts

write_db $out_dir/4_cts.odb
puts "cts: wrote $out_dir/4_cts.odb"
