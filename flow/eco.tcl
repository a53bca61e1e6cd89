source [file dirname [info script]]/settings.tcl
source $flow_dir/corners.tcl

# func first, then capture: in capture the capture and host registers run on the tester clock through trees of
# their own, whose skew to the core trees the placement estimate read 0.5 ns too small at the fast corner, which
# left 16 to 23 hold misses into the core trees in shift and capture at sign-off (route-10). The capture session
# reads a new extraction, so it also sees the nets that the func ECO routed again, two of which sign-off found
# just over their slew limit (route-10).
set mode [expr { [info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func" }]
set stage [expr { $mode eq "func" ? "11_final" : "final" }]
read_corner_stage $stage
if { $mode eq "func" } {
  read_tree_constraints
  set_aside_divided_clocks
} else {
  set ::env(FLOW_SDC) $::env(CONSTRAINTS_DIR)/$mode.sdc
  read_tree_constraints
  set_false_path -from [get_clocks out_clk]
  set_false_path -to [get_clocks out_clk]
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
read_spef -corner slow $build_dir/${stage}_slow.spef
read_spef -corner fast $build_dir/${stage}_fast.spef
report_stage "routed $mode"
file mkdir $build_dir/reports

set block [ord::get_db_block]

# last violations
# repair runs on the extracted routing; only the nets whose pins were added, resized or moved lose their wires
# and are routed again
proc placement_of { } {
  set placed [dict create]
  foreach inst [$::block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $placed
}

# drivers over their limits
# repair_design on routed parasitics did not finish a step in five minutes (route-3), so a driver of a pin that is
# over its slew or capacitance limit on the extracted wires takes the next size of its cell instead, and a gate
# that has no larger size gets a buffer beside it (route-10: a nand3_1 of the frame-buffer read mux drove 243 fF)
proc larger_cell { master } {
  if { ![regexp {^(sg13g2_\w+)_(\d+)$} $master -> base size] || [string match sg13g2_IOPad* $master] } {
    return ""
  }
  foreach larger {2 4 8 16} {
    set name ${base}_$larger
    if { $larger > $size && [get_lib_cells -quiet */$name] ne ""
      && [lsearch -glob $::dont_use_cells $name] < 0 } {
      return $name
    }
  }
  return ""
}

# Clock pins are left alone, and so are pins under their limit: upsizing the clock buffer of a slow register pin and
# buffering drivers within 5% of the slew limit (route-10b, route-10c) moved a clock leaf and added stages to the
# frame buffer's read mux, which cost it 0.37 ns of setup.
set upsize [dict create]
set rebuffer [dict create]
report_electrical "routed $mode"
foreach pin_name [lsort -unique [concat [electrical_violators -max_slew] [electrical_violators -max_capacitance]]] {
  set pin [get_pins -quiet $pin_name]
  if { $pin ne "" && [get_property $pin direction] ne "output" } {
    set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if { [llength $pin] != 1 } {
    puts "eco: $pin_name has no single driving pin"
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set larger [larger_cell $master]
  if { $larger ne "" } {
    dict set upsize [get_full_name $cell] [list $cell $larger]
  } elseif { [string match sg13g2_* $master] && ![string match sg13g2_IOPad* $master] } {
    dict set rebuffer [get_full_name $pin] $pin
  } else {
    puts "eco: $pin_name is driven by [get_full_name $cell] ($master), which can be neither resized nor buffered"
  }
}
puts "eco: [dict size $upsize] drivers to upsize, [dict size $rebuffer] to buffer"

set violated [expr { ($mode eq "func" && [worst_slack slow max] < 0) || [worst_slack fast min] < 0
  || [worst_slack slow min] < 0 || [dict size $upsize] > 0 || [dict size $rebuffer] > 0 }]
if { $violated } {
  set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  remove_fillers
  set before [placement_of]

  global_route -start_incremental
  foreach {cell larger} [concat {*}[dict values $upsize]] {
    replace_cell $cell $larger
  }
  foreach pin [dict values $rebuffer] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -buffer_name eco_drive \
      -location [list [expr { [$box xMin] / double([$block getDbUnitsPerMicron]) }] \
      [expr { [$box yMin] / double([$block getDbUnitsPerMicron]) }]]
  }
  if { $mode eq "func" } {
    repair_timing -setup -setup_margin 0.05
  }
  repair_timing -hold -hold_margin 0.05
  detailed_placement

  set changed {}
  dict for {name now} [placement_of] {
    if { ![dict exists $before $name] || [dict get $before $name] ne $now } {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $changed] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $changed] nets routed again"
  global_route -end_incremental

  filler_placement $filler_masters
  connect_supplies
  check_placement -verbose
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 10 -verbose 1

  # rerouted long nets can break the antenna rule again, and one round left a net at 205 against 200 (route-10)
  set rounds 0
  while { [check_antennas] > 0 && $rounds < 3 } {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement $filler_masters
    connect_supplies
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 10 -verbose 1
    incr rounds
  }
  check_antennas -report_file $build_dir/reports/eco_antennas.rpt
}

# hand-off views of the final database
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set size [open $build_dir/die_size.txt w]
puts $size "[expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }]"
close $size
