source [file dirname [info script]]/settings.tcl

read_db $build_dir/10_route.odb
read_kit_libraries

connect_supplies
check_placement -verbose
report_design_area

write_stage 11_final

# the extraction drops the router's patches from the wires, so it runs on the written database's copy
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/11_final.spef
