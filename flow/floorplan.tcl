source [file dirname [info script]]/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_kit_libraries
read_verilog $::env(FLOW_NETLIST)
link_design scdma_demod
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# synthesis buffers go, the buffer that defines the divided clock stays
foreach pattern $dont_touch_patterns {
  set_dont_touch [get_cells -quiet $pattern]
}
remove_buffers

# one tie cell beside each load: every register without a reset holds its reset pin high through one
set tie_library [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 5 $tie_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 $tie_library/sg13g2_tiehi/L_HI

# core outline from the synthesized area
# flops are counted at their scan twins' area, and the allowance covers the clock tree and repair
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isCore] } {
    set name [$master getName]
    if { [dict exists $scan_master_of $name] } {
      set scan_master [[ord::get_db] findMaster [dict get $scan_master_of $name]]
      set area [expr { [$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu) }]
    }
    set cell_area [expr { $cell_area + $area }]
  }
}

set core_area [expr { ($cell_area * $tree_and_repair_allowance + $macro_area) / $core_utilization }]
set derived_width [expr { sqrt($core_area / $core_aspect_ratio) }]
set derived_width [expr { round($derived_width / $site_width) * $site_width }]
set derived_height [expr { round($derived_width * $core_aspect_ratio / $row_height) * $row_height }]
puts [format "floorplan: this netlist would give a core of %.2f x %.2f um" $derived_width $derived_height]

# the outline was fixed at RTL freeze from the netlist of that commit, and later netlists keep it
set core_width $frozen_core_width
set core_height $frozen_core_height

# the core origin sits on the site and row grid of the die, which the track grid shares
set pad_ring_depth [expr { $sealring_offset + $bondpad_size + $io_length }]
set core_x [expr { ceil(($pad_ring_depth + $ring_gap) / $site_width) * $site_width }]
set core_y [expr { ceil(($pad_ring_depth + $ring_gap) / $row_height) * $row_height }]
set die_width [expr { $core_width + 2 * $core_x }]
set die_height [expr { $core_height + 2 * $core_y }]

puts [format "floorplan: cells %.0f um2 (scan flops), macros %.0f um2, utilization %.2f" \
  $cell_area $macro_area $core_utilization]
puts [format "floorplan: core %.2f x %.2f um at (%.2f, %.2f), die %.2f x %.2f um" \
  $core_width $core_height $core_x $core_y $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr { $core_x + $core_width }] [expr { $core_y + $core_height }]] \
  -site CoreSite

# routing tracks on the cells' grid
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source $flow_dir/pads.tcl
source $flow_dir/macros.tcl

# every row piece must reach a TopMetal1 strap, so pieces narrower than the strap pitch go
cut_rows -row_min_width $top_strap_pitch

write_stage 1_floorplan
