source [file dirname [info script]]/settings.tcl
source $flow_dir/corners.tcl

# the slow corner alone, at which the macros' clock advance is set
read_stage 6_detail_place

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# shared tie cells
# synthesis gave every tied pin a tie cell of its own, and one cell now serves up to eight pins within a 40 um square,
# the kit's fanout limit
set tie_fanout 8
set tie_reach [expr { 40 * $dbu }]
set ties {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_tiehi" || [$inst isDoNotTouch] } {
    continue
  }
  set net [[$inst findITerm L_HI] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    continue
  }
  lassign [[lindex $loads 0] getAvgXY] found x y
  lappend ties [list "[expr { $x / $tie_reach }],[expr { $y / $tie_reach }]" $y $x $inst [lindex $loads 0]]
}

set squares [dict create]
foreach tie $ties {
  dict lappend squares [lindex $tie 0] [lrange $tie 1 end]
}

set removed 0
dict for {square members} $squares {
  set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
  for { set first 0 } { $first < [llength $members] } { incr first $tie_fanout } {
    set group [lrange $members $first [expr { $first + $tie_fanout - 1 }]]
    set keeper [lindex $group [expr { [llength $group] / 2 }] 2]
    set shared [[$keeper findITerm L_HI] getNet]
    foreach member $group {
      lassign $member y x inst load
      if { $inst eq $keeper } {
        continue
      }
      set net [$load getNet]
      $load disconnect
      $load connect $shared
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
puts "ties: [llength $ties] single tie cells, $removed removed"

# capture clock at its pad
# the adc_clk mux and its group gate stand beside the pad, so the tree starts at the capture registers' edge of the core
proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set core [$block getCoreArea]
lassign [pin_center [[$block findInst u_pad_adc_clk] findITerm p2c]] pad_x pad_y
set x [expr { [$core xMin] + 5 * $dbu }]
foreach name {
  u_core.u_clk_rst_ctrl.u_adc_mux.u_cell
  u_core.u_clk_rst_ctrl.u_adc_gate.u_mux
  u_core.u_clk_rst_ctrl.u_adc_gate.u_cell
} {
  set inst [$block findInst $name]
  $inst setLocation $x $pad_y
  set x [expr { $x + [[$inst getMaster] getWidth] }]
}
detailed_placement

# sram branch
# the macros' gate drives a tree of its own and is joined to the core tree once that stands, beside the group gates,
# so that its branch is not balanced against the registers and the macros are clocked ahead of their read registers
set sram_gate [$block findInst u_core.u_clk_rst_ctrl.u_sram_gate.u_cell]
set sram_gate_clock [$sram_gate findITerm CLK]
$sram_gate_clock disconnect
create_clock -name sram_branch -period 7.512 [get_pins u_core.u_clk_rst_ctrl.u_sram_gate.u_cell/GCLK]

# the tree builder's latency balancing stops on a pad in the tree, so the forwarded clock's pad is joined after it
set out_clock_pad [[$block findInst u_pad_out_clk] findITerm c2p]
set out_clock [$out_clock_pad getNet]
$out_clock_pad disconnect

# tree
# the kit's fanout limit of 8 holds on clock nets too, so leaves take at most eight sinks
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 \
  -apply_ndr none \
  -balance_levels \
  -repair_clock_nets

$out_clock_pad connect $out_clock

delete_clock [get_clocks sram_branch]

# the tree builder may have cloned the macros' gate, and every copy is joined with it
set sram_gates {}
set sram_enable [[$sram_gate findITerm GATE] getNet]
foreach iterm [$sram_enable getITerms] {
  if { [[$iterm getMTerm] getName] eq "GATE" } {
    lappend sram_gates [$iterm getInst]
  }
}
connect_supplies
detailed_placement
check_placement -verbose

# registers on trunk nets
# the tree builder hangs a register that no cluster took on a net between two tree levels, beside the leaf buffers it
# drives: final-1 had twelve, each clocked one or more levels early, and one frame-buffer read register on a trunk net
# of about 390 um saw 185 ps of clock slew at the typical corner after routing, against 150 ps. Each such register
# moves to the nearest leaf of its own tree that has room under the kit's fanout limit of 8, within the clustering's
# reach; a register with no such leaf gets a buffer of its own beside it, so that the trunk's wire ends in a buffer
# input and not at the register
set leaf_fanout 8
set leaf_reach [expr { 60 * $dbu }]
set leaves [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName] -> tree] } {
    dict lappend leaves $tree $inst
  }
}
proc leaf_loads { leaf } {
  set loads 0
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}
set trunk_registers 0
set trunk_buffers 0
foreach inst [$block getInsts] {
  if { ![regexp {^clkbuf_[0-9]+_[0-9]+_[0-9]+_(.*)$} [$inst getName] -> tree] || ![dict exists $leaves $tree] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set registers {}
  set drives_leaves 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [string match clkbuf_leaf_* [[$iterm getInst] getName]] } {
      set drives_leaves 1
    } elseif { [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getType] ne "BLOCK" } {
      lappend registers $iterm
    }
  }
  if { !$drives_leaves } {
    continue
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance inf
    foreach leaf [dict get $leaves $tree] {
      if { [leaf_loads $leaf] >= $leaf_fanout } {
        continue
      }
      lassign [[$leaf findITerm X] getAvgXY] found leaf_x leaf_y
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $leaf
      }
    }
    if { $best eq {} || $best_distance > $leaf_reach } {
      set register [$iterm getInst]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins "[$register getName]/CLK"] \
        -buffer_name trunk_clock -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
      incr trunk_buffers
      puts "trunk: [$register getName] on [$net getName] buffered, no leaf with room within the reach"
      continue
    }
    $iterm disconnect
    $iterm connect [[$best findITerm X] getNet]
    incr trunk_registers
    puts [format "trunk: %s from %s to %s, %.1f um" [[$iterm getInst] getName] [$net getName] \
      [$best getName] [expr { $best_distance / double($dbu) }]]
  }
}
puts "trunk: $trunk_registers registers moved to leaves, $trunk_buffers buffered"
detailed_placement

estimate_parasitics -placement
set_propagated_clock [all_clocks]

# latency midway between the early and the late arrival
proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise] }]
  }
  return [expr { $total / (2 * [llength $pins]) }]
}

# register clock pins below a clock net, through the tree's buffers
proc clock_pins_below { net } {
  set found {}
  if { $net eq "NULL" } {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$iterm isOutputSignal] || [$master isBlock] } {
      continue
    }
    if { [get_property [get_lib_cells [$master getName]] is_buffer] } {
      lappend found {*}[clock_pins_below [[$inst findITerm X] getNet]]
    } elseif { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $found
}

# group gate balance
# the tree builder balances the gated subtrees only coarsely, so buffers ahead of the early gates bring every
# gate's registers to the latest gate's mean at the slow corner
set balance_step 0.06
set core_gates {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_lgcp* [[$inst getMaster] getName]] || $inst in $sram_gates } {
    continue
  }
  set clocks [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] { get_name $clock }]
  set registers [clock_pins_below [[$inst findITerm GCLK] getNet]]
  if { "core_clk" in $clocks && [llength $registers] > 0 } {
    dict set core_gates $inst $registers
  }
}
set latest 0.0
dict for {gate registers} $core_gates {
  set latest [expr { max($latest, [mean_arrival $registers]) }]
}
set balance_buffers 0
dict for {gate registers} $core_gates {
  set before [mean_arrival $registers]
  set clock_pin [get_pins "[$gate getName]/CLK"]
  set added 0
  while { $latest - [mean_arrival $registers] > $balance_step && $added < 20 } {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock_pin -buffer_name gate_balance
    estimate_parasitics -placement
    incr added
  }
  incr balance_buffers $added
  puts [format "balance: %s from %.3f to %.3f ns" [$gate getName] $before [mean_arrival $registers]]
}
puts "balance: $balance_buffers buffers ahead of [dict size $core_gates] gates, to $latest ns"
detailed_placement
estimate_parasitics -placement

# slow clock pins
# the tree builder does not see that the macros block the lower layers, so a tree net into a frame-buffer channel
# reaches its registers over a long detour; a buffer among each such net's slow registers restores the edge. The
# placement estimate reads about 0.7 of the routed slew there, so the aim is 0.12 ns at the slow corner for a limit
# of 0.15 ns at the typical one
set clock_slew_aim 0.12
set slow_sinks [dict create]
foreach pin [get_pins -quiet */CLK] {
  if { ![get_property $pin is_register_clock] || [get_property $pin slew_max] <= $clock_slew_aim } {
    continue
  }
  dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
}
set sink_buffers 0
dict for {net pins} $slow_sinks {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  }
  set count [llength $pins]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clock_sink \
    -location [list [expr { $x / $count }] [expr { $y / $count }]]
  incr sink_buffers
}
detailed_placement
estimate_parasitics -placement
puts "sinks: $sink_buffers buffers for [llength [concat {*}[dict values $slow_sinks]]] clock pins over $clock_slew_aim ns"

# macro clock pins
# a leaf of the macros' branch spanned up to three frame buffers, whose clock pins saw 0.57 ns at the slow corner
# against 0.595 (route-8), so each macro gets a buffer of its own in front of its clock pins
set macro_clock_buffers 0
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$macro getBBox]
  set offset [expr { $halo_pin_side + $row_height }]
  set pins_of [dict create]
  foreach iterm [$macro getITerms] {
    if { [string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      dict lappend pins_of [[$iterm getNet] getName] $iterm
    }
  }
  dict for {net iterms} $pins_of {
    set pins {}
    set x 0.0
    foreach iterm $iterms {
      lappend pins [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr { $x + $pin_x / double($dbu) }]
    }
    if { $pin_y - [$box yMin] < [$box yMax] - $pin_y } {
      set y [expr { [$box yMin] / double($dbu) - $offset }]
    } else {
      set y [expr { [$box yMax] / double($dbu) + $offset }]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name macro_clock \
      -location [list [expr { $x / [llength $pins] }] $y]
    incr macro_clock_buffers
  }
}
detailed_placement
estimate_parasitics -placement
puts "macro clocks: $macro_clock_buffers buffers"

# sram branch timing
# the macros' gates tap the core tree at the level that brings the macros about 0.8 ns ahead of their read registers
# at the slow corner, which pays for the read path and for the hold of address and control pins
set sram_advance 0.8

proc join_sram_gates { net } {
  foreach gate $::sram_gates {
    set clock [$gate findITerm CLK]
    if { [$clock getNet] ne "NULL" } {
      $clock disconnect
    }
    $clock connect $net
  }
}

set sram_clock_pins [get_pins *.u_macro/A_CLK]
set read_registers {}
foreach load [get_pins -of_objects [get_nets -of_objects [get_pins *.u_macro/A_DOUT*]] -filter "direction == input"] {
  lappend read_registers {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "is_register_clock"]
}
set read_registers [lsort -unique $read_registers]

set group_gate [$block findInst {u_core.u_clk_rst_ctrl.g_group\[1\].u_core_gate.u_cell}]
set tap [[$group_gate findITerm CLK] getNet]
set best_error inf
while { $tap ne "NULL" } {
  join_sram_gates $tap
  set advance [expr { [mean_arrival $read_registers] - [mean_arrival $sram_clock_pins] }]
  puts [format "sram: tap %s gives %.3f ns ahead of %d read registers" [$tap getName] $advance [llength $read_registers]]
  if { abs($advance - $sram_advance) < $best_error } {
    set best_error [expr { abs($advance - $sram_advance) }]
    set best_tap $tap
  }
  set driver [$tap getFirstOutput]
  if { $driver eq "NULL" || ![get_property [get_lib_cells [[[$driver getInst] getMaster] getName]] is_buffer] } {
    break
  }
  set tap [[[$driver getInst] findITerm A] getNet]
}
join_sram_gates $best_tap

report_clock_latency -clocks core_clk
puts "cts: setup slow [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
  hold slow [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
report_design_area

write_stage 7_cts
