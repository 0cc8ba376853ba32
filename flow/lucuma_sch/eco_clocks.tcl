# Third ECO round of the top: clock repairs on the extracted second round, then the round's
# usual repairs, legalization and incremental route (eco_route.tcl)

# The tree's region groups are equalized at the tree stage on placement estimates. After
# routing, the north-west margin's groups came 51 to 66 ps after the mean clock arrival at SS,
# and their port registers up to 68 ps, against 62.5. The two ring reset synchronizer flops
# sit by their pin at the north edge, 100 um from the leaf buffer that clocks them, and their
# clock pins saw 291 ps of slew against 60. The clock buffers of each late group take their
# SLVT twins, found on the extracted parasitics, which have the same footprint and pins and so
# need no new wires (4.6 ps a stage at SS, 1.3 at FF), and each clock sink farther than
# ECO_CLOCK_REACH from its driver gets a chain of repeaters. Both are made in the database
# after the round's repairs and just before legalization, as the limits step makes its own,
# because the resizer stops on a cell swapped behind it (EST-0104). The hold repair therefore
# does not see the swaps, which take at most 9 ps off a group's arrival at FF, and its margin
# is 4 ps above the second round's. eco_route.tcl is left as the first two rounds ran it, and
# these steps enter it through traces on its timing repair and its legalization.

set ::clock_late_ps $::env(ECO_CLOCK_LATE)
set ::clock_reach_um $::env(ECO_CLOCK_REACH)
set ::clock_step_um $::env(ECO_CLOCK_STEP)

# Late arrival at SS (the slowest corner's) of a clock pin, in ps
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] && [$inst findITerm A] ne "NULL"}]
}

# Register clock pins below a net, through buffers, and the buffers passed
proc clock_subtree {net} {
  set registers {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_is_buffer $inst]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
        lappend registers [$inst getName]/CLK
      }
    }
  }
  return [list $registers $buffers]
}

# Region groups
proc swap_late_regions {late} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set times {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend times [clock_arrival $pin]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  utl::report [format "ECO clocks: mean arrival at the top's clk registers %.1f ps" $mean]
  set swapped 0
  foreach head [$block getInsts] {
    set name [$head getName]
    if {![regexp {^clk_region_buffer_[0-9]+$} $name]} {
      continue
    }
    lassign [clock_subtree [[$head findITerm Y] getNet]] registers buffers
    if {[llength $registers] == 0} {
      continue
    }
    set sum 0.0
    foreach pin $registers {
      set sum [expr {$sum + [clock_arrival [get_pins $pin]]}]
    }
    set offset [expr {$sum / [llength $registers] - $mean}]
    if {$offset <= $late} {
      continue
    }
    set cells [concat [list $head] $buffers]
    foreach inst [$block getInsts] {
      if {[string match ${name}_region_delay_* [$inst getName]]} {
        lappend cells $inst
      }
    }
    set count 0
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      if {![regsub {_L$} $master {_SL} twin]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $twin]
      incr count
    }
    incr swapped $count
    utl::report [format "ECO clocks: %s, %d registers %.1f ps after the mean, %d buffers to SLVT" \
      $name [llength $registers] $offset $count]
  }
  utl::report "ECO clocks: $swapped clock buffers swapped"
}

# Clock sinks farther than the reach (um, Manhattan) from the driver of their net
proc far_clock_sinks {reach} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set names {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $reach} {
        lappend names [[$iterm getInst] getName]
      }
    }
  }
  puts "ECO clocks: [llength $names] clock sinks farther than $reach um from their driver: [join $names {, }]"
  return $names
}

# A chain of repeaters from the driver to the sinks' centre, one every step at most, the last
# at the centre, for each net's far sinks
proc repeat_clock_sinks {names step cell} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set groups [dict create]
  foreach name $names {
    set iterm [[$block findInst $name] findITerm CLK]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set index 0
  dict for {net_name sinks} $groups {
    set net [$block findNet $net_name]
    lassign [[$net getFirstOutput] getAvgXY] ok dx dy
    set sx 0.0
    set sy 0.0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set sx [expr {$sx / [llength $sinks]}]
    set sy [expr {$sy / [llength $sinks]}]
    set distance [expr {(abs($sx - $dx) + abs($sy - $dy)) / double($dbu)}]
    set count [expr {max(1, int(ceil($distance / $step)))}]
    set input $net
    for {set k 1} {$k <= $count} {incr k} {
      set x [expr {round($dx + ($sx - $dx) * $k / double($count))}]
      set y [expr {round($dy + ($sy - $dy) * $k / double($count))}]
      set buffer [odb::dbInst_create $block $master eco_clock_buf_$index]
      set output [odb::dbNet_create $block eco_clock_net_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input $output
      incr index
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $input
    }
    utl::report [format "ECO clocks: %d sinks of %s %.1f um from their driver, %d repeaters" \
      [llength $sinks] $net_name $distance $count]
  }
}

set ::clock_repairs_done 0

proc clock_repairs {args} {
  if {$::clock_repairs_done} {
    return
  }
  set ::clock_repairs_done 1
  swap_late_regions $::clock_late_ps
  repeat_clock_sinks [far_clock_sinks $::clock_reach_um] $::clock_step_um $::env(ECO_CLOCK_BUFFER)
}

# The limits step numbers its buffers from 1 in every round, and the second round's are
# still in the database.
proc skip_limit_buffer_names {args} {
  while {[[ord::get_db_block] findInst eco_limit_buf_[expr {$::limit_buffers + 1}]] ne "NULL"} {
    incr ::limit_buffers
  }
}

trace add execution repair_timing enter skip_limit_buffer_names
trace add execution detailed_placement enter clock_repairs
source [file join [file dirname [info script]] .. common eco_route.tcl]
