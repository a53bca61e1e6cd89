# spare cells for a later metal-only change: a cluster on each point of a square grid over the core that falls
# clear of the macros and their halos, each cluster's inputs tied low by its own tie cell, held from repair
set spare_pitch 250.0
set spare_masters {
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1
  mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 flop sg13g2_dfrbp_1
}
set spare_clearance 40.0
set spare_tie_fanout 8

set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    set margin [expr { round($spare_clearance * $dbu) }]
    lappend macro_boxes [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
}

set pitch [expr { round($spare_pitch * $dbu) }]
set columns [expr { int([$core dx] / $pitch) }]
set rows [expr { int([$core dy] / $pitch) }]
set x0 [expr { [$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2 }]
set y0 [expr { [$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2 }]

set spare_insts {}
set cluster 0
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { $x0 + $column * $pitch }]
    set y [expr { $y0 + $row * $pitch }]
    set clear 1
    foreach box $macro_boxes {
      lassign $box left bottom right top
      if { $x > $left && $x < $right && $y > $bottom && $y < $top } {
        set clear 0
      }
    }
    if { !$clear } {
      continue
    }
    # a tie cell drives at most eight inputs, the kit's fanout limit
    set cluster_insts {}
    foreach {kind master} $spare_masters {
      lappend cluster_insts [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${cluster}_$kind]
    }
    set ties 0
    set loads $spare_tie_fanout
    foreach inst $cluster_insts {
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { $loads == $spare_tie_fanout } {
          set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] spare_${cluster}_tie$ties]
          set tie_net [odb::dbNet_create $block spare_${cluster}_low$ties]
          [$tie findITerm L_LO] connect $tie_net
          lappend cluster_insts $tie
          incr ties
          set loads 0
        }
        $iterm connect $tie_net
        incr loads
      }
    }
    foreach inst $cluster_insts {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
    }
    lappend spare_insts {*}$cluster_insts
    incr cluster
  }
}
set spare_area 0.0
foreach inst $spare_insts {
  set master [$inst getMaster]
  set spare_area [expr { $spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
puts [format "spares: %d clusters on a %.0f um grid, %d cells with their tie cells, %.1f um2" \
  $cluster $spare_pitch [llength $spare_insts] $spare_area]
