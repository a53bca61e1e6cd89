source [file dirname [info script]]/../settings.tcl
source $flow_dir/corners.tcl

set views_dir $::env(VIEWS_BUILD)
set mode $::env(VIEWS_MODE)

# the mode as sign-off reads it, with the tree built and its clocks propagated
read_db $::env(VIEWS_DATABASE)
read_kit_libraries
read_tree_constraints
write_sdc -no_timestamp $views_dir/scdma_demod_$mode.sdc

# endpoints that the mode leaves open, which the read-back must find again
utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set messages [utl::redirectStringEnd]
set open [open $views_dir/logs/unconstrained_$mode.txt w]
foreach line [lsort [split $messages \n]] {
  if { [string match "  *" $line] } {
    puts $open [string trim $line]
  }
}
close $open
