# ASAP7 views

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# Technology and cell abstracts
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Memory macros
# They have a typical Liberty only, so every corner reads the same view and the SDC derates it.
set macro_names {fakeram_256x64 fakeram7_64x256}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_lefs $platform_dir/lef/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the scan cells and clock gates are placed only by the flow and the RTL wrappers.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Standard cell Liberty of one corner
proc cell_libraries {corner flavours} {
  global lib_dir
  set files {}
  foreach flavour $flavours {
    lappend files \
      $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib \
      $lib_dir/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib \
      $lib_dir/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib \
      $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# Read every view of one corner into OpenROAD
proc load_views {corner} {
  global tech_lef cell_lefs macro_lefs macro_libs extra_lefs extra_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $extra_lefs] {
    read_lef $lef
  }
  foreach lib [concat [cell_libraries $corner {L R SL}] $macro_libs] {
    read_liberty $lib
  }
  if {[info exists extra_libs($corner)]} {
    read_liberty $extra_libs($corner)
  }
}

# Read a saved stage with its views and constraints
proc load_stage {odb corner} {
  global dont_use_cells platform_dir
  load_views $corner
  read_db $odb
  read_constraints $::env(SDC_FILE)
  source $platform_dir/setRC.tcl

  # Time scan_en at the shift period
  # Sign-off holds scan_en by case analysis in functional mode and times it only in shift mode, at
  # 10 ns. The flow leaves it free so that shift paths get hold repair, and gives its setup the 11
  # core cycles of a shift period rather than the half cycle that its port and the pipe's would share.
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  set_multicycle_path -hold 10 -from [get_ports scan_en]
  if {[llength [get_clocks -quiet reg_clk]]} {
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
  }

  # Give M8 and M9 the extraction rules' resistance
  # The platform gives them none, which stops grid analysis (PSM-0021).
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

  # Keep repair in LVT and SLVT
  # RVT is read only for the port driver of the SDC and the cells that the RTL wrappers name.
  set_dont_use $dont_use_cells
  set_dont_use [get_lib_cells */*_ASAP7_75t_R]
}

# Legalize placement
# A level may let cells move further than the placer's default of 500 sites and 100 rows
# (legalize_displacement), where repair puts buffers over a macro or in a blocked channel.
proc legalize {} {
  if {[info exists ::legalize_displacement]} {
    detailed_placement -max_displacement $::legalize_displacement
  } else {
    detailed_placement
  }
}

# Read constraints, refusing any that match nothing
proc read_constraints {sdc} {
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {not found|no valid objects} $messages]} {
    error "$sdc names objects that do not exist"
  }
}
