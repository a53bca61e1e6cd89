source [file dirname [info script]]/settings.tcl

read_db $build_dir/2_scan_swap.odb
read_kit_libraries
set block [ord::get_db_block]

# supply pins
set held [release_held_cells]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring fed by the six VDD and six VSS pads, straps north-south on TopMetal1 and east-west on TopMetal2
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr { $top_strap_pitch / 2 }] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr { $top_strap_pitch / 2 }] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# the stock grid never reaches an SRAM: Metal5 stripes cross its Metal4 supply pins
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr { $macro_strap_pitch / 2 }]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
hold_cells $held

# Straps join the north and south supply pads to the ring by odb, since pdngen's pad connection reaches only
# the west and east ones. A pad's vdd rail lies outside its vss rail, and only a VDD pad has TopMetal2 on it, so
# VDD straps run on TopMetal2 over the vss rail and VSS straps on TopMetal1 under the VDD ring.
proc ring_side { net north } {
  set side NULL
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getWireShapeType] ne "RING" || [$wire getDX] < [$wire getDY] } {
        continue
      }
      if { $side eq "NULL" || ($north ? [$wire yMin] > [$side yMin] : [$wire yMin] < [$side yMin]) } {
        set side $wire
      }
    }
  }
  return $side
}

proc pad_rail { inst pin layer north } {
  set rail {}
  foreach geometry [[$inst findITerm $pin] getGeometries] {
    lassign $geometry rail_layer rect
    if { [$rail_layer getName] ne [$layer getName] } {
      continue
    }
    if { $rail eq "" || ($north ? [$rect yMin] < [lindex $rail 1] : [$rect yMax] > [lindex $rail 3]) } {
      set rail [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $rail
}

# widest part of x0..x1 that keeps the layer's spacing to every supply wire crossing y0..y1, the ring aside
proc free_span { layer x0 x1 y0 y1 ring } {
  set space [$layer getSpacing]
  set blocked {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || $wire eq $ring || [[$wire getTechLayer] getName] ne [$layer getName] } {
          continue
        }
        if { [$wire yMax] + $space > $y0 && [$wire yMin] - $space < $y1 } {
          lappend blocked [list [expr { [$wire xMin] - $space }] [expr { [$wire xMax] + $space }]]
        }
      }
    }
  }
  set best [list $x0 $x0]
  set start $x0
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span low high
    if { min($low, $x1) - $start > [lindex $best 1] - [lindex $best 0] } {
      set best [list $start [expr { min($low, $x1) }]]
    }
    set start [expr { max($start, $high) }]
  }
  if { $x1 - $start > [lindex $best 1] - [lindex $best 0] } {
    set best [list $start $x1]
  }
  return $best
}

set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set manufacturing_grid [$tech getManufacturingGrid]
set strap_width [expr { round($pad_strap_width * $dbu) }]
foreach via [$tech getVias] {
  if { [[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2" } {
    set top_via $via
  }
}
set cut_layer [[$tech findLayer TopMetal1] getUpperLayer]
set cut_pitch [expr { [$cut_layer getWidth] + [$cut_layer getSpacing] }]
set via_size [[$top_via getBBox] getDX]

proc cut_array { swire via x0 y0 x1 y1 } {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set columns [expr { ($x1 - $x0 - $::via_size) / $::cut_pitch + 1 }]
  set rows [expr { ($y1 - $y0 - $::via_size) / $::cut_pitch + 1 }]
  if { $columns < 1 || $rows < 1 } {
    error "pdn: no room for a cut in ($x0 $y0) ($x1 $y1)"
  }
  set first_x [expr { ($x0 + $x1 - ($columns - 1) * $::cut_pitch) / 2 / $grid * $grid }]
  set first_y [expr { ($y0 + $y1 - ($rows - 1) * $::cut_pitch) / 2 / $grid * $grid }]
  for { set column 0 } { $column < $columns } { incr column } {
    for { set row 0 } { $row < $rows } { incr row } {
      odb::dbSBox_create $swire $via [expr { $first_x + $column * $::cut_pitch }] \
        [expr { $first_y + $row * $::cut_pitch }] STRIPE
    }
  }
}

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set pad [$inst getBBox]
  if { $master ni {sg13g2_IOPadVdd sg13g2_IOPadVss} || ([$pad yMin] < [$core yMax] && [$pad yMax] > [$core yMin]) } {
    continue
  }
  set north [expr { [$pad yMin] > [$core yMax] }]
  if { $master eq "sg13g2_IOPadVdd" } {
    set pin vdd
    set layer [$tech findLayer TopMetal2]
  } else {
    set pin vss
    set layer [$tech findLayer TopMetal1]
  }
  set net [[$inst findITerm $pin] getNet]
  set ring [ring_side $net $north]
  set rail [pad_rail $inst $pin $layer $north]
  if { $ring eq "NULL" || $rail eq "" } {
    error "pdn: [$inst getName] has no $pin rail on [$layer getName], or [$net getName] no ring beside it"
  }

  # from the far edge of the pad's rail to the far edge of the ring
  lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
  if { $north } {
    set y0 [$ring yMin]
    set y1 $rail_y1
  } else {
    set y0 $rail_y0
    set y1 [$ring yMax]
  }
  lassign [free_span $layer $rail_x0 $rail_x1 $y0 $y1 $ring] x0 x1
  if { $x1 - $x0 < $strap_width } {
    error "pdn: no room for a $pad_strap_width um strap from [$inst getName] to the ring"
  }
  set x0 [expr { ($x0 + $x1 - $strap_width) / 2 / $manufacturing_grid * $manufacturing_grid }]
  set x1 [expr { $x0 + $strap_width }]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE

  # cuts over the whole crossing with a ring on the other layer
  if { [[$ring getTechLayer] getName] eq [$layer getName] } {
    continue
  }
  cut_array $swire $top_via $x0 [$ring yMin] $x1 [$ring yMax]
}

# the west and east pads reached the ring only along the pad ring's own rail, so each gets a strap on TopMetal2
# from its rail on TopMetal1, across the other net's ring side, to the far edge of its own ring side, with cuts
# wherever it crosses its net's TopMetal1
proc ring_column { net west } {
  set side NULL
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getWireShapeType] ne "RING" || [$wire getDY] < [$wire getDX] } {
        continue
      }
      if { $side eq "NULL" || ($west ? [$wire xMin] < [$side xMin] : [$wire xMin] > [$side xMin]) } {
        set side $wire
      }
    }
  }
  return $side
}

# widest part of y0..y1 that keeps the layer's spacing to every supply wire crossing x0..x1
proc free_rows { layer x0 x1 y0 y1 } {
  set space [$layer getSpacing]
  set blocked {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [[$wire getTechLayer] getName] ne [$layer getName] } {
          continue
        }
        if { [$wire xMax] + $space > $x0 && [$wire xMin] - $space < $x1 } {
          lappend blocked [list [expr { [$wire yMin] - $space }] [expr { [$wire yMax] + $space }]]
        }
      }
    }
  }
  set best [list $y0 $y0]
  set start $y0
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span low high
    if { min($low, $y1) - $start > [lindex $best 1] - [lindex $best 0] } {
      set best [list $start [expr { min($low, $y1) }]]
    }
    set start [expr { max($start, $high) }]
  }
  if { $y1 - $start > [lindex $best 1] - [lindex $best 0] } {
    set best [list $start $y1]
  }
  return $best
}


set lower_layer [$tech findLayer TopMetal1]
set upper_layer [$tech findLayer TopMetal2]
set side_straps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set pad [$inst getBBox]
  if { $master ni {sg13g2_IOPadVdd sg13g2_IOPadVss} || [$pad yMin] >= [$core yMax] || [$pad yMax] <= [$core yMin] } {
    continue
  }
  set west [expr { [$pad xMax] < [$core xMin] }]
  set pin [expr { $master eq "sg13g2_IOPadVdd" ? "vdd" : "vss" }]
  set net [[$inst findITerm $pin] getNet]
  set ring [ring_column $net $west]
  set rail {}
  foreach geometry [[$inst findITerm $pin] getGeometries] {
    lassign $geometry rail_layer rect
    if { [$rail_layer getName] ne "TopMetal1" } {
      continue
    }
    if { $rail eq "" || ($west ? [$rect xMin] > [lindex $rail 0] : [$rect xMax] < [lindex $rail 2]) } {
      set rail [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  if { $ring eq "NULL" || $rail eq "" } {
    error "pdn: [$inst getName] has no $pin rail on TopMetal1, or [$net getName] no ring beside it"
  }

  # a VDD pad has its own TopMetal2 over the rail, and the strap ends flush with it, since a step of 1.5 um
  # between the two breaks the TopMetal2 notch rule (route-10)
  lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
  foreach geometry [[$inst findITerm $pin] getGeometries] {
    lassign $geometry pin_layer rect
    if { [$pin_layer getName] eq "TopMetal2" && [$rect xMin] < $rail_x1 && [$rect xMax] > $rail_x0 } {
      set rail_x0 [expr { max($rail_x0, [$rect xMin]) }]
      set rail_x1 [expr { min($rail_x1, [$rect xMax]) }]
    }
  }
  if { $west } {
    set x0 $rail_x0
    set x1 [$ring xMax]
  } else {
    set x0 [$ring xMin]
    set x1 $rail_x1
  }
  lassign [free_rows $upper_layer $x0 $x1 $rail_y0 $rail_y1] y0 y1
  if { $y1 - $y0 < $strap_width } {
    error "pdn: no room for a $pad_strap_width um strap from [$inst getName] to the ring"
  }
  set y0 [expr { ($y0 + $y1 - $strap_width) / 2 / $manufacturing_grid * $manufacturing_grid }]
  set y1 [expr { $y0 + $strap_width }]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $upper_layer $x0 $y0 $x1 $y1 STRIPE
  cut_array $swire $top_via $rail_x0 $y0 $rail_x1 $y1
  cut_array $swire $top_via [$ring xMin] $y0 [$ring xMax] $y1
  incr side_straps
}
puts "pdn: $side_straps straps from the west and east supply pads"

# every supply pin on its net, and each net one grid from its pads
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      error "pdn: [$inst getName] [[$iterm getMTerm] getName] is on no supply"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage 3_pdn
