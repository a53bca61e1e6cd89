source [file dirname [info script]]/../flow/settings.tcl
source $flow_dir/corners.tcl

# one corner and one mode a session, since generated clocks mix the corners' latencies when several are loaded
set corner $::env(REPORT_CORNER)
read_db $::env(REPORT_ODB)
foreach library [set ::${corner}_libraries] {
  read_liberty $library
}
read_tree_constraints

set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]

proc emit { args } {
  puts $::report [join $args \t]
}

# parasitics
# a routed database is timed only on the extracted corner files of the stage given, by default those that the
# finish stage wrote beside it
set routed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  set spef [file join $::env(REPORT_SPEF_DIR) $::env(REPORT_SPEF_STAGE)_$corner.spef]
  if { ![file readable $spef] } {
    error "clock report: $::env(REPORT_ODB) is routed, and its $corner corner parasitics $spef are missing"
  }
  utl::redirectStringBegin
  read_spef $spef
  set messages [utl::redirectStringEnd]
  set moved {}
  foreach line [split $messages \n] {
    if { [regexp {STA-1651\] .* not connected to net (\S+)\.$} $line -> net] } {
      dict set moved $net 1
    } elseif { [string trim $line] ne "" } {
      error "clock report: unexpected line from read_spef: $line"
    }
  }
  set parasitics "[file normalize $spef]"
} elseif { [grt::have_routes] } {
  set_corner_rc $corner
  estimate_parasitics -global_routing
  set parasitics "estimate from the global route, wire capacitance times [dict get $wire_cap_scale $corner]"
} else {
  set_corner_rc $corner
  estimate_parasitics -placement
  set parasitics "estimate from the placement, wire capacitance times [dict get $wire_cap_scale $corner]"
}

# nets that the SPEF lacks, or that the ECO connected anew, must lie outside every clock network
proc carries_clock { pin_name } {
  set pin [get_pins -quiet $pin_name]
  if { [llength $pin] == 0 } {
    return 0
  }

  # dummy loads of the tree builder drive no net, and pads drive the bond pad alone
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return [expr { $loads > 0 && [llength [get_property $pin clocks]] > 0 }]
}

set unannotated 0
if { $routed } {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set messages [utl::redirectStringEnd]
  set section ""
  foreach line [split $messages \n] {
    if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count] } {
      set section driver
      incr unannotated $count
    } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] } {
      set section partial
      incr unannotated $count
    } elseif { [regexp {^ (\S+)$} $line -> driver] && $section ne "" } {
      # top-level ports reach their pads over the bond wire, which has no extracted net
      if { [string first / $driver] >= 0 && [carries_clock $driver] } {
        error "clock report: clock net of $driver has no parasitics in $spef"
      }
    } elseif { [regexp {^  (\S+)$} $line] && $section eq "partial" } {
      continue
    } elseif { [string trim $line] ne "" } {
      error "clock report: unexpected line from report_parasitic_annotation: $line"
    }
  }
  foreach net [dict keys $moved] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net] -filter "direction == output"] {
      if { [llength [get_property $pin clocks]] > 0 } {
        error "clock report: clock net $net was connected anew after $spef was written"
      }
    }
  }
  set changed [llength [dict keys $moved]]
  append parasitics " ($changed nets changed after extraction, $unannotated drivers unannotated,\
    none in a clock network)"
}
emit parasitics $parasitics

# latency midway between the early and the late arrival, which removes the symmetric 5% derate; generated
# clocks of the test modes rise later than their master, so their edge is taken off
proc latency { pin } {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    error "clock report: no clock reaches [get_full_name $pin]"
  }
  set edge [expr { [lindex [[lindex $clocks 0] waveform] 0] * 1e9 }]
  return [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2 - $edge }]
}

proc clock_names { pin } {
  return [join [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]] ,]
}

proc is_buffer { inst } {
  set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
  return [expr { [llength $cell] > 0 && [get_property $cell is_buffer] }]
}

proc input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# the clock gate or root that a net hangs from, through buffers only, and the buffers on the way
set sources [dict create]
proc source_of { net } {
  set name [$net getName]
  if { [dict exists $::sources $name] } {
    return [dict get $::sources $name]
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    set found [list $name 0]
  } else {
    set inst [$driver getInst]
    set input [input_of $inst]
    if { ![is_buffer $inst] || $input eq "NULL" || [$input getNet] eq "NULL" } {
      set found [list [$inst getName] 0]
    } else {
      lassign [source_of [$input getNet]] source depth
      set found [list $source [expr { $depth + 1 }]]
    }
  }
  dict set ::sources $name $found
  return $found
}

# the tree is measured in the functional mode, and the test modes add only their port registers
if { $::env(REPORT_MODE) eq "func" } {
  # registers
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[$iterm getInst] isBlock] || [$iterm getNet] eq "NULL" } {
      continue
    }
    # a register whose clock pin a tie cell holds (a spare flop) has no clock on purpose and is listed apart; any
    # other register that no clock reaches stops the report
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      emit tied [get_full_name $pin]
      continue
    }
    lassign [source_of [$iterm getNet]] source depth
    emit register [clock_names $pin] $source $depth [get_full_name $pin] [latency $pin]
  }

  # clock gates
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
      continue
    }
    set clock_pin [get_pins "[$inst getName]/CLK"]
    set gated_pin [get_pins "[$inst getName]/GCLK"]
    if { [llength [get_property $clock_pin clocks]] == 0 } {
      continue
    }
    emit gate [clock_names $clock_pin] [$inst getName] [latency $clock_pin] [latency $gated_pin]
  }

  # macros, and the registers that take their read data or drive their inputs
  foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    set name [get_full_name $macro]
    set clock_pin [get_pins $name/A_CLK]
    lassign [source_of [[sta::sta_to_db_pin $clock_pin] getNet]] source depth
    emit macro [get_property $macro ref_name] $source $depth [get_full_name $clock_pin] [latency $clock_pin]

    set read {}
    foreach load [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
      lappend read {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "is_register_clock"]
    }
    foreach pin [lsort -unique $read] {
      emit read_register [get_property $macro ref_name] $name [get_full_name $pin] [latency $pin]
    }

    set inputs [get_pins $name/A_* -filter "direction == input"]
    set inputs [lsearch -all -inline -not -regexp [lmap pin $inputs { get_full_name $pin }] {/A_(CLK|BIST_.*|DLY)$}]
    set write {}
    foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat -trace_arcs enabled] {
      if { [get_property $start is_register_clock] } {
        lappend write $start
      }
    }
    foreach pin [lsort -unique $write] {
      emit write_register [get_property $macro ref_name] $name [get_full_name $pin] [latency $pin]
    }
  }
}

# port registers: the registers that a port's timed paths reach or leave from
# a path end lives only until the timer searches again, so pins are collected before any arrival is read
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_registers {}
foreach port [all_inputs] {
  set port_name [get_full_name $port]
  if { $port_name in $clock_ports } {
    continue
  }
  foreach end [find_timing_paths -from $port -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
    if { [$end is_check] && ![$end is_path_delay] && [$end target_clk] ne "NULL" } {
      lappend port_registers [list input $port_name [get_property [$end target_clk] name] [$end pin]]
    }
  }
}
foreach port [all_outputs] {
  set port_name [get_full_name $port]
  if { $port_name in $clock_ports } {
    continue
  }
  foreach end [find_timing_paths -to $port -path_delay min -group_path_count 1000 -endpoint_path_count 1000 \
    -unique_paths_to_endpoint] {
    if { [$end is_output_delay] && [sta::sta_to_db_pin [[[$end path] start_path] pin]] ne "NULL" } {
      lappend port_registers [list output $port_name "" [[[$end path] start_path] pin]]
    }
  }
}
set emitted {}
foreach entry $port_registers {
  lassign $entry direction port_name clock data_pin
  foreach pin [get_pins -of_objects [get_cells -of_objects $data_pin] -filter "is_register_clock"] {
    set key "$port_name [get_full_name $pin]"
    if { [dict exists $emitted $key] } {
      continue
    }
    dict set emitted $key 1
    if { $clock eq "" } {
      set clock [clock_names $pin]
    }
    emit port_register $direction $port_name $clock [get_full_name $pin] [latency $pin]
  }
}

# forwarded clock at its pin
foreach port [all_outputs] {
  if { [get_full_name $port] in $clock_ports } {
    set pin [sta::get_port_pin $port]
    emit forwarded [clock_names $pin] [get_full_name $port] [latency $pin]
  }
}

close $report
