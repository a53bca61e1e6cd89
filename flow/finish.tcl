source [file dirname [info script]]/settings.tcl

read_db $build_dir/10_route.odb
read_kit_libraries

connect_supplies
check_placement -verbose
report_design_area

write_stage 11_final

# the extraction drops the router's patches from the wires, so it runs on the written database's copy
# sign-off takes 1.12 and 0.88 times the kit's nominal capacitance as the slow and fast corners' RC
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/11_final.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/11_final_slow.spef
adjust_rc -cc_factor [expr { 0.88 / 1.12 }] -gndc_factor [expr { 0.88 / 1.12 }]
write_spef $build_dir/11_final_fast.spef
