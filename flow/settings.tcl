set_thread_count 8

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

if { [info exists ::env(FLOW_BUILD)] } {
  set build_dir $::env(FLOW_BUILD)
} else {
  set build_dir [file normalize $flow_dir/../build/flow]
}
file mkdir $build_dir

# kit views
set sram_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}

set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
}

set slow_libraries [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
  lappend slow_libraries $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

proc read_kit_libraries { } {
  foreach library $::slow_libraries {
    read_liberty $library
  }
}

# a constraint that matches nothing stops the flow
proc read_constraints { } {
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set messages [utl::teeStringEnd]
  if { [regexp {WARNING STA-\d+} $messages] } {
    error "constraints: the SDC names objects that the design lacks"
  }
}

# so does an endpoint without a constraint, other than a port that sources a clock and, before the
# chains are stitched, a scan data pin
proc check_endpoints { exempt } {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  utl::redirectStringBegin
  check_setup -unconstrained_endpoints -verbose
  set messages [utl::redirectStringEnd]
  set open {}
  foreach line [split $messages \n] {
    if { ![string match "  *" $line] } {
      continue
    }
    set endpoint [string trim $line]
    set held [expr { $endpoint in $sources }]
    foreach pattern $exempt {
      if { [string match $pattern $endpoint] } {
        set held 1
      }
    }
    if { !$held } {
      lappend open $endpoint
    }
  }
  if { [llength $open] > 0 } {
    error "constraints: [llength $open] unconstrained endpoints, such as [lindex $open 0]"
  }
  puts "constraints: every endpoint is constrained"
}

# routing resources as the placer sees them, with one margin on every layer
proc set_routing_resources { } {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2-Metal5 0.3
}

# wire parasitics
# sign-off extracts with the kit's nominal rules and takes 1.12 and 0.88 times their capacitance as the slow and
# fast corners' RC, so the estimates are scaled alike; route-5 met setup by 0.39 ns on nominal parasitics and
# missed it by 0.06 ns at sign-off
set wire_cap_scale {slow 1.12 fast 0.88}

proc set_corner_rc { corner {scene ""} } {
  set scale [dict get $::wire_cap_scale $corner]
  set corner_args [expr { $scene eq "" ? {} : [list -corner $scene] }]
  set rc [open $::platform_dir/setRC.tcl]
  foreach line [split [read $rc] \n] {
    if { [regexp {^(set_(layer|wire)_rc .*-capacitance) (\S+)(.*)$} $line -> head - capacitance tail] } {
      {*}$head [expr { $capacitance * $scale }] {*}$tail {*}$corner_args
    } elseif { [string match set_layer_rc* $line] } {
      {*}$line {*}$corner_args
    }
  }
  close $rc
}

proc read_stage { name } {
  read_db $::build_dir/$name.odb
  read_kit_libraries
  read_constraints
  set_corner_rc slow
  set_dont_use $::dont_use_cells
}

# global_connect and pdngen pass over cells held with dont_touch, so they are released for them
proc release_held_cells { } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  return $held
}

proc hold_cells { insts } {
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
}

proc connect_supplies { } {
  set held [release_held_cells]
  global_connect
  hold_cells $held
}

proc write_stage { name } {
  write_db $::build_dir/$name.odb
}

# floorplan
set core_utilization 0.53
set frozen_core_width 1694.88
set frozen_core_height 2256.66
set core_aspect_ratio [expr { 2130.0 / 1600.0 }]
set tree_and_repair_allowance 1.15
set ring_gap 60.0
set io_length 180.0
set bondpad_size 70.0
set sealring_offset 70.0
set site_width 0.48
set row_height 3.78
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# pads: west and east share one slot grid, so bit k of adc_data and out_data stand at one height
set side_slot_pitch 83.0
set west_slots {
  adc_sync adc_frame VSS VDD
  adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4]
  adc_data[5] adc_data[6] adc_data[7] adc_data[8] adc_data[9]
  adc_clk
  adc_data[10] adc_data[11] adc_data[12] adc_data[13] adc_data[14]
  adc_data[15] adc_data[16] adc_data[17] adc_data[18] adc_data[19]
  IOVDD IOVSS
}
set east_slots {
  - - VSS VDD
  out_data[0] out_data[1] out_data[2] out_data[3] out_data[4]
  out_data[5] out_data[6] out_data[7] out_data[8] out_data[9]
  out_clk
  out_data[10] out_data[11] out_data[12] out_data[13] out_data[14]
  out_data[15] out_valid
  - - - IOVDD IOVSS
}

# north and south pads by their centre as a fraction of the side, west to east
set north_pads {
  test_mode[0] 0.10 test_mode[1] 0.17 VDD 0.24 VSS 0.31 core_clk 0.45
  rst_n 0.52 test_se 0.59 VDD 0.69 VSS 0.76 IOVDD 0.86 IOVSS 0.93
}
set south_pads {
  IOVDD 0.07 IOVSS 0.14 VDD 0.24 VSS 0.31 spi_sclk 0.48 spi_cs_n 0.55
  spi_mosi 0.62 spi_miso 0.69 VDD 0.79 VSS 0.86
}
set io_filler_masters {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# macros
set frame_buffer_inset 150.0
# a stacked pair's upper macro faces its pins into the gap above the lower one's back halo, so the gap holds the
# upper macro's read registers (route-8 left 10 um there and its read registers 188 um away on average)
set macro_spacing 100.0
set map_column_spacing 60.0
# the frame buffers' channels hold their read registers, whose routes leave at both ends (route-9 overflowed
# global routing at the mouths of a 70 um channel)
set frame_buffer_spacing 80.0
set halo_back 40.0
set halo_pin_side 10.0
set sram_pin_depth 0.26
set read_register_rows 3
set edge_buffer_distance 100.0
set edge_buffer_cell sg13g2_buf_2

# power grid
set ring_width 10.0
set ring_spacing 3.0
set ring_core_offset 6.0
set top_strap_width 4.0
set top_strap_pitch 75.6
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# straps from the north and south supply pads, kept under the 30 um at which TopMetal needs slits
set pad_strap_width 20.0

# placement
set place_density 0.62
set dont_touch_patterns {*u_div2_buffer}
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# scan
set scan_chains 16
set shift_groups 4
set scan_master_of {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
