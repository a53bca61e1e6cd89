source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/corners.tcl
source $flow_dir/../eco_metal/common.tcl

# the datapath reset reaches the output registers as timed data, and their reset pins hang from the
# configuration reset; a path through a reset pin is not timed, so it leaves a register without a path here
set corner $::env(RESET_PATH_CORNER)
read_final_corner $corner
set ::env(FLOW_SDC) $::env(CONSTRAINTS_DIR)/func.sdc
read_tree_constraints

proc cell_named { pattern } {
  set found {}
  foreach cell [get_cells -quiet *] {
    if { [string match $pattern [get_full_name $cell]] } {
      lappend found $cell
    }
  }
  return $found
}

# the driver of a net through buffers and inverters
proc reset_root { pin } {
  set net [get_nets -of_objects $pin]
  while { 1 } {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if { $driver eq "" } {
      return "port [get_full_name [lindex [get_ports -quiet -of_objects $net] 0]]"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { ![regexp {^sg13g2_(buf|inv)_} $master] } {
      return [get_full_name $cell]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

set control [cell_named {u_core.u_spi_slave.control\[0\]*}]
set config_reference [cell_named {u_core.u_spi_slave.control\[1\]*}]
set registers [concat [cell_named {u_core.u_out_port.out_valid*}] [cell_named {u_core.u_out_port.out_data\[*}]]
if { [llength $control] != 1 || [llength $config_reference] != 1 || [llength $registers] != 17 } {
  error "reset path: found [llength $control] CONTROL\[0\] registers, [llength $config_reference] CONTROL\[1\]\
    registers and [llength $registers] output registers, expected 1, 1 and 17"
}
set config_root [reset_root [get_pins -of_objects $config_reference -filter "lib_pin_name == RESET_B"]]

set report [open $::env(RESET_PATH_REPORT) w]
set faults 0
foreach register $registers {
  set name [get_full_name $register]
  set data [get_pins -of_objects $register -filter "lib_pin_name == D"]
  set items {}
  foreach {delay label} {max setup min hold} {
    set paths [find_timing_paths -from $control -to $data -path_delay $delay]
    if { [llength $paths] == 0 } {
      lappend items "no $label path from CONTROL\[0\]"
      incr faults
    } else {
      set slack [get_property [lindex $paths 0] slack]
      lappend items [format "%s slack %.3f ns" $label $slack]
      if { $slack < 0 } {
        incr faults
      }
    }
  }
  set root [reset_root [get_pins -of_objects $register -filter "lib_pin_name == RESET_B"]]
  if { $root ne $config_root } {
    lappend items "reset from $root, not from the configuration reset's $config_root"
    incr faults
  }
  puts $report "$name: [join $items {, }]"
}
puts $report "reset path $corner: [llength $registers] output registers, $faults faults"
close $report
if { $faults > 0 } {
  error "reset path $corner: $faults faults"
}
