source $::env(FLOW_DIR)/settings.tcl

# one nominal extraction of a written stage, its capacitance scaled to each corner as sign-off scales it;
# adjust_rc scales the extracted values, not the last scaled ones
set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb
read_kit_libraries
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
dict for {corner scale} [dict create slow [dict get $wire_cap_scale slow] typ 1.0 fast [dict get $wire_cap_scale fast]] {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $build_dir/${stage}_$corner.spef
}
