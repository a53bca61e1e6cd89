proc macros_of { master_name hierarchy } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [string match *$hierarchy* [$inst getName]] } {
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc macro_size { inst } {
  set master [$inst getMaster]
  return [list [expr { [$master getWidth] / double($::dbu) }] [expr { [$master getHeight] / double($::dbu) }]]
}

# the pins of every macro lie on its bottom edge: R0 faces them south, MX north
# their pins are 0.26 um squares on the macro's edge, so the macro stands where a horizontal routing track crosses
# the pins' middle; elsewhere the router finds no access on the grid for every other macro of a column
proc place_sram { inst x y orientation { snap round } } {
  lassign [macro_size $inst] width height
  set pin_middle [expr { $orientation eq "R0" ? $::sram_pin_depth / 2 : $height - $::sram_pin_depth / 2 }]
  set track [tcl::mathfunc::$snap [expr { ($y + $pin_middle) / $::track_pitch_y }]]
  set y [expr { $track * $::track_pitch_y - $pin_middle }]
  if { $y + $height > $::core_y + $::core_height } {
    set y [expr { $y - $::track_pitch_y }]
  } elseif { $y < $::core_y } {
    set y [expr { $y + $::track_pitch_y }]
  }
  set y [expr { round($y * 200) / 200.0 }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set left [expr { max($x - $::halo_back, $::core_x) }]
  set right [expr { min($x + $width + $::halo_back, $::core_x + $::core_width) }]
  if { $orientation eq "R0" } {
    set bottom [expr { $y - $::halo_pin_side }]
    set top [expr { $y + $height + $::halo_back }]
  } else {
    set bottom [expr { $y - $::halo_back }]
    set top [expr { $y + $height + $::halo_pin_side }]
  }
  set bottom [expr { max($bottom, $::core_y) }]
  set top [expr { min($top, $::core_y + $::core_height) }]
  create_blockage -region [list $left $bottom $right $top]
  puts [format "macro %s %s at (%.2f, %.2f)" [$inst getName] $orientation $x $y]
}

set frame_buffers [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist u_frame_buffer]
set states [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist u_modem_state]
set maps [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist u_alloc_map]
if { [llength $frame_buffers] != 8 || [llength $states] != 2 || [llength $maps] != 4 } {
  error "macros: expected 8 frame buffers, 2 state and 4 map macros"
}

set core_right [expr { $core_x + $core_width }]
set core_top [expr { $core_y + $core_height }]

# frame buffers: a column of eight, channel 0 at the top, every one facing its pins south, so that each channel
# carries the pins of one macro only; facing pairs put two macros' data into one 60 um channel, which overflowed
# at global route
lassign [macro_size [lindex $frame_buffers 0]] width height
set column_height [expr { 8 * $height + 7 * $frame_buffer_spacing }]
set x [expr { $core_x + ceil($frame_buffer_inset / $site_width) * $site_width }]
set y [expr { $core_y + round(($core_height + $column_height) / 2 / $row_height) * $row_height }]
foreach inst $frame_buffers {
  set y [expr { $y - $height }]
  place_sram $inst $x $y R0
  set y [expr { $y - $frame_buffer_spacing }]
}

# modem state: flush with the north-east corner, both facing south, tracking in the channel between them
lassign [macro_size [lindex $states 0]] width height
set x [expr { $core_right - $width }]
place_sram [lindex $states 0] $x [expr { $core_top - $height }] R0
set placed_y [expr { [lindex [[lindex $states 0] getLocation] 1] / double($dbu) }]
place_sram [lindex $states 1] $x [expr { $placed_y - $height - $macro_spacing }] R0 floor

# maps: two pairs flush with the south-east corner, near the host interface pads, all facing north
lassign [macro_size [lindex $maps 0]] width height
foreach pair {0 1} {
  set x [expr { $core_right - $width - (1 - $pair) * ($width + $map_column_spacing) }]
  place_sram [lindex $maps [expr { 2 * $pair + 1 }]] $x $core_y MX
  set placed_y [expr { [lindex [[lindex $maps [expr { 2 * $pair + 1 }]] getLocation] 1] / double($dbu) }]
  place_sram [lindex $maps [expr { 2 * $pair }]] $x [expr { $placed_y + $height + $macro_spacing }] MX ceil
}

# legality: inside the core and clear of each other
set placed [concat $frame_buffers $states $maps]
set core [$block getCoreArea]
foreach inst $placed {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "macros: [$inst getName] leaves the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      error "macros: [$inst getName] overlaps [$other getName]"
    }
  }
}
