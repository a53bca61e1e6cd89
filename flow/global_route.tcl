source [file dirname [info script]]/settings.tcl
source $flow_dir/corners.tcl

read_corner_stage 8_1_groute_repair
read_tree_constraints
set_aside_divided_clocks

source $flow_dir/groute_layers.tcl
file mkdir $build_dir/reports
pin_access
global_route -allow_congestion -congestion_report_file $build_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage groute

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas
check_placement -verbose

estimate_parasitics -global_routing
report_stage antennas

write_stage 9_groute
