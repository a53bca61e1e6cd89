source [file dirname [info script]]/../settings.tcl
source $flow_dir/corners.tcl
source $flow_dir/views/libraries.tcl

set views_dir $::env(VIEWS_BUILD)
set corner $::env(VIEWS_CORNER)

# one corner a session, since with several corners loaded the fast model took the slow corner's delays
read_db $::env(VIEWS_DATABASE)
foreach library [corner_libraries $corner] {
  read_liberty $library
}

# the board's driving cell is kept off the clock ports, since the model would count its delay into every arc
rename ::set_driving_cell {}
proc ::set_driving_cell { args } {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set ports [lmap port [lindex $args end] {
    expr { [get_full_name $port] in $clock_sources ? [continue] : $port }
  }]
  sta::set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_tree_constraints
read_spef $views_dir/scdma_demod_$corner.spef

# the writer relates a clock generated on an output port to that port itself, an arc that readers drop, so the
# forwarded clock is left out of the model
delete_generated_clock [get_clocks out_clk]

write_timing_model -library_name scdma_demod_$corner -cell_name scdma_demod $views_dir/scdma_demod_$corner.lib
