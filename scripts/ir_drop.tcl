set_thread_count $::env(IR_THREADS)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_dir $::env(IR_OUT)
set workload $::env(IR_WORKLOAD)

read_db $::env(IR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns { value } {
  return [expr { $value / double($::dbu) }]
}

proc is_pad { inst } {
  return [string match PAD* [[$inst getMaster] getType]]
}

proc is_macro { inst } {
  return [expr { [[$inst getMaster] getType] eq "BLOCK" }]
}

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# forward through the cells that are no cone end, skipping nets that the mode holds still
proc spread { nets bit } {
  set queue $nets
  for { set index 0 } { $index < [llength $queue] } { incr index } {
    set net [lindex $queue $index]
    if { $net eq "NULL" || [dict exists $::constant_nets $net] } {
      continue
    }
    set mask [expr { [dict exists $::net_sources $net] ? [dict get $::net_sources $net] : 0 }]
    if { $mask & $bit } {
      continue
    }
    dict set ::net_sources $net [expr { $mask | $bit }]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && ![dict exists $::cone_ends $inst] } {
        lappend queue {*}[output_nets $inst]
      }
    }
  }
}

# a strap that leaves the core ring reaches the pads' supply rail, and its source is the square at its outer end
proc pad_connections { net } {
  set ring {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getWireShapeType] eq "RING" } {
        lappend ring $wire
      }
    }
  }
  if { [llength $ring] == 0 } {
    error "ir: [$net getName] has no core ring"
  }
  set ring_x0 [tcl::mathfunc::min {*}[lmap wire $ring { $wire xMin }]]
  set ring_y0 [tcl::mathfunc::min {*}[lmap wire $ring { $wire yMin }]]
  set ring_x1 [tcl::mathfunc::max {*}[lmap wire $ring { $wire xMax }]]
  set ring_y1 [tcl::mathfunc::max {*}[lmap wire $ring { $wire yMax }]]

  set ends {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getWireShapeType] eq "RING" } {
        continue
      }
      set x0 [$wire xMin]
      set y0 [$wire yMin]
      set x1 [$wire xMax]
      set y1 [$wire yMax]
      set width [expr { min($x1 - $x0, $y1 - $y0) }]
      if { $x0 < $ring_x0 } {
        set x1 [expr { $x0 + $width }]
      } elseif { $x1 > $ring_x1 } {
        set x0 [expr { $x1 - $width }]
      } elseif { $y0 < $ring_y0 } {
        set y1 [expr { $y0 + $width }]
      } elseif { $y1 > $ring_y1 } {
        set y0 [expr { $y1 - $width }]
      } else {
        continue
      }
      lappend ends [list $x0 $y0 $x1 $y1]
    }
  }
  return $ends
}

if { $::env(IR_STEP) eq "power" } {

  # typical corner views, with each SRAM master of the layout
  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  set macro_masters {}
  foreach inst [$block getInsts] {
    if { [is_macro $inst] } {
      dict set macro_masters [[$inst getMaster] getName] 1
    }
  }
  foreach master [dict keys $macro_masters] {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  }
  read_sdc $::env(IR_SDC)

  # parasitics
  set routed 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      set routed 1
      break
    }
  }
  if { $routed } {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  }

  if { $workload eq "full" } {
    read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
    report_activity_annotation
  } else {

    # Randomly filled shift. The tester clock runs at the SDC's period and each group gate passes one
    # pulse in four. A scan flop's output toggles with a chance of one half at each edge of its group, and
    # so does a scan input at each edge of the west group. A gate whose inputs are drawn afresh toggles with
    # a chance of at most one half, so a net gets half a transition for each edge of every group in its
    # fan-in cone, and an unscanned flop on the tester clock counts as a toggle on every tester edge. No net
    # changes more than once a tester edge, since glitches are not counted. The SRAM clock gate is shut by
    # the mode and macro pins stay still.
    set tester_period [get_property [get_clocks core_clk] period]
    set groups [lsort [lmap clock [get_clocks shift_clk*] { get_name $clock }]]
    set group_period [expr { [llength $groups] * $tester_period }]
    set tester_edge_rate [expr { 1.0 / $tester_period }]

    # cone ends: registers, macros, pads and the clock gates
    set gate_masters {}
    foreach group $groups {
      foreach pin [get_property [get_clocks $group] sources] {
        dict set gate_masters [get_property [get_cells -of_objects $pin] ref_name] 1
      }
    }
    set cone_ends {}
    foreach inst [$block getInsts] {
      if { [is_macro $inst] || [is_pad $inst] || [dict exists $gate_masters [[$inst getMaster] getName]] } {
        dict set cone_ends $inst 1
      }
    }
    foreach register [all_registers -cells] {
      dict set cone_ends [sta::sta_to_db_inst $register] 1
    }

    set constant_nets {}
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
      if { [sta::pin_sim_logic_value $pin] in {0 1} } {
        dict set constant_nets [[sta::sta_to_db_pin $pin] getNet] 1
      }
    }

    # clock nets: the tester clock up to the gates, and each group's clock behind its gates
    set clock_nets {}
    set net_sources {}
    foreach port [get_property [get_clocks core_clk] sources] {
      foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
        if { [is_pad [$iterm getInst]] } {
          spread [output_nets [$iterm getInst]] 1
        }
      }
    }
    foreach net [dict keys $net_sources] {
      dict set clock_nets $net [list [expr { 2.0 / $tester_period }] 0.5]
    }
    foreach group $groups {
      set net_sources {}
      spread [lmap pin [get_property [get_clocks $group] sources] { [sta::sta_to_db_pin $pin] getNet }] 1
      foreach net [dict keys $net_sources] {
        dict set clock_nets $net [list [expr { 2.0 / $group_period }] [expr { 0.5 * $tester_period / $group_period }]]
      }
    }

    # data sources, one bit each: the scan flops of each group, then the unscanned flops
    set net_sources {}
    set source_rates {}
    set grouped {}
    set bit 1
    foreach group $groups {
      set nets {}
      foreach register [all_registers -clock [get_clocks $group] -cells] {
        set inst [sta::sta_to_db_inst $register]
        dict set grouped $inst 1
        lappend nets {*}[output_nets $inst]
      }
      spread $nets $bit
      lappend source_rates $bit [expr { 0.5 / $group_period }]
      set bit [expr { $bit << 1 }]
    }
    set nets {}
    foreach register [all_registers -cells -edge_triggered] {
      set inst [sta::sta_to_db_inst $register]
      if { ![dict exists $grouped $inst] && ![is_macro $inst] } {
        lappend nets {*}[output_nets $inst]
      }
    }
    spread $nets $bit
    lappend source_rates $bit $tester_edge_rate

    # scan inputs: pads that drive the scan data pin of a west group flop, through buffers
    set nets {}
    foreach register [all_registers -clock [get_clocks [lindex $groups 0]] -cells] {
      set scan_data [[sta::sta_to_db_inst $register] findITerm SCD]
      if { $scan_data eq "NULL" } {
        continue
      }
      set net [$scan_data getNet]
      while { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
        set driver [[$net getFirstOutput] getInst]
        if { [is_pad $driver] } {
          lappend nets $net
          break
        }
        if { ![get_property [get_lib_cells [[$driver getMaster] getName]] is_buffer] } {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
    set nets [lsort -unique $nets]
    puts "ir scan inputs [llength $nets]"
    spread $nets 1

    # every pin takes its net's rate, a clock net's first
    set buckets {}
    foreach pin [get_pins -hierarchical *] {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set key {0.0 0.5}
      if { [dict exists $clock_nets $net] } {
        set key [dict get $clock_nets $net]
      } elseif { [dict exists $net_sources $net] } {
        set rate 0.0
        foreach {bit source_rate} $source_rates {
          if { [dict get $net_sources $net] & $bit } {
            set rate [expr { $rate + $source_rate }]
          }
        }
        set key [list [expr { min($rate, $tester_edge_rate) }] 0.5]
      }
      if { [is_macro [$iterm getInst]] } {
        set key {0.0 0.5}
      }
      dict lappend buckets $key $pin
    }
    set_power_activity -input -density 0.0
    dict for {key pins} $buckets {
      lassign $key rate duty
      set_power_activity -pins $pins -density $rate -duty $duty
      puts "ir shift activity [llength $pins] pins [format %.4f $rate] per ns duty $duty"
    }
  }

  report_power > $::env(IR_POWER_REPORT)
  set table [open $::env(IR_TABLE) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [get_cells *] {
    set values [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$values] \t]
  }
  close $table
  exit
}

# the kit's sheet and cut resistances, since the flow's set_layer_rc values are stored in the database
set tech [ord::get_db_tech]
set lef [open $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer NULL
set resistances 0
while { [gets $lef line] >= 0 } {
  set line [string trim $line]
  if { [regexp {^LAYER\s+(\S+)} $line -> name] } {
    set layer [$tech findLayer $name]
  } elseif { [regexp {^END\s} $line] } {
    set layer NULL
  } elseif { $layer ne "NULL" && [regexp {^RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> value] } {
    $layer setResistance $value
    incr resistances
  }
}
close $lef
if { $resistances == 0 } {
  error "ir: no layer resistance in the kit's technology LEF"
}

# the core supply nets, by the pads that carry them
set rails {}
foreach {pad_master pin voltage} [list sg13g2_IOPadVdd vdd $::env(IR_SUPPLY) sg13g2_IOPadVss vss 0.0] {
  set pads {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $pad_master } {
      lappend pads $inst
    }
  }
  if { [llength $pads] == 0 } {
    error "ir: the layout has no $pad_master"
  }
  set net [[[lindex $pads 0] findITerm $pin] getNet]
  if { $net eq "NULL" } {
    error "ir: [[lindex $pads 0] getName] has no net on $pin"
  }
  lappend rails [$net getName] $pads $voltage
}

# Voltage sources where the ring meets the pads. A pad feeds the ring over the straps that reach the pads'
# rail within one pad width of it. The sources sit on those straps, so the short piece of the pads' rail
# between a pad and its straps is not counted.
foreach {net_name pads voltage} $rails {
  set connections [pad_connections [$block findNet $net_name]]
  set sources {}
  foreach pad $pads {
    set box [$pad getBBox]
    set reach [expr { min([$box getDX], [$box getDY]) }]
    set met 0
    set nearest ""
    foreach end $connections {
      lassign $end x0 y0 x1 y1
      set gap [expr { hypot(max(0, [$box xMin] - $x1, $x0 - [$box xMax]), max(0, [$box yMin] - $y1, $y0 - [$box yMax])) }]
      if { $nearest eq "" || $gap < $nearest } {
        set nearest $gap
      }
      if { $gap <= $reach } {
        dict set sources $end 1
        incr met
      }
    }
    puts "ir pad [$pad getName] $net_name connections $met nearest_um [expr { $nearest eq "" ? "none" : [format %.1f [microns $nearest]] }]"
  }
  if { [dict size $sources] == 0 } {
    error "ir: no ring connection meets a pad of $net_name"
  }
  set vsrc [open $out_dir/${workload}_$net_name.vsrc w]
  foreach end [dict keys $sources] {
    lassign $end x0 y0 x1 y1
    set x [microns [expr { ($x0 + $x1) / 2.0 }]]
    set y [microns [expr { ($y0 + $y1) / 2.0 }]]
    puts $vsrc [format "%.3f,%.3f,%.3f,%s" $x $y [microns [expr { min($x1 - $x0, $y1 - $y0) }]] $voltage]
    puts "ir source $net_name [format "%.1f %.1f" $x $y]"
  }
  close $vsrc
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
}

# Each instance draws its measured power times the scale. No Liberty is read in this session, so the grid
# analysis adds no power of its own. The pads draw from their own supplies and are left out.
set inst_of_name {}
foreach inst [$block getInsts] {
  dict set inst_of_name [string map {\\ {}} [$inst getName]] $inst
}
set table [open $::env(IR_TABLE)]
set header [split [gets $table] \t]
if { [lindex $header 0] ne "instance" || [lindex $header 5] ne "total_w" } {
  error "ir: $::env(IR_TABLE) has no instance and total_w columns"
}
set core_power 0.0
set pad_power 0.0
while { [gets $table line] >= 0 } {
  set fields [split $line \t]
  set name [lindex $fields 0]
  if { ![dict exists $inst_of_name $name] } {
    error "ir: $name of $::env(IR_TABLE) is not in the layout"
  }
  set inst [dict get $inst_of_name $name]
  set watts [lindex $fields 5]
  if { [is_pad $inst] } {
    set pad_power [expr { $pad_power + $watts }]
    continue
  }
  set core_power [expr { $core_power + $watts }]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr { $watts * $::env(IR_SCALE) }]
}
close $table
puts "ir power_mw [format %.3f [expr { $core_power * 1e3 }]] pad_mw [format %.3f [expr { $pad_power * 1e3 }]]"

# drop of each rail, and its map on Metal1 where the cells take their supply
set core [$block getCoreArea]
set margin [expr { 100 * $dbu }]
set view [lmap value [list [expr { [$core xMin] - $margin }] [expr { [$core yMin] - $margin }] \
  [expr { [$core xMax] + $margin }] [expr { [$core yMax] + $margin }]] { microns $value }]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/Pads/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Heat Maps/IR Drop" visible true
foreach {net_name pads voltage} $rails {
  analyze_power_grid -net $net_name -vsrc $out_dir/${workload}_$net_name.vsrc -voltage_file $out_dir/${workload}_$net_name.csv
  gui::set_heatmap IRDrop Net $net_name
  gui::set_heatmap IRDrop Layer [[$tech findRoutingLayer 1] getName]
  gui::set_heatmap IRDrop ShowLegend 1
  gui::set_heatmap IRDrop rebuild
  set picture $out_dir/$workload.png
  if { $voltage == 0.0 } {
    set picture $out_dir/${workload}_[string tolower $net_name].png
  }
  save_image -width 600 -area $view $picture
  puts "ir map $net_name $picture"
}
