# Fifth ECO round of the top: the wire into each clock tree's root buffer, then the round's hold
# repair, legalization and incremental route (eco_route.tcl)

# ring_clk enters on the north edge, and its tree's root buffer stands in the band south of
# slice 4, 92 um away. The limits step of the earlier rounds split that wire with BUFx4 cells,
# but each was legalized back beside its driver, since the midpoint lies over the slice, and
# the last one's net went round the slice's west side on M2 and M3 (200 um, 6.4 kOhm and
# 36.8 fF extracted): the root's input saw 403 ps of slew at SS against 320. The slice blocks
# M1 to M6 and leaves M7 free, the layer on which the main route crosses it. Here each net into
# a tree root that has no non-default rule, and whose driver stands farther than
# ECO_CLOCK_REACH um from the root, becomes a clock net with the tree's rule, and its driving
# buffer takes ECO_ROOT_DRIVER. The edits are made just before legalization, as the limits
# step makes its own, because the resizer stops on a cell swapped behind it (EST-0104).
#
# The round's global route, in its incremental mode, reroutes only the nets that it saw
# created: this net kept its old guides round the slice, and a new net in its place, with the
# main route's layer ranges, went round as well (206 um on M4 and M5, or on M6 and M7 with the
# clock held to those), since the router sees no room over the slice. So once the global route
# has ended, the net's guides are written here: a via stack at each end and one M7 column three
# gcells wide between them, with an M6 jog at the driver's row where the columns differ, and
# the detailed router routes the net inside them.
#
# Every port budget counts from the mean arrival at its clock's registers, and hold between the
# two clocks is not checked, so an earlier ring clock moves no budget; hold inside the domain
# is unchanged because every ring register hangs below the same root.

set ::root_reach_um $::env(ECO_CLOCK_REACH)

proc set_eco_layers {command_string operation} {
  if {[string match "*-start_incremental*" $command_string]} {
    set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
    utl::report "ECO clock root: routing layers $::env(ECO_SIGNAL_LAYERS) for signals, $::env(ECO_CLOCK_LAYERS) for clocks"
  }
}

# The nets into tree roots whose driver is far from the root, as {net root driver distance}
# lists. The tree builder gives its nets a non-default rule, and the limits step's nets have
# none. A net of the tree, such as the one into clk's root, is left as it is. (Inside the
# round the router has already marked every net of the clock network CLOCK, so the signal
# type does not tell them apart.)
proc far_root_nets {reach} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set found {}
  foreach root [$block getInsts] {
    if {![regexp {^clkbuf_0_} [$root getName]]} {
      continue
    }
    set input [$root findITerm A]
    set net [$input getNet]
    if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    lassign [$input getAvgXY] ok rx ry
    set distance [expr {(abs($rx - $dx) + abs($ry - $dy)) / double($dbu)}]
    if {$distance > $reach} {
      lappend found [list $net $root $driver $distance]
    }
  }
  return $found
}

set ::root_repairs_done 0
set ::root_nets {}

proc root_repairs {args} {
  if {$::root_repairs_done} {
    return
  }
  set ::root_repairs_done 1
  set master [[ord::get_db] findMaster $::env(ECO_ROOT_DRIVER)]
  set found [far_root_nets $::root_reach_um]
  utl::report "ECO clock root: [llength $found] tree roots farther than $::root_reach_um um from their driver"
  foreach item $found {
    lassign $item net root driver distance
    set rule [[[$root findITerm Y] getNet] getNonDefaultRule]
    $net setSigType CLOCK
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    set inst [$driver getInst]
    set old [[$inst getMaster] getName]
    if {[$inst findITerm A] ne "NULL" && [string match BUF* $old] && $old ne [$master getName]} {
      $inst swapMaster $master
    }
    lappend ::root_nets [$net getName]
    utl::report [format "ECO clock root: %s into %s, %.1f um from %s (%s -> %s), now a clock net%s" \
      [$net getName] [$root getName] $distance [$inst getName] $old [[$inst getMaster] getName] \
      [expr {$rule ne "NULL" ? " with rule [$rule getName]" : ""}]]
  }
}

# Straight guides for a root net: the stacks M1 to M6 over the three by three gcells round each
# end (a pin can reach into the next gcell), an M6 jog at the
# driver's row to the root's column, and an M7 column from row to row. A guide on layer L with
# via layer L + 1 stands for a via; one with its own layer for a wire.
proc gcell_of {coord lines} {
  for {set k 0} {$k < [llength $lines] - 1} {incr k} {
    if {$coord >= [lindex $lines $k] && $coord < [lindex $lines [expr {$k + 1}]]} {
      return $k
    }
  }
  error "ECO clock root: $coord lies outside the gcell grid"
}

# a guide over gcell columns c0..c1 and rows r0..r1
proc add_guide {net layer via c0 c1 r0 r1 xs ys term} {
  set tech [ord::get_db_tech]
  set box [odb::Rect]
  $box init [lindex $xs [expr {min($c0, $c1)}]] [lindex $ys [expr {min($r0, $r1)}]] \
    [lindex $xs [expr {max($c0, $c1) + 1}]] [lindex $ys [expr {max($r0, $r1) + 1}]]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

proc root_guides {net} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] != 1} {
    error "ECO clock root: [$net getName] needs one driver and one load for its guides"
  }
  lassign [$driver getAvgXY] ok dx dy
  lassign [[lindex $loads 0] getAvgXY] ok lx ly
  set cd [gcell_of $dx $xs]
  set rd [gcell_of $dy $ys]
  set cl [gcell_of $lx $xs]
  set rl [gcell_of $ly $ys]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set layers {M1 M2 M3 M4 M5 M6 M7}
  for {set k 0} {$k < 6} {incr k} {
    set lower [lindex $layers $k]
    set upper [lindex $layers [expr {$k + 1}]]
    add_guide $net $lower $upper [expr {$cd - 1}] [expr {$cd + 1}] [expr {$rd - 1}] [expr {$rd + 1}] \
      $xs $ys [expr {$k == 0}]
    add_guide $net $lower $upper [expr {$cl - 1}] [expr {$cl + 1}] [expr {$rl - 1}] [expr {$rl + 1}] \
      $xs $ys [expr {$k == 0}]
  }
  if {$cd != $cl} {
    add_guide $net M6 M6 $cd $cl $rd $rd $xs $ys 0
    add_guide $net M6 M7 $cl $cl $rd $rd $xs $ys 0
  }
  add_guide $net M7 M7 [expr {$cl - 1}] [expr {$cl + 1}] $rd $rl $xs $ys 0
  utl::report [format "ECO clock root: %s guided from gcell (%d, %d) to (%d, %d) on M7, %d guides" \
    [$net getName] $cd $rd $cl $rl [llength [$net getGuides]]]
}

proc guide_root_nets {command_string code result operation} {
  if {![string match "*-end_incremental*" $command_string]} {
    return
  }
  set block [ord::get_db_block]
  foreach name $::root_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      error "ECO clock root: $name still has its wire at the end of the global route"
    }
    root_guides $net
  }
}

# The rerouted root nets' wire length on each layer, read from the routed database. The
# decoder's opcodes: 0 path, 1 junction, 2 short, 4 and 5 points, 12 the end.
proc report_root_wires {args} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach name $::root_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      error "ECO clock root: $name has no wire after routing"
    }
    set lengths [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
      switch -- $op {
        0 - 1 - 2 { set previous {} ; if {$op == 1} { set previous [lrange [$decoder getPoint] 0 1] } }
        4 - 5 {
          set point [lrange [$decoder getPoint] 0 1]
          if {$previous ne ""} {
            set layer [[$decoder getLayer] getName]
            set d [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
            dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $d : $d}]
          }
          set previous $point
        }
      }
    }
    set text {}
    foreach layer [lsort [dict keys $lengths]] {
      lappend text [format "%s %.1f um" $layer [dict get $lengths $layer]]
    }
    utl::report "ECO clock root: $name routed on [join $text {, }]"
  }
}

trace add execution global_route enter set_eco_layers
trace add execution global_route leave guide_root_nets
trace add execution detailed_placement enter root_repairs
trace add execution write_db enter report_root_wires
source [file join [file dirname [info script]] .. common eco_route.tcl]
