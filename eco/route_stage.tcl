source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/corners.tcl
source [file dirname [info script]]/common.tcl

# the repairs left their nets globally routed, so the router finishes them and the antenna rounds follow
read_corner_stage $::env(ECO_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
connect_supplies
check_placement -verbose
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 10 -verbose 1
repair_eco_antennas route_drc

# hand-off views of the final database
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set size [open $build_dir/die_size.txt w]
puts $size "[expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }]"
close $size
