source $::env(FLOW_DIR)/settings.tcl
package require json

# The kit's rule TM2.bR (a recommended rule of its main deck) asks for 5.0 um between two TopMetal2 lines where
# one is wider than 5.0 um and they run side by side for more than 50.0 um. The supply grid from flow/pdn.tcl has
# two such places on TopMetal2: the north and south sides of the core ring, VDD outside VSS, 10 um wide and 3 um
# apart; and, at the west and east VSS pads, the 20 um strap from the pad to the ring 4.34 um beside the pad's own
# 13.33 um connection to the ring. This stage trims, in each such pair, the wider wire (or, at equal widths, the
# one nearer the core's centre) on its facing edge until the pair is 5.0 um apart, and takes out the TopVia2 cuts
# that the trimmed wire would no longer enclose by the kit's TV2.d. A block via loses only those cuts and keeps
# its other shapes, its TopMetal2 clipped to the trimmed wire. The values are read from the kit's rule file.
# The stage stops if it finds no such pair (the database is then not the one it expects), if a trimmed strip
# holds another TopMetal2 wire of the net, if a trim would take a wire under TM2.a or a via loses every cut, or
# if any such pair is left.
read_db $build_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set metal [$tech findLayer TopMetal2]
set cut_layer [[$tech findLayer TopMetal1] getUpperLayer]

set rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
set handle [open $rules_file]
set rules [dict get [json::json2dict [read $handle]] drc_rules]
close $handle
proc rule { name } {
  if { ![dict exists $::rules $name] } {
    error "tm2 space: the kit's rule file has no $name"
  }
  return [expr { round([dict get $::rules $name] * $::dbu) }]
}
set space [rule TM2_bR]
set wide [rule TM2_bR_w]
set run [rule TM2_bR_cr]
set min_width [rule TM2_a]
set enclosure [rule TV2_d]

proc um { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

proc rect_um { rect } {
  return "([join [lmap value $rect { um $value }] {, }])"
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

proc inside { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1 }]
}

proc intersection { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr { max($ax0, $bx0) }] [expr { max($ay0, $by0) }] [expr { min($ax1, $bx1) }] [expr { min($ay1, $by1) }]]
}

proc rect_of { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the bounding box of a list of {layer rect} shapes
proc rect_of_list { shapes } {
  set bound [lindex [lindex $shapes 0] 1]
  foreach shape $shapes {
    lassign $bound bx0 by0 bx1 by1
    lassign [lindex $shape 1] x0 y0 x1 y1
    set bound [list [expr { min($bx0, $x0) }] [expr { min($by0, $y0) }] [expr { max($bx1, $x1) }] [expr { max($by1, $y1) }]]
  }
  return $bound
}

proc width_of { rect } {
  lassign $rect x0 y0 x1 y1
  return [expr { min($x1 - $x0, $y1 - $y0) }]
}

set supply_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    lappend supply_nets $net
  }
}

# every TopMetal2 wire of the supply nets
proc metal_wires {} {
  set wires {}
  foreach net $::supply_nets {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq [$::metal getName] } {
          lappend wires $box
        }
      }
    }
  }
  return $wires
}

# a pair that breaks the rule: {axis gap} with axis y for wires one above the other, or "" for none
proc facing { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if { max([width_of $a], [width_of $b]) <= $::wide } {
    return ""
  }
  set x_run [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
  set y_run [expr { min($ay1, $by1) - max($ay0, $by0) }]
  set y_gap [expr { max($ay0, $by0) - min($ay1, $by1) }]
  set x_gap [expr { max($ax0, $bx0) - min($ax1, $bx1) }]
  if { $x_run > $::run && $y_gap > 0 && $y_gap < $::space } {
    return [list y $y_gap]
  }
  if { $y_run > $::run && $x_gap > 0 && $x_gap < $::space } {
    return [list x $x_gap]
  }
  return ""
}

proc breaking_pairs {} {
  set wires [metal_wires]
  set pairs {}
  for { set i 0 } { $i < [llength $wires] } { incr i } {
    set a [lindex $wires $i]
    for { set j [expr { $i + 1 }] } { $j < [llength $wires] } { incr j } {
      set b [lindex $wires $j]
      set found [facing [rect_of $a] [rect_of $b]]
      if { $found ne "" } {
        lappend pairs [list $a $b {*}$found]
      }
    }
  }
  return $pairs
}

set core [$block getCoreArea]
set core_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set core_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
proc core_distance { rect } {
  lassign $rect x0 y0 x1 y1
  return [expr { hypot(($x0 + $x1) / 2 - $::core_x, ($y0 + $y1) / 2 - $::core_y) }]
}

# the TopVia2 cuts and the TopMetal2 shapes of a placed via, at the via's place
proc via_shapes { box } {
  set via [$box getTechVia]
  if { $via eq "NULL" } {
    set via [$box getBlockVia]
  }
  lassign [$box getViaXY] x y
  set cuts {}
  set tops {}
  set others {}
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    set rect [list [expr { $x + [$shape xMin] }] [expr { $y + [$shape yMin] }] [expr { $x + [$shape xMax] }] \
      [expr { $y + [$shape yMax] }]]
    if { $layer eq "NULL" } {
      error "tm2 space: via [$via getName] has a shape on no layer"
    }
    switch [$layer getName] [list \
      [$::cut_layer getName] { lappend cuts [list $layer $rect] } \
      [$::metal getName] { lappend tops [list $layer $rect] } \
      default { lappend others [list $layer $rect] }]
  }
  return [list $cuts $tops $others]
}

set trimmed 0
set cuts_removed 0
set vias_rebuilt 0
set vias_removed 0
set new_vias 0

# one trim: the wire's new rectangle; the strip between old and new loses its cuts
proc trim { box net new } {
  set old [rect_of $box]
  if { [width_of $new] < $::min_width } {
    error "tm2 space: trimming [$net getName] [rect_um $old] to [rect_um $new] leaves it under TM2.a"
  }
  # no other TopMetal2 wire of the net may lie in the strip that goes
  lassign $old ox0 oy0 ox1 oy1
  lassign $new nx0 ny0 nx1 ny1
  set strips {}
  if { $ny0 > $oy0 } { lappend strips [list $ox0 $oy0 $ox1 $ny0] }
  if { $ny1 < $oy1 } { lappend strips [list $ox0 $ny1 $ox1 $oy1] }
  if { $nx0 > $ox0 } { lappend strips [list $ox0 $oy0 $nx0 $oy1] }
  if { $nx1 < $ox1 } { lappend strips [list $nx1 $oy0 $ox1 $oy1] }
  foreach swire [$net getSWires] {
    foreach other [$swire getWires] {
      if { $other eq $box || [$other isVia] || [[$other getTechLayer] getName] ne [$::metal getName] } {
        continue
      }
      foreach strip $strips {
        if { [overlaps [rect_of $other] $strip] } {
          error "tm2 space: [$net getName] has another TopMetal2 wire [rect_um [rect_of $other]] in the strip\
            [rect_um $strip] trimmed from [rect_um $old]"
        }
      }
    }
  }

  # the wire itself, with its shape type
  set swire [$box getSWire]
  set wire_type [$box getWireShapeType]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $::metal {*}$new $wire_type

  # the net's vias with TopMetal2 in the strip
  foreach via_swire [$net getSWires] {
    foreach via_box [$via_swire getWires] {
      if { ![$via_box isVia] } {
        continue
      }
      lassign [via_shapes $via_box] cuts tops others
      set touched 0
      foreach top $tops {
        foreach strip $strips {
          if { [overlaps [lindex $top 1] $strip] } {
            set touched 1
          }
        }
      }
      if { !$touched } {
        continue
      }
      # the cuts that the trimmed wire still encloses
      set kept {}
      foreach cut $cuts {
        lassign [lindex $cut 1] cx0 cy0 cx1 cy1
        set reach [list [expr { $cx0 - $::enclosure }] [expr { $cy0 - $::enclosure }] [expr { $cx1 + $::enclosure }] \
          [expr { $cy1 + $::enclosure }]]
        if { [inside $reach $new] } {
          lappend kept $cut
        } elseif { [overlaps [lindex $cut 1] $old] } {
          incr ::cuts_removed
        } else {
          error "tm2 space: a via of [$net getName] at [rect_um [lindex $cut 1]] reaches the strip from outside\
            [rect_um $old]"
        }
      }
      set type [$via_box getWireShapeType]
      if { [$via_box getTechVia] ne "NULL" } {
        # a tech via holds one cut
        if { $kept eq "" } {
          odb::dbSBox_destroy $via_box
          incr ::vias_removed
        }
        continue
      }
      if { $kept eq "" } {
        error "tm2 space: a via of [$net getName] at [rect_um [lindex [lindex $tops 0] 1]] loses every cut"
      }
      # a block via: a new definition with the kept cuts, the TopMetal2 clipped to the wire, the rest as it was
      lassign [$via_box getViaXY] x y
      set old_via [$via_box getBlockVia]
      set relative { { rect } {
        upvar x x y y
        lassign $rect x0 y0 x1 y1
        return [list [expr { $x0 - $x }] [expr { $y0 - $y }] [expr { $x1 - $x }] [expr { $y1 - $y }]]
      } }
      # one definition for each via and trim alike about the via's place
      set key [list [$old_via getName] [lmap cut $kept { apply $relative [lindex $cut 1] }] \
        [apply $relative [intersection [rect_of_list $tops] $new]]]
      if { ![info exists ::rebuilt_via($key)] } {
        set name "[$old_via getName]_tm2s[incr ::new_vias]"
        set via [odb::dbVia_create $::block $name]
        foreach shape $others {
          odb::dbBox_create $via [lindex $shape 0] {*}[apply $relative [lindex $shape 1]]
        }
        foreach shape $tops {
          set clipped [intersection [lindex $shape 1] $new]
          odb::dbBox_create $via [lindex $shape 0] {*}[apply $relative $clipped]
        }
        foreach shape $kept {
          odb::dbBox_create $via [lindex $shape 0] {*}[apply $relative [lindex $shape 1]]
        }
        set ::rebuilt_via($key) $via
      }
      odb::dbSBox_destroy $via_box
      odb::dbSBox_create $via_swire $::rebuilt_via($key) $x $y $type
      incr ::vias_rebuilt
    }
  }
  incr ::trimmed
  puts "tm2 space: [$net getName] $wire_type [rect_um $old] trimmed to [rect_um $new]"
}

set pairs [breaking_pairs]
if { $pairs eq "" } {
  error "tm2 space: no TopMetal2 supply wires break TM2.bR; the database is not the one this stage expects"
}
puts "tm2 space: [llength $pairs] pairs of TopMetal2 supply wires closer than [um $space] um over more than\
  [um $run] um"
while { $pairs ne "" } {
  lassign [lindex $pairs 0] a b axis gap
  set ra [rect_of $a]
  set rb [rect_of $b]
  # trim the wider, or at equal widths the one nearer the core's centre
  if { [width_of $ra] > [width_of $rb] ||
       ([width_of $ra] == [width_of $rb] && [core_distance $ra] < [core_distance $rb]) } {
    set box $a
    set other $rb
  } else {
    set box $b
    set other $ra
  }
  set net [[$box getSWire] getNet]
  lassign [rect_of $box] x0 y0 x1 y1
  lassign $other ox0 oy0 ox1 oy1
  if { $axis eq "y" } {
    if { $y0 >= $oy1 } { set y0 [expr { $oy1 + $space }] } else { set y1 [expr { $oy0 - $space }] }
  } else {
    if { $x0 >= $ox1 } { set x0 [expr { $ox1 + $space }] } else { set x1 [expr { $ox0 - $space }] }
  }
  puts "tm2 space: [[[$a getSWire] getNet] getName] [rect_um $ra] and [[[$b getSWire] getNet] getName]\
    [rect_um $rb], [um $gap] um apart"
  trim $box $net [list $x0 $y0 $x1 $y1]
  if { $trimmed > 32 } {
    error "tm2 space: more than 32 trims; the pairs do not converge"
  }
  set pairs [breaking_pairs]
}

puts "tm2 space: $trimmed wires trimmed, $cuts_removed TopVia2 cuts removed ($vias_removed tech vias removed,\
  $vias_rebuilt block vias rebuilt on $new_vias new definitions)"
write_db $build_dir/final.odb
write_def $build_dir/final.def
