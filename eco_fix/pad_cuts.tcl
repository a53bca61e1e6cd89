source $::env(FLOW_DIR)/settings.tcl

# The supply straps from the west and east supply pads carry TopVia2 cuts over the pad's rail. Where the pad's own
# pin has TopMetal2 over its TopMetal1 rail (the VDD pads), the pad's layout already joins the two with its own
# TopVia2 array, and the strap's cuts, on another pitch, merge with or crowd those: the kit's deck finds TV2.a and
# TV2.b there. The strap reaches the pad's TopMetal2 directly, so its cuts inside such a pin are removed. Sign-off
# reads no cut inside a pad cell, so the removal is checked here and by the kit's decks on the pad ring.
read_db $build_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set cut_layer [[$tech findLayer TopMetal1] getUpperLayer]
set cut_space [$cut_layer getSpacing]

proc um { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

proc overlaps { a b { margin 0 } } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 + $margin && $bx0 < $ax1 + $margin && $ay0 < $by1 + $margin && $by0 < $ay1 + $margin }]
}

proc intersection { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr { max($ax0, $bx0) }] [expr { max($ay0, $by0) }] [expr { min($ax1, $bx1) }] [expr { min($ay1, $by1) }]]
}

proc rect_list { rect } {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# the parts of each supply pin of each pad where the pin has both TopMetal1 and TopMetal2
proc joined_areas { inst iterm } {
  set lower {}
  set upper {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    switch [$layer getName] {
      TopMetal1 { lappend lower [rect_list $rect] }
      TopMetal2 { lappend upper [rect_list $rect] }
    }
  }
  set areas {}
  foreach a $lower {
    foreach b $upper {
      if { [overlaps $a $b] } {
        lappend areas [intersection $a $b]
      }
    }
  }
  return $areas
}

# the TopVia2 cuts of a placed via, from its definition moved to the via's origin
proc cut_boxes { box } {
  set via [$box getTechVia]
  if { $via eq "NULL" } {
    set via [$box getBlockVia]
  }
  lassign [$box getViaXY] x y
  set cuts {}
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if { $layer ne "NULL" && [$layer getName] eq [$::cut_layer getName] } {
      lappend cuts [list [expr { $x + [$shape xMin] }] [expr { $y + [$shape yMin] }] [expr { $x + [$shape xMax] }] \
        [expr { $y + [$shape yMax] }]]
    }
  }
  return $cuts
}

# every TopVia2 cut of the net's special wiring, as pairs of a via box and its cut, read once a net
proc net_cuts { net } {
  if { ![info exists ::cut_cache($net)] } {
    set found {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          continue
        }
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        if { [[$via getBottomLayer] getName] ne "TopMetal1" } {
          continue
        }
        foreach cut [cut_boxes $box] {
          lappend found [list $box $cut]
        }
      }
    }
    set ::cut_cache($net) $found
  }
  return $::cut_cache($net)
}

# the net's TopVia2 cuts that lie on one of the areas or closer to it than the cut spacing
proc cuts_near { net areas margin } {
  set found {}
  foreach pair [net_cuts $net] {
    foreach area $areas {
      if { [overlaps [lindex $pair 1] $area $margin] } {
        lappend found $pair
        break
      }
    }
  }
  return $found
}

set removed 0
set pads 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ni {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER PAD_AREAIO} } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL" } {
      continue
    }
    set areas [joined_areas $inst $iterm]
    if { $areas eq "" } {
      continue
    }
    set net [$iterm getNet]
    set hits [cuts_near $net $areas $cut_space]
    if { $hits eq "" } {
      continue
    }
    # each strap that loses its cuts here must still overlap the pin's TopMetal2
    set boxes {}
    foreach hit $hits {
      set box [lindex $hit 0]
      if { [lsearch -exact $boxes $box] < 0 } {
        lappend boxes $box
      }
    }
    set straps {}
    foreach box $boxes {
      set swire [$box getSWire]
      if { [lsearch -exact $straps $swire] < 0 } {
        lappend straps $swire
      }
      odb::dbSBox_destroy $box
    }
    unset -nocomplain ::cut_cache($net)
    foreach swire $straps {
      set joined 0
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" } {
          continue
        }
        foreach area $areas {
          if { [overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $area] } {
            set joined 1
          }
        }
      }
      if { !$joined } {
        error "pad cuts: a strap of [$net getName] at [$inst getName] lost its cuts without reaching the pin's TopMetal2"
      }
    }
    incr removed [llength $boxes]
    incr pads
    puts "pad cuts: [$inst getName] [[$iterm getMTerm] getName]: [llength $boxes] TopVia2 cuts of [$net getName]\
      removed from [llength $straps] strap(s)"
  }
}
# no supply cut of either net is left on or beside a pad's own cuts
set supply_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    lappend supply_nets $net
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ni {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER PAD_AREAIO} } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set areas [joined_areas $inst $iterm]
    foreach net $supply_nets {
      if { $areas ne "" && [cuts_near $net $areas $cut_space] ne "" } {
        error "pad cuts: a TopVia2 cut of [$net getName] lies on or beside the own cuts of [$inst getName]\
          [[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $removed == 0 } {
  error "pad cuts: no TopVia2 cut lies on a pad's own cuts; the database is not the one this stage expects"
}
puts "pad cuts: $removed TopVia2 cuts removed at $pads pad pins"

write_db $build_dir/final.odb
write_def $build_dir/final.def
