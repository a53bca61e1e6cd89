source [file dirname [info script]]/settings.tcl
source $flow_dir/corners.tcl

read_corner_stage 8_repair
read_tree_constraints
set_aside_divided_clocks

# repair on the routed wires
# nets into the frame buffers' channels and to the macros' pins detour round the macros, which the placement
# estimate leaves out, so the design is routed once, repaired on those parasitics, and routed again from scratch in
# the next session. This route is CUGR's: repair on FastRoute's parasitics routes every changed net again and had
# not finished its first step of repair_design after five minutes (route-3), while route-3's electrical check
# found 413 pins over their slew limit and 112 over their capacitance limit, most of them macro pins
source $flow_dir/groute_layers.tcl
pin_access
global_route -use_cugr -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage groute
report_electrical groute

# route-5 left 13 macro outputs and inputs over their limits after this repair, so it keeps a margin
repair_design_in_every_mode -slew_margin 10 -cap_margin 10
report_stage design
report_electrical design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -global_routing
report_stage repaired
report_electrical repaired
puts "groute repair: [llength [get_cells hold*]] hold buffers"

write_stage 8_1_groute_repair
