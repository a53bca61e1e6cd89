source [file dirname [info script]]/settings.tcl

read_db $build_dir/10_route.odb
read_kit_libraries

connect_supplies
check_placement -verbose
report_design_area

write_stage 11_final
