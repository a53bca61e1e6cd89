source [file dirname [info script]]/settings.tcl

read_stage 3_pdn
check_endpoints {*/SCD}
set_routing_resources

# read registers in front of their macro
# each macro's output pins drive its read registers only, and the placer kept some of them far from the pin edge
# (route-8: state word 0's outputs drove up to 124 fF against 64). So each register stands beyond the pin-side halo
# in line with the pin that drives it, in one of a few rows, and is held there while the rest is placed around it.
# The placer's own regions diverged on this core (GPL-0304, the fixed area of the whole core counted in each).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr { round($site_width * $dbu) }]
set row [expr { round($row_height * $dbu) }]
set halo [expr { round($halo_pin_side * $dbu) }]
set read_registers {}
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$macro getBBox]
  set registers {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if { [[$sink getMTerm] getName] eq "D" && [string match sg13g2_*df* [[$inst getMaster] getName]] } {
        lappend registers [list $pin_x $inst]
      }
    }
  }
  if { $registers eq "" } {
    error "read registers: no register reads [$macro getName]"
  }

  set south [expr { $pin_y - [$box yMin] < [$box yMax] - $pin_y }]
  if { $south } {
    set first_row [expr { ([$box yMin] - $halo - [$core yMin]) / $row * $row + [$core yMin] - $row }]
    set step [expr { -$row }]
  } else {
    set first_row [expr { ([$box yMax] + $halo - [$core yMin] + $row - 1) / $row * $row + [$core yMin] }]
    set step $row
  }
  set index 0
  foreach pair [lsort -integer -index 0 $registers] {
    lassign $pair pin_x inst
    set width [[$inst getMaster] getWidth]
    set x [expr { ($pin_x - $width / 2 - [$core xMin]) / $site * $site + [$core xMin] }]
    set x [expr { max([$box xMin], min($x, [$box xMax] - $width)) }]
    $inst setLocation $x [expr { $first_row + ($index % $read_register_rows) * $step }]
    $inst setOrient [expr { ($first_row + ($index % $read_register_rows) * $step - [$core yMin]) / $row % 2 ? "MX" : "R0" }]
    $inst setPlacementStatus FIRM
    lappend read_registers $inst
    incr index
  }
  puts [format "read registers: %d of %s in %d rows %s of the macro" $index [$macro getName] $read_register_rows \
    [expr { $south ? "south" : "north" }]]
}

global_placement -density $place_density -routability_driven -timing_driven
foreach inst $read_registers {
  $inst setPlacementStatus PLACED
}
connect_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 4_global_place
