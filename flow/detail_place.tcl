source [file dirname [info script]]/settings.tcl

read_stage 5_scan_stitch
check_endpoints {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro inputs from afar
# a net that also feeds other cells, or whose driver stands far off, reaches each macro through a buffer of its
# own at the pin edge, so that the wire along the pins is short and repair sees the long part as an ordinary net
# (route-8: BIST address and write data pins up to 0.89 ns against 0.595)
set edge_buffers 0
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$macro getBBox]
  set loads [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [string match *CLK [[$iterm getMTerm] getName]] } {
      continue
    }
    dict lappend loads [$net getName] $iterm
  }
  dict for {net_name iterms} $loads {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr { $x + $pin_x }]
      set y [expr { $y + $pin_y }]
    }
    set x [expr { $x / [llength $iterms] }]
    set y [expr { $y / [llength $iterms] }]
    lassign [$driver getAvgXY] found driver_x driver_y
    set shared [expr { [llength [$net getITerms]] > [llength $iterms] + 1 }]
    if { !$shared && abs($driver_x - $x) + abs($driver_y - $y) < $edge_buffer_distance * $dbu } {
      continue
    }
    set offset [expr { ($halo_pin_side + $row_height) * $dbu }]
    set y [expr { $y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $offset : [$box yMax] + $offset }]
    set pins {}
    foreach iterm $iterms {
      lappend pins [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell $edge_buffer_cell -load_pins $pins \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name macro_input_buffer -net_name macro_input
    incr edge_buffers
  }
}
puts "macro inputs: $edge_buffers buffers at the pin edges"

estimate_parasitics -placement

# the mission constraints hold the scan enable by case analysis, and repair passes over a held net,
# so the hold is lifted while its 11,000 loads get their buffer tree
set scan_enable [get_ports test_se]
set held_value [sta::pin_case_logic_value [sta::get_port_pin $scan_enable]]
unset_case_analysis $scan_enable
repair_design
if { $held_value in {0 1} } {
  set_case_analysis $held_value $scan_enable
}

# setup repair before legalization, mainly the wide BIST compare broadcast that repair_design
# buffers for slew alone
repair_timing -setup -setup_margin 0.05
connect_supplies

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_stage 6_detail_place
