source [file dirname [info script]]/settings.tcl

read_db $build_dir/$::env(FLOW_STAGE).odb

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr { $value / double($dbu) } }]

# the offscreen view has no size of its own, so the die is given, and the supply grid is left out to show the cells
save_image -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -area $area $build_dir/$::env(FLOW_STAGE).png

# the small picture shows pads, macros and cells without wires or fill
save_image -width 700 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -area $area $build_dir/$::env(FLOW_STAGE)_small.png
