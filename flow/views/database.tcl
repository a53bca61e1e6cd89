source [file dirname [info script]]/../settings.tcl
source $flow_dir/corners.tcl

set views_dir $::env(VIEWS_BUILD)
read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]

# abstract
# the database keeps the supply terminals as inputs, which the abstract would copy, so they are made inout here
# as in the netlist
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    $bterm setIoType INOUT
  }
}
write_abstract_lef -bloat_occupied_layers $views_dir/scdma_demod.lef

# netlists
write_verilog $views_dir/scdma_demod.v
write_verilog -include_pwr_gnd $views_dir/scdma_demod_supplies.v

# what the read-back must find again
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set facts [open $views_dir/logs/database.txt w]
puts $facts "die [expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }]"
puts $facts "instances [llength [$block getInsts]]"
set supplies {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    lappend supplies [$bterm getName]
  }
}
puts $facts "supplies [lsort $supplies]"
close $facts

# parasitics
# one nominal extraction, its capacitance scaled to each corner; adjust_rc scales the extracted values, not the
# last scaled ones, so each corner's factor is taken from the nominal extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set corner_scale [dict create typ_1p20V_25C 1.0 \
  slow_1p08V_125C [dict get $wire_cap_scale slow] \
  fast_1p32V_m40C [dict get $wire_cap_scale fast]]
dict for {corner scale} $corner_scale {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $views_dir/scdma_demod_$corner.spef
}
