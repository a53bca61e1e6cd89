# the flow's settings set OpenROAD's thread count, which the standalone timer lacks
proc set_thread_count { count } {}
source [file dirname [info script]]/../settings.tcl
source $flow_dir/corners.tcl
source $flow_dir/views/libraries.tcl

set views_dir $::env(VIEWS_BUILD)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

proc fail { message } {
  puts "Error: views read-back $::corner $::mode: $message"
  exit 1
}

proc read_lines { file } {
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

# kit views and the chip's model
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_liberty $views_dir/scdma_demod_$corner.lib

# netlist, constraints and parasitics
read_verilog $views_dir/scdma_demod.v
link_design scdma_demod
read_sdc $views_dir/scdma_demod_$mode.sdc
read_spef $views_dir/scdma_demod_$corner.spef

# drivers without parasitics may only be ports, pad pins and outputs without a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set expected_unannotated 0
foreach line [split $annotation \n] {
  if { ![string match " *" $line] } {
    continue
  }
  set name [string trim $line]
  if { [get_ports -quiet $name] ne "" } {
    set expected 1
  } else {
    set pin [get_pins $name]
    set net [$pin net]
    set expected [expr { $net eq "NULL" || [llength [get_pins -of_objects $net]] == 1
      || [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]] }]
  }
  if { $expected } {
    incr expected_unannotated
  } else {
    lappend unannotated $name
  }
}
if { [llength $unannotated] > 0 } {
  fail "[llength $unannotated] drivers without parasitics, such as [lindex $unannotated 0]"
}
puts "parasitics: annotated but for $expected_unannotated drivers, each a port, a pad pin or an output without a load"

# model pins against the netlist's ports, the supply pins aside
set supplies [lrange [lsearch -inline [read_lines $views_dir/logs/database.txt] {supplies *}] 1 end]
set model_cell [get_lib_cells scdma_demod_$corner/scdma_demod]
set model_pins {}
foreach pin [get_lib_pins scdma_demod_$corner/scdma_demod/*] {
  if { [get_name $pin] ni $supplies && ![$pin is_bus] } {
    lappend model_pins "[get_name $pin] [get_property $pin direction]"
  }
}
set ports {}
foreach port [get_ports *] {
  if { ![$port is_bus] } {
    lappend ports "[get_full_name $port] [get_property $port direction]"
  }
}
set differences [concat \
  [lmap port $ports { expr { $port in $model_pins ? [continue] : "$port only in the netlist" } }] \
  [lmap pin $model_pins { expr { $pin in $ports ? [continue] : "$pin only in the model" } }]]
if { [llength $differences] > 0 } {
  fail [join $differences ", "]
}

# model arcs by pin
set timed {}
foreach arcs [$model_cell timing_arc_sets] {
  dict set timed [get_name [$arcs to]] 1
}
set untimed [lmap entry [lsort $model_pins] {
  set pin [lindex $entry 0]
  expr { [dict exists $timed $pin] ? [continue] : $pin }
}]
puts "model: [dict size $timed] of [llength $model_pins] pins with arcs; without: $untimed"

# open endpoints as the writing session found them
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set messages [sta::redirect_string_end]
set open [lsort [lmap line [split $messages \n] {
  expr { [string match "  *" $line] ? [string trim $line] : [continue] }
}]]
set expected [read_lines $views_dir/logs/unconstrained_$mode.txt]
if { $open ne $expected } {
  set changed [concat \
    [lmap endpoint $open { expr { $endpoint in $expected ? [continue] : $endpoint } }] \
    [lmap endpoint $expected { expr { $endpoint in $open ? [continue] : $endpoint } }]]
  fail "[llength $open] unconstrained endpoints against [llength $expected] in the writing session,\
    differing at [lindex $changed 0]"
}
puts "constraints: [llength [all_clocks]] clocks, [llength $open] unconstrained endpoints as written"

report_checks -path_delay min_max -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns
