set_thread_count [expr { [info exists ::env(THREADS)] ? $::env(THREADS) : 6 }]

# fast corner views beside the slow ones of the settings
set fast_libraries [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend fast_libraries $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# from the clock tree on, every stage repairs and reports the slow and the fast corner together
proc read_corner_stage { name } {
  read_db $::build_dir/$name.odb
  define_corners slow fast
  foreach library $::slow_libraries {
    read_liberty -corner slow $library
  }
  foreach library $::fast_libraries {
    read_liberty -corner fast $library
  }
  set_corner_rc slow slow
  set_corner_rc fast fast
  set_dont_use $::dont_use_cells
}

# the port budgets follow the built tree, so the constraints are read once it stands
proc read_tree_constraints { } {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# with both corners loaded the divided and forwarded clocks take the slow corner's latency at the fast one too, so
# their paths are timed and repaired in sessions of one corner instead
proc set_aside_divided_clocks { } {
  set divided [get_clocks {core_clk_div2 out_clock_root out_clk}]
  set_false_path -from $divided
  set_false_path -to $divided
}

# repair passes over nets that the mode holds constant, such as the BIST enable that reaches every macro, so the
# test mode is freed while they get their buffers
proc repair_design_in_every_mode { args } {
  set test_mode [get_ports {test_mode[0] test_mode[1]}]
  unset_case_analysis $test_mode
  repair_design {*}$args
  set_case_analysis 0 $test_mode
}

proc worst_slack { scene side } {
  set slack [sta::worst_slack_scene [sta::find_scene $scene] $side]
  return [format %.3f [sta::time_sta_ui $slack]]
}

proc negative_slack { scene side } {
  set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
  return [format %.3f [sta::time_sta_ui $total]]
}

proc report_stage { title } {
  puts "$title: setup slow [worst_slack slow max] ns (total [negative_slack slow max]),\
    hold fast [worst_slack fast min] ns (total [negative_slack fast min]),\
    hold slow [worst_slack slow min] ns (total [negative_slack slow min])"
  report_design_area
}

# pins over a slew or capacitance limit (check -max_slew or -max_capacitance), from the timer's report
proc electrical_violators { check } {
  utl::redirectStringBegin
  report_check_types $check -violators
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {^(\S+)\s.*VIOLATED} $line -> pin] } {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

proc report_electrical { title } {
  puts "$title: [llength [electrical_violators -max_slew]] pins over their slew limit,\
    [llength [electrical_violators -max_capacitance]] over their capacitance limit"
}
