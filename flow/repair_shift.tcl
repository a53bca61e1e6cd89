source [file dirname [info script]]/settings.tcl
source $flow_dir/corners.tcl

# one mode and corner a session, since the shift clocks are generated at the group gates and would mix the
# corners' latencies; capture puts every clock root on the tester clock, so the capture registers' inputs from the
# pads need hold repair of their own
set corner $::env(SHIFT_CORNER)
set mode [expr { [info exists ::env(TEST_MODE)] ? $::env(TEST_MODE) : "shift" }]
set stages {
  shift,fast {7_2_repair_func 7_3_repair_shift_fast}
  shift,slow {7_3_repair_shift_fast 7_4_repair_shift_slow}
  capture,fast {7_4_repair_shift_slow 7_5_repair_capture_fast}
  capture,slow {7_5_repair_capture_fast 8_repair}
}
lassign [dict get $stages $mode,$corner] input output

read_db $build_dir/$input.odb
foreach library [set ${corner}_libraries] {
  read_liberty $library
}
set_corner_rc $corner
set_dont_use $dont_use_cells

# shift mode as sign-off sees it, so that the crossings between the capture, host and core clock trees get hold
# repair where they meet on one shift group; capture mode likewise
set ::env(FLOW_SDC) $::env(CONSTRAINTS_DIR)/$mode.sdc
read_tree_constraints
estimate_parasitics -placement
puts "$mode $corner: hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns before"

repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "$mode $corner: hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns,\
  setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns after"
puts "$mode $corner: [llength [get_cells hold*]] hold buffers in all"

write_stage $output
