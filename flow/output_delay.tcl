source [file dirname [info script]]/settings.tcl
source $flow_dir/corners.tcl

# fast corner alone, since with both corners loaded the forwarded clock gets the slow corner's latency
read_db $build_dir/7_cts.odb
foreach library $fast_libraries {
  read_liberty $library
}
set_corner_rc fast
set_dont_use $dont_use_cells
read_tree_constraints
estimate_parasitics -placement

set block [ord::get_db_block]

proc pad_of { port_name } {
  foreach iterm [[[$::block findBTerm $port_name] getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  error "outputs: no pad for $port_name"
}

# planned delay on the decision outputs
# each output trails out_clk at the pins by delay cells in front of its pad, until the MAC's hold is met at the fast
# corner with a margin; the slow corner then still has over 2.5 ns of setup
set output_hold_margin 0.4
set delay_cell sg13g2_dlygate4sd3_1
set cell_delay 0.25
set most_cells 12

proc add_delay_cells { port count } {
  set pad_input [get_pins [[pad_of [get_full_name $port]] getName]/c2p]
  for { set index 0 } { $index < $count } { incr index } {
    lappend ::delay_cells [insert_buffer -buffer_cell $::delay_cell -load_pins $pad_input -buffer_name output_delay]
  }
}

set delay_cells {}
set outputs [get_ports {out_data[*] out_valid}]
foreach port $outputs {
  set before([get_full_name $port]) [get_property $port slack_min]
  set shortfall [expr { $output_hold_margin - [get_property $port slack_min] }]
  add_delay_cells $port [expr { max(0, int(ceil($shortfall / $cell_delay))) }]
}
estimate_parasitics -placement

# a few more where the first estimate fell short
while { [llength $delay_cells] <= $most_cells * [llength $outputs] } {
  set short {}
  foreach port $outputs {
    if { [get_property $port slack_min] < $output_hold_margin } {
      lappend short $port
      add_delay_cells $port 1
    }
  }
  if { [llength $short] == 0 } {
    break
  }
  estimate_parasitics -placement
}

foreach port $outputs {
  set name [get_full_name $port]
  puts [format "outputs: %s hold %.3f ns before, %.3f ns after" $name $before($name) [get_property $port slack_min]]
}
puts "outputs: [llength $delay_cells] delay cells"

# the repair that follows leaves them as they are
set_dont_touch $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay min -to $outputs -format end

write_stage 7_1_output_delay
