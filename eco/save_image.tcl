# the picture of the ECO database: spare cells highlighted in one colour and the other cells that the ECO added in
# another, on pads, macros and cells without wires, supply grid or fill
read_db $::env(FLOW_BUILD)/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr { $value / double($dbu) } }]

set released [dict create]
set file [open $::env(FLOW_BUILD)/released.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set released $name 1
}
close $file
set spares 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $released $name] || [[$inst getMaster] getType] eq "CORE_SPACER" } {
    continue
  }
  if { [string match spare_* $name] } {
    gui::highlight_inst $name 0
    incr spares
  } else {
    gui::highlight_inst $name 1
    incr added
  }
}
puts "image: $spares spare and tie cells, $added other cells added by the ECO"

save_image -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -area $area $::env(FLOW_BUILD)/final_eco.png
