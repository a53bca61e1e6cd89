source [file dirname [info script]]/settings.tcl
source $flow_dir/corners.tcl

read_corner_stage 7_1_output_delay
read_tree_constraints
set_aside_divided_clocks

estimate_parasitics -placement
report_stage tree

# electrical limits after the tree
repair_design_in_every_mode
report_stage design

# setup, then hold at both corners
repair_timing -setup -setup_margin 0.1 -repair_tns 100
report_stage setup
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10
report_stage hold

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage repair
puts "repair: [llength [get_cells hold*]] hold buffers"

write_stage 7_2_repair_func
