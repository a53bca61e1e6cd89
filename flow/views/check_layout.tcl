source [file dirname [info script]]/../settings.tcl

set views_dir $::env(VIEWS_BUILD)
set netlist $::env(VIEWS_NETLIST)

proc fail { message } {
  puts "Error: views read-back [file tail $::netlist]: $message"
  exit 1
}

set facts [dict create]
set channel [open $views_dir/logs/database.txt]
foreach line [split [string trimright [read $channel] \n] \n] {
  dict set facts [lindex $line 0] [lrange $line 1 end]
}
close $channel

# kit views, the abstract and the netlist
# no Liberty is read, since with it the netlist reader takes the cells' supply pins for missing ports (STA-0201)
# on every connection of the supply netlist
foreach lef $lef_files {
  read_lef $lef
}
read_lef $views_dir/scdma_demod.lef
read_verilog $views_dir/$netlist
link_design scdma_demod

set block [ord::get_db_block]
set instances [llength [$block getInsts]]
if { $instances != [dict get $facts instances] } {
  fail "$instances instances against [dict get $facts instances] in the database"
}

# abstract against the die and the netlist's ports
set abstract [[ord::get_db] findMaster scdma_demod]
if { $abstract eq "NULL" || [$abstract getType] ne "BLOCK" } {
  fail "the abstract has no block scdma_demod"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set size [list [expr { [$abstract getWidth] / double($dbu) }] [expr { [$abstract getHeight] / double($dbu) }]]
if { $size ne [dict get $facts die] } {
  fail "the abstract is [join $size { by }] um, the die [join [dict get $facts die] { by }] um"
}
set supplies [dict get $facts supplies]
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports "[$bterm getName] [$bterm getIoType]"
}
set pins {}
set sides [dict create west 0 east 0 south 0 north 0]
foreach mterm [$abstract getMTerms] {
  set name [$mterm getName]
  if { [llength [$mterm getMPins]] == 0 } {
    fail "pin $name has no shape"
  }
  if { $name ni $supplies || [$block findBTerm $name] ne "NULL" } {
    lappend pins "$name [$mterm getIoType]"
  }
  foreach mpin [$mterm getMPins] {
    set box [$mpin getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / [$abstract getWidth] }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / [$abstract getHeight] }]
    set side [lindex [lsort -real -index 1 \
      [list [list west $x] [list east [expr { 1 - $x }]] [list south $y] [list north [expr { 1 - $y }]]]] 0 0]
    dict incr sides $side
  }
}
set differences [concat \
  [lmap port $ports { expr { $port in $pins ? [continue] : "$port only in the netlist" } }] \
  [lmap pin $pins { expr { $pin in $ports ? [continue] : "$pin only in the abstract" } }]]
if { [llength $differences] > 0 } {
  fail [join $differences ", "]
}
puts "abstract: [llength [$abstract getMTerms]] pins, pin shapes by side: $sides"

# obstructions on every routing layer
set blocked {}
foreach box [$abstract getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" && ![dict exists $blocked [$layer getName]] } {
    fail "no obstruction on [$layer getName]"
  }
}
puts "abstract: obstructions on [dict keys $blocked]"
puts "netlist: $instances instances, [llength $ports] ports"
