source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/corners.tcl
source [file dirname [info script]]/common.tcl

# one session for each mode, with both corners where the mode's clocks allow it (as in the flow's repairs); every
# session times the extraction of the patched routing, and only new cells may change size
set mode $::env(ECO_MODE)
set corners $::env(ECO_CORNERS)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set session "$mode [join $corners /]"

read_db $build_dir/$input.odb
define_corners {*}$corners
foreach corner $corners {
  foreach library [set ${corner}_libraries] {
    read_liberty -corner $corner $library
  }
  set_corner_rc $corner $corner
}
set_dont_use $dont_use_cells
set sdc [dict get {func flow.sdc bist bist.sdc shift shift.sdc capture capture.sdc} $mode]
set ::env(FLOW_SDC) $::env(CONSTRAINTS_DIR)/$sdc
read_tree_constraints
if { [llength $corners] > 1 } {
  set_aside_divided_clocks
} else {
  set_false_path -from [get_clocks out_clk]
  set_false_path -to [get_clocks out_clk]
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach corner $corners {
  read_spef -corner $corner $build_dir/1_patch_$corner.spef
}

set block [ord::get_db_block]
set released [dict create]
set released_file [open $build_dir/released.txt]
foreach name [split [string trim [read $released_file]] \n] {
  dict set released $name 1
}
close $released_file

# the nets of the patch: every net that reaches a cell which release 1.0 did not have
set patch_nets [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $released [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set patch_nets [$net getName] 1
    }
  }
}

proc session_report { title } {
  set line "$::session $title:"
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    if { $::mode in {func bist} && $corner eq "slow" } {
      append line " setup $corner [worst_slack $corner max] ns"
    }
    append line " hold $corner [worst_slack $corner min] ns"
  }
  puts $line
}

# whether an OpenSTA net is one of the patch's. The dictionary holds the database's names, which escape a bus
# bit's brackets (host_state\[0\]) where OpenSTA's full name does not; a later ECO sets ECO_DB_NET_NAMES to look
# nets up by the database's name, so that a patch net named after a bus bit is not passed over. Release 1.1's stage
# ran without it and stays as it was.
set db_net_names [expr { [info exists ::env(ECO_DB_NET_NAMES)] && $::env(ECO_DB_NET_NAMES) }]
proc is_patch_net { net } {
  if { $::db_net_names } {
    set name [[sta::sta_to_db_net $net] getName]
  } else {
    set name [get_full_name $net]
  }
  return [dict exists $::patch_nets $name]
}

session_report "before"
report_electrical "$session before"

set before [placement_of]
remove_fillers
global_route -start_incremental

# drivers over their limits on the patch's nets: a new cell takes the next size up, and a released one keeps its
# size and place and gets a buffer beside it. The flow's extraction reads some of release 1.0's own nets over
# their limits where sign-off read none, so those are left as they are.
proc patch_violators { } {
  set drivers [dict create]
  foreach pin_name [concat [electrical_violators -max_slew] [electrical_violators -max_capacitance]] {
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" } {
      continue
    }
    set net [get_nets -of_objects $pin]
    if { ![is_patch_net $net] } {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] == 1 } {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  return [dict values $drivers]
}

# drivers of the patch's nets over the fanout limit (eight in the kit's Liberty). Copying a cone through the
# resynthesized netlist's buffers gives a copied gate every load of its buffer tree, and a reused released net can
# gain loads, so the loads are split into groups of at most eight by place, each behind a new buffer at the
# group's centre. A released driver first keeps its own loads and only the patch's new loads go behind buffers.
proc fanout_violators { } {
  set drivers [dict create]
  foreach pin_name [electrical_violators -max_fanout] {
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" || [get_property $pin direction] ne "output" } {
      continue
    }
    if { ![is_patch_net [get_nets -of_objects $pin]] } {
      continue
    }
    dict set drivers [get_full_name $pin] $pin
  }
  return [dict values $drivers]
}

proc pin_center { pin } {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# groups of at most LIMIT pins, by halving along the longer side of their spread
proc group_pins { pins limit } {
  if { [llength $pins] <= $limit } {
    return [list $pins]
  }
  set placed {}
  foreach pin $pins {
    lappend placed [concat [list $pin] [pin_center $pin]]
  }
  set xs [lsort -real [lmap entry $placed { lindex $entry 1 }]]
  set ys [lsort -real [lmap entry $placed { lindex $entry 2 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lmap entry [lsort -real -index $axis $placed] { lindex $entry 0 }]
  set groups [expr { ([llength $pins] + $limit - 1) / $limit }]
  set half [expr { (($groups + 1) / 2) * $limit }]
  return [concat [group_pins [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [group_pins [lrange $sorted $half end] $limit]]
}

proc split_fanout { driver limit } {
  set net [get_nets -of_objects $driver]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set moved $loads
  if { [dict exists $::released [get_full_name [get_cells -of_objects $driver]]] } {
    set moved {}
    foreach pin $loads {
      if { ![dict exists $::released [get_full_name [get_cells -of_objects $pin]]] } {
        lappend moved $pin
      }
    }
    set groups [expr { ([llength $moved] + $limit - 1) / $limit }]
    if { [llength $moved] == 0 || [llength $loads] - [llength $moved] + $groups > $limit } {
      set moved $loads
    }
  }
  set buffers 0
  foreach group [group_pins $moved $limit] {
    set x 0.0
    set y 0.0
    foreach pin $group {
      lassign [pin_center $pin] px py
      set x [expr { $x + $px }]
      set y [expr { $y + $py }]
    }
    set count [llength $group]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $group -buffer_name eco_fanout \
      -location [list [expr { $x / $count }] [expr { $y / $count }]]
    incr buffers
  }
  return $buffers
}

set fanout_buffers 0
for { set round 0 } { $round < 3 && [llength [fanout_violators]] > 0 } { incr round } {
  foreach driver [fanout_violators] {
    incr fanout_buffers [split_fanout $driver 8]
  }
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build_dir/1_patch_$corner.spef
  }
}
puts "$session: [llength [fanout_violators]] drivers of the patch's nets still over the fanout limit,\
  $fanout_buffers buffers added"

proc larger_cell { master } {
  if { ![regexp {^(sg13g2_\w+)_(\d+)$} $master -> base size] } {
    return ""
  }
  foreach larger {2 4 8 16} {
    if { $larger > $size && [get_lib_cells -quiet */${base}_$larger] ne ""
      && [lsearch -glob $::dont_use_cells ${base}_$larger] < 0 } {
      return ${base}_$larger
    }
  }
  return ""
}

set drive_buffers 0
for { set round 0 } { $round < 3 && [llength [patch_violators]] > 0 } { incr round } {
  foreach driver [patch_violators] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set larger [larger_cell $master]
    if { ![dict exists $released [get_full_name $cell]] && $larger ne "" } {
      replace_cell $cell $larger
    } else {
      set box [[sta::sta_to_db_pin $driver] getBBox]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $driver] -buffer_name eco_drive \
        -location [list [expr { [$box xMin] / double([$block getDbUnitsPerMicron]) }] \
        [expr { [$box yMin] / double([$block getDbUnitsPerMicron]) }]]
      incr drive_buffers
    }
  }
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build_dir/1_patch_$corner.spef
  }
}
puts "$session: [llength [patch_violators]] drivers of the patch's nets still over a limit, $drive_buffers buffers added"

# release 1.0 met setup by 0.178 ns and hold by 0.045 ns at sign-off, so a margin under both leaves its own paths
# alone and repairs only what the patch made worse
set repair_margin 0.02

# a later ECO holds every released cell at its size and place while the repairs run, so that they can size the
# copied cones, whose gates synthesis left at the smallest drive
set protected {}
if { [info exists ::env(ECO_PROTECT_RELEASED)] && $::env(ECO_PROTECT_RELEASED) } {
  foreach inst [$block getInsts] {
    if { [dict exists $released [$inst getName]] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend protected $inst
    }
  }
  set setup_sequence {}
} else {
  set setup_sequence {-sequence buffer}
}
if { $mode in {func bist} && [worst_slack slow max] < $repair_margin } {
  repair_timing -setup -setup_margin $repair_margin {*}$setup_sequence
}
repair_timing -hold -hold_margin $repair_margin
foreach inst $protected {
  $inst setDoNotTouch 0
}

# new and resized cells are legalized around the locked rest
set unchanged [dict create]
dict for {name place} $before {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [[$inst getMaster] getName] eq [lindex $place 0] } {
    dict set unchanged $name $place
  }
}
legalize_new $unchanged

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
global_route -end_incremental
puts "$session: [dict size $changed] nets to route again"
set released_before [dict filter $before script {name place} { dict exists $released $name }]
set moved [moved_cells $released_before]
set resized {}
dict for {name place} $released_before {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $place 0] } {
    lappend resized $name
  }
}
if { [llength $moved] + [llength $resized] > 0 } {
  error "$session: [llength $moved] cells moved and [llength $resized] released cells resized, such as\
    [lindex [concat $moved $resized] 0]"
}

# a session that changed nothing, or only nets that need no route, has no global routes to estimate from; the
# report after it then reads placement estimates for the changed nets, and says so
if { [dict size $changed] == 0 || [catch { estimate_parasitics -global_routing } message] } {
  if { [info exists message] } {
    puts "$session: no global routes to estimate from ($message), placement estimates instead"
  }
  estimate_parasitics -placement
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/1_patch_$corner.spef
}
session_report "after"
report_electrical "$session after"
puts "$session after: [llength [electrical_violators -max_fanout]] pins over the fanout limit"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
write_db $build_dir/$output.odb
