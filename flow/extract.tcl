source [file dirname [info script]]/settings.tcl

set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb
read_kit_libraries

# the extraction drops the router's patches from the wires, so it runs on a written database, and its nominal
# capacitance is scaled to each corner as the estimates are
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set slow_scale [dict get $wire_cap_scale slow]
adjust_rc -cc_factor $slow_scale -gndc_factor $slow_scale
write_spef $build_dir/${stage}_slow.spef
set fast_scale [expr { [dict get $wire_cap_scale fast] / $slow_scale }]
adjust_rc -cc_factor $fast_scale -gndc_factor $fast_scale
write_spef $build_dir/${stage}_fast.spef
