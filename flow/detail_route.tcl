source [file dirname [info script]]/settings.tcl
source $flow_dir/corners.tcl

read_corner_stage 9_groute

set route_iterations [expr { [info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 30 }]

# filler cells go in ahead of the router, which then routes around their rails cleanly
# decap cells are left out, since they break the Metal1 spacing rules beside routed pins
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_masters
connect_supplies
check_placement -verbose

# a run that still has markers after this many iterations is not converging, and more rarely help
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $route_iterations \
  -verbose 1

# antennas the router left, with one more pass of the router each round
set rounds 0
while { [check_antennas] > 0 && $rounds < 2 } {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement $filler_masters
  connect_supplies
  detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
  incr rounds
}
check_antennas -report_file $build_dir/reports/antennas.rpt

write_stage 10_route
