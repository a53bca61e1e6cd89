source [file dirname [info script]]/../flow/settings.tcl

# one corner a session, since generated clocks mix the corners' latencies when several are loaded
set corner $::env(FIGURES_CORNER)
set database_dir $::env(FIGURES_DATABASE_DIR)
set_thread_count $::env(FIGURES_THREADS)

# standard cells and SRAMs as the flow reads them, I/O cells from the kit as sign-off reads them. The kit's newer
# standard-cell copy gives pin capacitance ranges, which move the arrivals by about 0.02 ns.
set corner_names {
  slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}
set names [dict get $corner_names $corner]
set libraries [list \
  $platform_dir/lib/sg13g2_stdcell_[dict get $names stdcell].lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_[dict get $names io].lib]
foreach master $sram_masters {
  lappend libraries $sram_dir/lib/${master}_[dict get $names sram].lib
}
# the flow's extraction in the database folder, or the hand-off views' extraction that the caller names
set spef $::env(FIGURES_SPEF)
foreach file [concat [list $database_dir/final.odb $spef $::env(FLOW_SDC)] $libraries] {
  if { ![file readable $file] } {
    error "integration figures: $file is missing"
  }
}

set report [open $::env(FIGURES_FILE) w]
proc emit { args } {
  puts $::report [join $args \t]
}

read_db $database_dir/final.odb
foreach library $libraries {
  read_liberty $library
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints
utl::redirectStringBegin
read_sdc $::env(FLOW_SDC)
set messages [utl::redirectStringEnd]
if { [regexp {WARNING STA-\d+[^\n]*} $messages line] } {
  error "integration figures: the constraints name objects that the design lacks: $line"
}
set_propagated_clock [all_clocks]

# parasitics
# the capture ECO changes a few nets after the extraction, which read_spef reports as pins no longer on a net
utl::redirectStringBegin
read_spef $spef
set messages [utl::redirectStringEnd]
set moved {}
foreach line [split $messages \n] {
  if { [regexp {STA-1651\] .* not connected to net (\S+)\.$} $line -> net] } {
    dict set moved $net 1
  } elseif { [string trim $line] ne "" } {
    error "integration figures: unexpected line from read_spef: $line"
  }
}
emit parasitics [file normalize $spef] [llength [dict keys $moved]]

# top-level ports reach their pads over the bond wire, which has no extracted net
proc carries_clock { pin_name } {
  if { [string first / $pin_name] < 0 } {
    return -
  }
  set pin [get_pins -quiet $pin_name]
  if { [llength $pin] == 0 } {
    error "integration figures: the unannotated driver $pin_name is not found"
  }
  return [expr { [llength [get_property $pin clocks]] > 0 }]
}

utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set messages [utl::redirectStringEnd]
set section ""
foreach line [split $messages \n] {
  if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count] } {
    set section driver
    emit unannotated_count driver $count
  } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] } {
    set section partial
    emit unannotated_count partial $count
  } elseif { [regexp {^ (\S+)$} $line -> driver] && $section ne "" } {
    emit unannotated $section $driver [carries_clock $driver]
  } elseif { [regexp {^  (\S+)$} $line] && $section eq "partial" } {
    continue
  } elseif { [string trim $line] ne "" } {
    error "integration figures: unexpected line from report_parasitic_annotation: $line"
  }
}

# port slacks with the constraints as written
foreach port [concat [all_inputs] [all_outputs]] {
  emit port_slack [get_full_name $port] [get_property $port direction] [get_property $port slack_max] \
    [get_property $port slack_min]
}

# everything below is nominal
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# clock pads
set clock_pads {core_clk u_pad_core_clk adc_clk u_pad_adc_clk spi_sclk u_pad_spi_sclk}
foreach {clock pad} $clock_pads {
  set pad_pin [get_pins $pad/pad]
  set core_pin [get_pins $pad/p2c]
  emit clock_pad $clock [get_property $pad_pin arrival_max_rise] [get_property $pad_pin arrival_min_rise] \
    [get_property $core_pin arrival_max_rise]
}

# output pads and their pins
foreach pad [get_cells -filter "ref_name == sg13g2_IOPadOut16mA" *] {
  set core_pin [get_pins -of_objects $pad -filter "lib_pin_name == c2p"]
  set pad_pin [get_pins -of_objects $pad -filter "lib_pin_name == pad"]
  set port [get_ports -of_objects [get_nets -of_objects $pad_pin]]
  if { [llength $port] != 1 } {
    error "integration figures: output pad [get_full_name $pad] drives no single port"
  }
  set port_pin [sta::get_port_pin $port]
  emit output_pad [get_full_name $pad] [get_full_name $port] \
    [get_property $core_pin slew_max_rise] [get_property $core_pin slew_max_fall] \
    [get_property $pad_pin slew_max_rise] [get_property $pad_pin slew_max_fall] \
    [get_property $port_pin arrival_max_rise] [get_property $port_pin arrival_max_fall] \
    [get_property $port_pin arrival_min_rise] [get_property $port_pin arrival_min_fall]
}

# register clock pins, with the clocks that reach them
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set clocks [join [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]] ,]
  if { $clocks eq "" } {
    # a register whose clock pin a tie cell holds (a spare flop) has no clock on purpose and is listed apart; any
    # other register that no clock reaches stops the script
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [expr { $net eq "NULL" ? "NULL" : [$net getFirstOutput] }]
    if { $driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      emit tied [get_full_name $pin]
      continue
    }
    error "integration figures: no clock reaches [get_full_name $pin]"
  }
  emit register [get_full_name $inst] [get_property $inst ref_name] $clocks [get_property $pin arrival_max_rise]
}

if { $corner ne "slow" } {
  close $report
  exit
}

# die, core and pads
proc microns { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}
set die [$block getDieArea]
set core [$block getCoreArea]
emit outline die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]
emit outline core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_IOPad* $master] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] <= [$core xMin] } {
    set side west
    set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
  } elseif { [$box xMin] >= [$core xMax] } {
    set side east
    set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
  } elseif { [$box yMin] >= [$core yMax] } {
    set side north
    set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
  } else {
    set side south
    set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
  set signal -
  set pad_pin [$inst findITerm pad]
  if { $pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL" } {
    set signal [[$pad_pin getNet] getName]
  }
  emit pad [$inst getName] $master $side [microns $centre] $signal
}

# scan flops, and the driver of their scan enable through buffers
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if { $enable eq "NULL" } {
    continue
  }
  set net [$enable getNet]
  set buffers 0
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set root [$net getName]
      break
    }
    set driver_inst [$driver getInst]
    if { ![string match sg13g2_buf* [[$driver_inst getMaster] getName]] } {
      set root [$driver_inst getName]
      break
    }
    incr buffers
    set net [[$driver_inst findITerm A] getNet]
  }
  set box [$inst getBBox]
  emit scan_flop [$inst getName] [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] $root $buffers
}

# supply straps that leave the core for the pads
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getWireShapeType] ne "STRIPE" } {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if { $layer ni {TopMetal1 TopMetal2} } {
        continue
      }
      if { [$wire xMin] >= [$core xMin] && [$wire xMax] <= [$core xMax] && [$wire yMin] >= [$core yMin] \
        && [$wire yMax] <= [$core yMax] } {
        continue
      }
      emit strap $net_name $layer [microns [$wire xMin]] [microns [$wire yMin]] [microns [$wire xMax]] \
        [microns [$wire yMax]]
    }
  }
}

close $report
