# added cells and nets take this prefix, so that a later ECO on the same database names its own apart
if { [info exists ::env(ECO_PREFIX)] } {
  set ::eco_prefix $::env(ECO_PREFIX)
} else {
  set ::eco_prefix eco
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc placement_of { } {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
      continue
    }
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $placed
}

# released cells that stand elsewhere now; a removed cell is listed by the sweep
proc moved_cells { released } {
  set moved {}
  set block [ord::get_db_block]
  dict for {name place} $released {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    if { [lrange $place 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]] } {
      lappend moved $name
    }
  }
  return $moved
}

proc combinational { inst } {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || ![string match sg13g2_* [$master getName]] } {
    return 0
  }
  return [expr { ![regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|sighold|antenna|fill|decap)} [$master getName]] }]
}

# the released cells are locked while the new ones are legalized, so only new and resized cells move
proc legalize_new { released } {
  set block [ord::get_db_block]
  set locked {}
  dict for {name place} $released {
    set inst [$block findInst $name]
    if { $inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# rerouted long nets can break the antenna rule again. The router's reroute after each round of the kit's repair
# kept one net of the frame buffers' inputs over the limit (ratio 736 against 200) on the development run, so a
# pin still over the limit after two rounds gets a diode beside it.
proc repair_eco_antennas { report } {
  set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  set rounds 0
  while { [check_antennas] > 0 && $rounds < 2 } {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
    filler_placement $filler_masters
    connect_supplies
    detailed_route -output_drc $::build_dir/reports/$report.rpt -droute_end_iter 10 -verbose 1
    incr rounds
  }
  if { [check_antennas -report_file $::build_dir/reports/${report}_left.rpt] > 0 } {
    remove_fillers
    set diodes {}
    foreach iterm [antenna_pins $::build_dir/reports/${report}_left.rpt] {
      set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] \
        "$::eco_prefix\_diode_[llength $diodes]"]
      [$diode findITerm A] connect [$iterm getNet]
      $diode setLocation {*}[[$iterm getInst] getLocation]
      $diode setPlacementStatus PLACED
      lappend diodes $diode
    }
    legalize_only $diodes
    filler_placement $filler_masters
    connect_supplies
    detailed_route -output_drc $::build_dir/reports/$report.rpt -droute_end_iter 10 -verbose 1
    puts "antennas: [llength $diodes] diodes beside the pins left over the limit"
  }
  check_antennas -report_file $::build_dir/reports/${report}_antennas.rpt
}

# the pins that a check_antennas report marks as violated
proc antenna_pins { report } {
  set pins {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if { [regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst pin] } {
      set current [list $inst $pin]
    } elseif { [string match *VIOLATED* $line] && [info exists current] } {
      dict set pins $current 1
    }
  }
  close $file
  set iterms {}
  foreach key [dict keys $pins] {
    lassign $key inst pin
    set found [[ord::get_db_block] findInst $inst]
    if { $found eq "NULL" } {
      error "antennas: no instance $inst of the report"
    }
    lappend iterms [$found findITerm $pin]
  }
  return $iterms
}

# only the given cells move
proc legalize_only { insts } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { $inst ni $insts && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc is_buffer_inst { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr { $cell ne "" && [get_property $cell is_buffer] }]
}

# the clock gate behind a register, through the tree's buffers
proc gate_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set driver [$driver getInst]
    if { [string match sg13g2_lgcp* [[$driver getMaster] getName]] } {
      return $driver
    }
    if { ![is_buffer_inst $driver] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# every net that the functional patch made, and every net that a copied gate reads, has exactly one driver; the
# stage stops otherwise, before anything is placed or routed
proc check_patch_drivers { new_insts } {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if { [string match $::eco_prefix\_net_* [$net getName]] } {
      dict set nets [$net getName] $net
    }
  }
  set faults {}
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        if { [string match $::eco_prefix\_cell_* [$inst getName]] } {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set drivers 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        incr drivers
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] in {INPUT INOUT} } {
        incr drivers
      }
    }
    if { $drivers != 1 } {
      lappend faults "$name has $drivers drivers"
    }
  }
  if { [llength $faults] > 0 } {
    error "patch: [llength $faults] nets without exactly one driver: [lrange $faults 0 9]"
  }
  puts "patch: [dict size $nets] nets of the patch, each with one driver"
}
