source [file dirname [info script]]/settings.tcl
source $flow_dir/corners.tcl

read_corner_stage 8_repair
read_tree_constraints
set_aside_divided_clocks

# repair on the routed wires
# nets into the frame buffers' channels detour round the macro column, which the placement estimate leaves out,
# so the design is routed once, its timing repaired on those parasitics, and routed again from scratch in the next
# session. repair_design on the global route's parasitics had not finished its first step after five minutes,
# with or without incremental routing, so the electrical limits stay with the placement-stage repair
source $flow_dir/groute_layers.tcl
pin_access
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage groute

repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -global_routing
report_stage repaired
puts "groute repair: [llength [get_cells hold*]] hold buffers"

write_stage 8_1_groute_repair
