source [file dirname [info script]]/../flow/settings.tcl
source $flow_dir/corners.tcl

# one corner a session, since generated clocks mix the corners' latencies when several are loaded
set corner $::env(REPORT_CORNER)
read_db $::env(REPORT_ODB)
foreach library [set ::${corner}_libraries] {
  read_liberty $library
}
source $platform_dir/setRC.tcl
read_tree_constraints

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
# the extraction reaches the timer only through a parasitics file
if { $routed } {
  set parasitics [file rootname $::env(REPORT_FILE)].spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $parasitics
  read_spef $parasitics
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# latency midway between the early and the late arrival, derates included
proc latency { pin } {
  return [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2 }]
}

proc is_buffer { inst } {
  return [get_property [get_lib_cells [[$inst getMaster] getName]] is_buffer]
}

# the clock gate or root that a clock pin hangs from, through buffers only
proc source_of { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    if { ![is_buffer $inst] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set report [open $::env(REPORT_FILE) w]

foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { [[$iterm getInst] isBlock] } {
    continue
  }
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
  puts $report [join [list register [join $clocks ,] [source_of $iterm] [get_full_name $pin] [latency $pin]] \t]
}

foreach pin [get_pins *.u_macro/A_CLK] {
  puts $report [join [list macro sram_branch - [get_full_name $pin] [latency $pin]] \t]
}

# registers that take the macros' read data
set read_registers {}
foreach load [get_pins -of_objects [get_nets -of_objects [get_pins *.u_macro/A_DOUT*]] -filter "direction == input"] {
  lappend read_registers {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "is_register_clock"]
}
foreach pin [lsort -unique $read_registers] {
  puts $report [join [list read_register core_clk - [get_full_name $pin] [latency $pin]] \t]
}

# ports: worst setup and hold slack, and the forwarded clock at its pin
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  if { [get_full_name $port] in $clock_ports } {
    continue
  }
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts $report [join [list port [get_property $port direction] - [get_full_name $port] $setup $hold] \t]
}
puts $report [join [list forwarded out_clk - out_clk [get_property [sta::get_port_pin [get_ports out_clk]] arrival_max_rise]] \t]

close $report
