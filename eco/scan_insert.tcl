# released chains, each flop with its shift group
set chains {}
set chain_file [open $release_dir/chains.txt]
foreach line [split [read $chain_file] \n] {
  if { [regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> index head tail length] } {
    lappend chains [list $head $tail {}]
  } elseif { [regexp {^(\d+) (\S+)$} $line -> group name] } {
    set chain [lindex $chains end]
    lset chain 2 [concat [lindex $chain 2] [list [list $group $name]]]
    lset chains end $chain
  }
}
close $chain_file

# the chain file names flops without the database's escapes
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] ne "NULL" } {
    dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
  }
}

set chain_insts {}
foreach chain $chains {
  foreach member [lindex $chain 2] {
    lassign $member group name
    if { ![dict exists $scan_flops $name] } {
      error "scan: chain flop $name is not in the database"
    }
    set inst [dict get $scan_flops $name]
    dict set chain_insts $name $inst
    set group_of($name) $group
  }
}

# the clock leaves that each released gate drives, with their sinks
set leaf_fanout 8
set leaves [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]] } {
    continue
  }
  set sinks 0
  set flop ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr sinks
      if { [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL" } {
        set flop [$iterm getInst]
      }
    }
  }
  if { $flop ne "" && [dict exists $chain_insts [string map {\\ {}} [$flop getName]]] } {
    set group $group_of([string map {\\ {}} [$flop getName]])
    dict set leaves [$net getName] [list $net $sinks [gate_of $flop] $group [center [$driver getInst]]]
  }
}

proc released_gate_name { gate } {
  regsub {_group\d+$} [$gate getName] {} name
  return [string map {\\ {}} $name]
}

set clock_buffers {}
set buffer_gate [dict create]
set stitched_nets {}
set leaf_reach [expr { round(60.0 * $dbu) }]
foreach inst $new_registers {
  set name [$inst getName]
  set place [center $inst]

  # every new register joins shift group 0, beside that group's nearest chain flop
  set group 0
  set best ""
  dict for {other other_inst} $chain_insts {
    if { $group_of($other) != $group } {
      continue
    }
    set gap [distance $place [center $other_inst]]
    if { $best eq "" || $gap < [lindex $best 0] } {
      set best [list $gap $other]
    }
  }
  set neighbour [dict get $chain_insts [lindex $best 1]]
  set functional [dict get $::patch_clock_gate $name]
  if { [lindex $place 0] > $group_0_east } {
    error "scan: $name stands east of the first group boundary"
  }

  # the nearest leaf with room under a gate of that group with the register's functional gate, and the nearest
  # leaf of that gate at all, whose input net feeds a buffer of the new registers' own where none has room
  set chosen ""
  set nearest ""
  dict for {leaf_name leaf} $leaves {
    lassign $leaf net sinks gate leaf_group driver_place
    if { $gate eq "" || $leaf_group != $group || [released_gate_name $gate] ne $functional } {
      continue
    }
    set gap [distance $place $driver_place]
    if { $nearest eq "" || $gap < [lindex $nearest 0] } {
      set nearest [list $gap $leaf_name]
    }
    if { $sinks < $leaf_fanout && ($chosen eq "" || $gap < [lindex $chosen 0]) } {
      set chosen [list $gap $leaf_name]
    }
  }
  if { $nearest eq "" } {
    error "scan: no clock leaf of group $group behind $functional for $name"
  }
  if { $chosen eq "" } {
    set chosen [list inf [lindex $nearest 1]]
  }
  lassign [dict get $leaves [lindex $chosen 1]] net sinks gate leaf_group driver_place
  if { [lindex $chosen 0] > $leaf_reach } {
    # a clock buffer of the new registers' own, beside the leaves of the same gate
    set shared ""
    foreach buffer $clock_buffers {
      set buffer_net [[$buffer findITerm X] getNet]
      if { [dict get $buffer_gate $buffer] eq $functional && [distance $place [center $buffer]] <= $leaf_reach
        && [llength [$buffer_net getITerms]] - 1 < $leaf_fanout } {
        set shared $buffer
      }
    }
    if { $shared eq "" } {
      lassign [dict get $leaves [lindex $nearest 1]] net
      set leaf_driver [[$net getFirstOutput] getInst]
      set parent [[$leaf_driver findITerm A] getNet]
      set shared [odb::dbInst_create $block [$leaf_driver getMaster] "$::eco_prefix\_clock_[llength $clock_buffers]"]
      [$shared findITerm A] connect $parent
      set buffer_net [odb::dbNet_create $block "$::eco_prefix\_clock_net_[llength $clock_buffers]"]
      $buffer_net setSigType CLOCK
      [$shared findITerm X] connect $buffer_net
      $shared setLocation {*}$place
      $shared setPlacementStatus PLACED
      dict set buffer_gate $shared $functional
      lappend clock_buffers $shared
      lappend stitched_nets $parent
      puts "scan: clock buffer [$shared getName] on [$parent getName] for $name, no leaf with room being within\
        [expr { $leaf_reach / double($dbu) }] um"
    }
    set net [[$shared findITerm X] getNet]
  } else {
    dict set leaves [lindex $chosen 1] [list $net [expr { $sinks + 1 }] $gate $leaf_group $driver_place]
  }
  [$inst findITerm CLK] connect $net
  lappend stitched_nets $net

  # scan enable of the neighbour
  [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
  lappend stitched_nets [[$neighbour findITerm SCE] getNet]

  # into the link of its group where it adds the least length
  set best ""
  set chain_index 0
  foreach chain $chains {
    set members [lindex $chain 2]
    for { set index 1 } { $index < [llength $members] } { incr index } {
      lassign [lindex $members [expr { $index - 1 }]] group_a name_a
      lassign [lindex $members $index] group_b name_b
      if { $group_a != $group || $group_b != $group } {
        continue
      }
      set place_a [center [dict get $chain_insts $name_a]]
      set place_b [center [dict get $chain_insts $name_b]]
      set added [expr { [distance $place_a $place] + [distance $place $place_b] - [distance $place_a $place_b] }]
      if { $best eq "" || $added < [lindex $best 0] } {
        set best [list $added $chain_index $index]
      }
    }
    incr chain_index
  }
  lassign $best added chain_index index
  set chain [lindex $chains $chain_index]
  set members [lindex $chain 2]
  set before [dict get $chain_insts [lindex $members [expr { $index - 1 }] 1]]
  set after [dict get $chain_insts [lindex $members $index 1]]
  set link [[$after findITerm SCD] getNet]
  if { $link ne [[$before findITerm Q] getNet] } {
    error "scan: [$after getName] does not shift from [$before getName]"
  }
  [$inst findITerm SCD] connect $link
  [$after findITerm SCD] disconnect
  [$after findITerm SCD] connect [[$inst findITerm Q] getNet]
  lappend stitched_nets $link [[$inst findITerm Q] getNet]
  set clean [string map {\\ {}} $name]
  lset chain 2 [linsert $members $index [list $group $clean]]
  lset chains $chain_index $chain
  dict set chain_insts $clean $inst
  set group_of($clean) $group
  puts "scan: $clean in group $group, chain $chain_index after [lindex $members [expr { $index - 1 }] 1]"
}

set report [open $build_dir/chains.txt w]
set chain_index 0
foreach chain $chains {
  lassign $chain head tail members
  puts $report "chain $chain_index $head $tail [llength $members]"
  foreach member $members {
    puts $report [join $member " "]
  }
  incr chain_index
}
close $report
