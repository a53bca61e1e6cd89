# typical corner views beside the flow's slow and fast ones
set typ_libraries [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
  lappend typ_libraries $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

# kit views of a corner by its sign-off name, such as typ_1p20V_25C
proc corner_libraries { corner } {
  set key [lindex [split $corner _] 0]
  return [set ::${key}_libraries]
}
