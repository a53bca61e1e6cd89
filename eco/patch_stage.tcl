source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/corners.tcl
source [file dirname [info script]]/common.tcl

# released database, with its own extraction for the timing of the edits
set release_dir $::env(RELEASE_BUILD)
read_db $release_dir/final.odb
define_corners slow fast
foreach library $slow_libraries {
  read_liberty -corner slow $library
}
foreach library $fast_libraries {
  read_liberty -corner fast $library
}
set_dont_use $dont_use_cells
read_tree_constraints
set_aside_divided_clocks
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set released [placement_of]
puts "eco: released database has [dict size $released] instances"

set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
global_route -start_incremental

# functional patch
source $build_dir/patch.tcl
set new_insts $::patch_new_insts
set new_registers $::patch_new_registers
puts "eco: [llength $new_insts] cells added by the patch, [llength $new_registers] of them registers"
check_patch_drivers $new_insts

# gates left without load, found by net name since a destroyed net's handle is stale
set swept {}
set work {}
foreach net $::patch_detached {
  lappend work [$net getName]
}
set ::patch_detached_names [lsort -unique $work]
while { [llength $work] > 0 } {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if { $net eq "NULL" } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    set inst [$driver getInst]
    if { ![combinational $inst] || [$inst isDoNotTouch] || $inst in $new_insts } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend work [[$iterm getNet] getName]
        lappend ::patch_detached_names [[$iterm getNet] getName]
      }
    }
    lappend swept "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
}
puts "eco: [llength $swept] released gates swept"
set report [open $build_dir/reports/swept.txt w]
foreach line $swept {
  puts $report $line
}
close $report

# the new registers join shift group 0, so they stay west of the easternmost flop of that group's chains
set group_0_east 0
set chain_file [open $release_dir/chains.txt]
foreach line [split [read $chain_file] \n] {
  if { [regexp {^0 (\S+)$} $line -> name] } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if { $inst eq "NULL" } {
      set inst [$block findInst $name]
    }
    if { $inst ne "NULL" } {
      set group_0_east [expr { max($group_0_east, [lindex [center $inst] 0]) }]
    }
  }
}
close $chain_file
set register_east [expr { $group_0_east - round(100.0 * $dbu) }]
puts "eco: new registers stay west of x = [expr { $register_east / double($dbu) }] um"

# each new cell starts at the mean place of the cells it connects to. A later ECO weighs each net by its centre
# instead and gives the output net the weight of all the inputs together, because the copied cones fan in from
# registers spread over the core, and a cell pulled towards them left long wires to its loads.
set by_nets [expr { [info exists ::env(ECO_PLACE_BY_NETS)] && $::env(ECO_PLACE_BY_NETS) }]
set rounds [expr { $by_nets ? 20 : 6 }]
for { set round 0 } { $round < $rounds } { incr round } {
  foreach inst $new_insts {
    set x 0.0
    set y 0.0
    set count 0
    set output_centre {}
    set inputs 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40 } {
        continue
      }
      set net_x 0.0
      set net_y 0.0
      set net_count 0
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE" } {
          continue
        }
        lassign [center $other_inst] other_x other_y
        set net_x [expr { $net_x + $other_x }]
        set net_y [expr { $net_y + $other_y }]
        incr net_count
      }
      if { $net_count == 0 } {
        continue
      }
      if { !$by_nets } {
        set x [expr { $x + $net_x }]
        set y [expr { $y + $net_y }]
        incr count $net_count
      } elseif { [$iterm isOutputSignal] } {
        set output_centre [list [expr { $net_x / $net_count }] [expr { $net_y / $net_count }]]
      } else {
        set x [expr { $x + $net_x / $net_count }]
        set y [expr { $y + $net_y / $net_count }]
        incr inputs
        incr count
      }
    }
    if { $by_nets && $output_centre ne "" } {
      set weight [expr { max($inputs, 1) }]
      set x [expr { $x + $weight * [lindex $output_centre 0] }]
      set y [expr { $y + $weight * [lindex $output_centre 1] }]
      incr count $weight
    }
    if { $count > 0 } {
      set x [expr { round($x / $count) }]
      if { $inst in $new_registers } {
        set x [expr { min($x, $register_east) }]
      }
      $inst setLocation $x [expr { round($y / $count) }]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if { [$inst getPlacementStatus] eq "NONE" } {
    error "eco: [$inst getName] connects to no placed cell"
  }
}

# spare cells, for release 1.1's patch only; a later patch leaves the grid as it stands
if { ![info exists ::env(ECO_SPARES)] || $::env(ECO_SPARES) } {
  source [file dirname [info script]]/spares.tcl
} else {
  set spare_insts {}
}

# only new cells move
legalize_new $released

# clocks and scan for the new registers
source [file dirname [info script]]/scan_insert.tcl
legalize_new $released

# the released cells that remain, which the repairs hold at their size
set names [open $build_dir/released.txt w]
dict for {name place} $released {
  if { [$block findInst $name] ne "NULL" } {
    puts $names $name
  }
}
close $names

set moved [moved_cells $released]
if { [llength $moved] > 0 } {
  error "eco: [llength $moved] released cells moved, such as [lindex $moved 0]"
}

# wires of every net whose pins changed
set touched [dict create]
foreach inst [concat $new_insts $spare_insts $clock_buffers] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
foreach name $::patch_detached_names {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    dict set touched $name $net
  }
}
foreach net $stitched_nets {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

filler_placement $filler_masters
connect_supplies
check_placement -verbose
detailed_route -output_drc $build_dir/reports/patch_drc.rpt -droute_end_iter 10 -verbose 1
repair_eco_antennas patch_drc

write_db $build_dir/1_patch.odb
