# Static IR drop of one level on VDD and VSS, at the workload's power with 1.5 mW for each SRAM

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach name {IR_ODB IR_SDC} {
  if {![file readable $::env($name)]} {
    error "ir_drop: $name is missing: $::env($name)"
  }
}
foreach name {IR_LIMIT_PCT IR_BUDGET_PCT IR_SRAM_MW} {
  if {![string is double -strict $::env($name)]} {
    error "ir_drop: $name is not a number: '$::env($name)'"
  }
}
read_db $::env(IR_ODB)
if {$::env(IR_CASE) ne ""} {
  source $::env(IR_CASE)
}
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set work $::env(IR_WORK)
file mkdir $work
file delete $work/result.txt $work/VDD.map $work/VSS.map

# parasitics and activity
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(IR_SPEF) ne ""} {
  if {![file readable $::env(IR_SPEF)]} {
    error "ir_drop: IR_SPEF is missing: $::env(IR_SPEF)"
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}
set_power_activity -input -activity $::env(IR_ACTIVITY)

# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021). We take
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# power of the cells and SRAMs
# The estimate from the activity above stands unless sign-off's power run of this level gives
# the cells' total, and then every cell is scaled to that total.
# psm adds a power given by set_pdnsim_inst_power to the instance's own Liberty power instead of
# replacing it, so each instance is given the difference between its target and its Liberty power.
# psm's own report then gives the sum of those differences as its total power.
set scene [lindex [sta::scenes] 0]
proc set_target_power {cell target} {
  set own [lindex [sta::instance_power $cell $::scene] 3]
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $cell] getName] -power [expr {$target - $own}]
}

# design_power gives four figures (internal, switching, leakage, total) for the whole design and
# then for each group: sequential, combinational, clock, macro and pad.
set power [sta::design_power $scene]
set cell_mw [expr {1e3 * ([lindex $power 3] - [lindex $power 19])}]
set scale ""
if {$::env(IR_CELL_MW) ne ""} {
  set scale [expr {$::env(IR_CELL_MW) / $cell_mw}]
  puts [format "ir_drop: cells %.2f mW from sign-off's power run (estimate %.2f mW)" $::env(IR_CELL_MW) $cell_mw]
  set cell_mw $::env(IR_CELL_MW)
} else {
  puts [format "ir_drop: cells %.2f mW estimated at an input activity of %s" $cell_mw $::env(IR_ACTIVITY)]
}

set srams {}
set slices {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[string match fakeram7_* $master]} {
    lappend srams $inst
    set_target_power $cell [expr {1e-3 * $::env(IR_SRAM_MW)}]
  } elseif {$master eq "sch_slice"} {
    lappend slices $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "ir_drop: no power figure for the block $master ([$inst getName])"
  } elseif {$scale ne ""} {
    set_target_power $cell [expr {$scale * [lindex [sta::instance_power $cell $scene] 3]}]
  }
}

# slices
# Each slice draws at the top what its own analysis drew through the vias under its M6 pins,
# point by point, from the slice's current map. Every pin strap stands in as an instance of its
# own, because psm joins all shapes of one pin through a common node. That node would tie the
# straps together and let the top's current cross the slice for free, where the slice's grid
# really carries it and its drop is counted in the slice's figure instead.
set slice_mw 0.0
set pin_insts {}
if {[llength $slices] > 0} {
  set slice_work $::env(IR_SLICE_WORK)
  foreach file {result.txt VDD.map VSS.map} {
    if {![file readable $slice_work/$file]} {
      error "ir_drop: the slice's analysis left no $slice_work/$file"
    }
  }
  set channel [open $slice_work/result.txt]
  while {[gets $channel line] >= 0} {
    if {[regexp {^drop_pct (\S+) (\S+)$} $line -> net value]} {
      dict set slice_drop $net $value
    }
  }
  close $channel

  foreach net {VDD VSS} {
    set points {}
    set channel [open $slice_work/$net.map]
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] x y current
      lappend points [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $current
    }
    close $channel
    dict set map $net $points
  }

  # pin straps of the slice
  set straps {}
  foreach mterm [[[lindex $slices 0] getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {![$box isVia]} {
          dict lappend straps $net [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach net {VDD VSS} {
    if {![dict exists $straps $net]} {
      error "ir_drop: the slice has no $net pin"
    }
    foreach {x y current} [dict get $map $net] {
      set inside 0
      foreach strap [dict get $straps $net] {
        lassign $strap layer x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        error "ir_drop: the slice's $net map has a point off its pins ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}] um)"
      }
    }
  }

  # load masters
  # An instance of a master made with the database calls alone crashes the timing network
  # (signal 11 in dbInst create), so the masters are read from a LEF written here.
  proc master_name {net width height} {
    return "ir_${net}_${width}x${height}"
  }
  set masters {}
  dict for {net net_straps} $straps {
    foreach strap $net_straps {
      lassign $strap layer x0 y0 x1 y1
      dict set masters [master_name $net [expr {$x1 - $x0}] [expr {$y1 - $y0}]] [list $net $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
    set side [[[$block getTech] findLayer $layer] getWidth]
    dict set point_master $net [master_name $net $side $side]
    dict set masters [master_name $net $side $side] [list $net $layer $side $side]
  }
  set channel [open $work/loads.lef w]
  puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  dict for {name master} $masters {
    lassign $master net layer width height
    set size [format "%.3f BY %.3f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
    set rect [format "0 0 %.3f %.3f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
    puts $channel "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $size ;"
    puts $channel "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr {$net eq "VSS" ? "GROUND" : "POWER"}] ;"
    puts $channel "    PORT\n      LAYER $layer ;\n        RECT $rect ;\n    END\n  END $net\nEND $name"
  }
  puts $channel "END LIBRARY"
  close $channel
  read_lef -library $work/loads.lef

  # A point of the slice in the top's coordinates
  proc slice_point {inst x y} {
    set box [$inst getBBox]
    switch [$inst getOrient] {
      R0 {list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]}
      MX {list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}]}
      MY {list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}]}
      R180 {list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]}
      default {error "ir_drop: [$inst getName] is placed [$inst getOrient]"}
    }
  }

  proc place_load {master name x0 y0 x1 y1 net power} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    dict set ::pin_insts $name 1
    $inst setLocation [expr {min($x0, $x1)}] [expr {min($y0, $y1)}]
    $inst setPlacementStatus FIRM
    [$inst findITerm $net] connect [$::block findNet $net]
    if {$power != 0.0} {
      set_pdnsim_inst_power -inst [$inst getName] -power $power
    }
  }

  # loads
  foreach inst $slices {
    foreach iterm [$inst getITerms] {
      set net [[$iterm getMTerm] getName]
      if {![dict exists $straps $net]} {
        continue
      }
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        error "ir_drop: [$inst getName]/$net is not on $net"
      }
      $iterm disconnect
      set index 0
      foreach strap [dict get $straps $net] {
        lassign $strap layer x0 y0 x1 y1
        place_load [master_name $net [expr {$x1 - $x0}] [expr {$y1 - $y0}]] [$inst getName]_${net}_strap_[incr index] \
          {*}[slice_point $inst $x0 $y0] {*}[slice_point $inst $x1 $y1] $net 0.0
      }
      set master [dict get $point_master $net]
      set side [[[ord::get_db] findMaster $master] getWidth]
      set index 0
      foreach {x y current} [dict get $map $net] {
        place_load $master [$inst getName]_${net}_via_[incr index] \
          {*}[slice_point $inst [expr {$x - $side / 2}] [expr {$y - $side / 2}]] \
          {*}[slice_point $inst [expr {$x + $side / 2}] [expr {$y + $side / 2}]] $net [expr {$current * $::env(VOLTAGE)}]
      }
    }
  }

  foreach net {VDD VSS} {
    set sum 0.0
    foreach {x y current} [dict get $map $net] {
      set sum [expr {$sum + $current}]
    }
    dict set slice_net_mw $net [expr {1e3 * $sum * $::env(VOLTAGE)}]
    puts [format "ir_drop: the slice's %s map draws %.2f mW over %d vias" $net [dict get $slice_net_mw $net] \
      [expr {[llength [dict get $map $net]] / 3}]]
  }
  set slice_mw [dict get $slice_net_mw VDD]
}
set total_mw [expr {$cell_mw + [llength $srams] * $::env(IR_SRAM_MW) + [llength $slices] * $slice_mw}]
puts [format "ir_drop: %s draws %.2f mW: cells %.2f, %d SRAMs at %s%s" $level $total_mw $cell_mw \
  [llength $srams] $::env(IR_SRAM_MW) [expr {[llength $slices] > 0 ? \
  [format ", %d slices at %.2f" [llength $slices] $slice_mw] : ""}]]

# sources
# The slice is fed at its M6 supply pins. The top is fed where the bumps land on its M9 straps:
# for each rail an array of IR_BUMP_SIZE um bumps at IR_BUMP_PITCH um, centred on the die, and
# the VSS array half a pitch off the VDD array in both directions.
proc bump_file {net shift path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch [expr {round($::env(IR_BUMP_PITCH) * $dbu)}]
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "ir_drop: $net has no M9 straps for the bumps"
  }
  set x_first [expr {([$die xMin] + [$die xMax]) / 2 + $shift}]
  set x_first [expr {$x_first - (($x_first - [$die xMin]) / $pitch) * $pitch}]
  set y_first [expr {([$die yMin] + [$die yMax]) / 2 + $shift}]
  set y_first [expr {$y_first - (($y_first - [$die yMin]) / $pitch) * $pitch}]
  set channel [open $path w]
  set count 0
  for {set y $y_first} {$y < [$die yMax]} {incr y $pitch} {
    for {set x $x_first} {$x < [$die xMax]} {incr x $pitch} {
      set nearest ""
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$y < $y0 || $y > $y1} {
          continue
        }
        set center [expr {($x0 + $x1) / 2}]
        if {$nearest eq "" || abs($center - $x) < abs($nearest - $x)} {
          set nearest $center
        }
      }
      if {$nearest ne ""} {
        puts $channel [format "%.3f,%.3f,%s,%s" [expr {double($nearest) / $dbu}] [expr {double($y) / $dbu}] \
          $::env(IR_BUMP_SIZE) [expr {$net eq "VSS" ? 0.0 : $::env(VOLTAGE)}]]
        incr count
      }
    }
  }
  close $channel
  return $count
}

# IR_BUMP_PITCH 0 feeds the whole length of the M9 straps instead, as sign-off does by default.
set source_options {}
if {[llength $slices] > 0 && $::env(IR_BUMP_PITCH) > 0} {
  set pitch [expr {round($::env(IR_BUMP_PITCH) * $dbu)}]
  foreach net {VDD VSS} shift [list 0 [expr {$pitch / 2}]] {
    set count [bump_file $net $shift $work/$net.vsrc]
    puts "ir_drop: $count bumps of $::env(IR_BUMP_SIZE) um at $::env(IR_BUMP_PITCH) um on the M9 straps of $net"
    dict set source_options $net [list -vsrc $work/$net.vsrc]
  }
}

# current map of a block
# The current that leaves the pin layer through each via below it, from psm's currents in every
# branch. At the top the slice draws these currents at its pins.
proc write_map {net em_file map_file total_mw} {
  set layer ""
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
      }
    }
  }
  if {$layer eq ""} {
    error "ir_drop: $net has no pins for a current map"
  }
  set channel [open $em_file]
  gets $channel
  set points {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    if {($layer0 eq $layer) == ($layer1 eq $layer)} {
      continue
    }
    set point [expr {$layer0 eq $layer ? "$x0,$y0" : "$x1,$y1"}]
    if {![dict exists $points $point]} {
      dict set points $point 0.0
    }
    dict set points $point [expr {[dict get $points $point] + $current}]
  }
  close $channel

  set sum 0.0
  set channel [open $map_file w]
  dict for {point current} $points {
    puts $channel [format "%s,%.6e" $point $current]
    set sum [expr {$sum + $current}]
  }
  close $channel
  set map_mw [expr {1e3 * $sum * $::env(VOLTAGE)}]
  puts [format "ir_drop: %s map of %d vias on %s carries %.3f mW of %.3f mW" $net [dict size $points] $layer $map_mw $total_mw]

  # Current that turns back up through a via would be counted twice.
  if {abs($map_mw - $total_mw) > 0.01 * $total_mw} {
    error "ir_drop: the $net map carries [format %.3f $map_mw] mW, not the [format %.3f $total_mw] mW drawn"
  }
}

# analysis
# The worst terminal comes from the voltage of every instance's supply pin. At the top the worst
# of the slices' loads is the drop at their pins.
set failed 0
set rows {}
set drops {}
foreach net {VDD VSS} supply [list $::env(VOLTAGE) 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $supply
  set options [expr {[dict exists $source_options $net] ? [dict get $source_options $net] : {}}]
  if {[llength $slices] == 0} {
    lappend options -enable_em -em_outfile $work/$net.em.csv
  }

  # A grid that psm finds open gives no figure, and the rail fails.
  if {[catch {analyze_power_grid -net $net {*}$options -voltage_file $work/$net.voltage.csv \
    -error_file $work/$net.errors} message]} {
    incr failed
    set row [format "FAIL %s %-10s no analysis: %s (shapes in %s)" $net $level $message $work/$net.errors]
    puts "ir_drop: $row"
    lappend rows $row
    continue
  }
  if {[llength $slices] == 0} {
    write_map $net $work/$net.em.csv $work/$net.map $total_mw
  }

  set worst ""
  set worst_pin ""
  set channel [open $work/$net.voltage.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst - layer x y voltage
    set drop [expr {$net eq "VSS" ? $voltage : $::env(VOLTAGE) - $voltage}]
    set inst [string map {\\ {}} $inst]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $inst $x $y]
    }
    if {[dict exists $pin_insts $inst] && ($worst_pin eq "" || $drop > [lindex $worst_pin 0])} {
      set worst_pin [list $drop $inst $x $y]
    }
  }
  close $channel
  if {$worst eq ""} {
    error "ir_drop: $net has no instance voltages"
  }
  lassign $worst drop inst x y
  set percent [expr {100.0 * $drop / $::env(VOLTAGE)}]
  dict set drops $net $percent
  set pass [expr {$percent <= $::env(IR_LIMIT_PCT)}]
  if {!$pass} {
    incr failed
  }
  set row [format "%-4s %s %-10s %6.2f mV %5.2f %% (limit %s %%) at %s (%s, %s um)" [expr {$pass ? "PASS" : "FAIL"}] \
    $net $level [expr {1e3 * $drop}] $percent $::env(IR_LIMIT_PCT) $inst $x $y]
  puts "ir_drop: $row"
  lappend rows $row

  # both levels
  # The slice's worst is added to the top's worst anywhere, not only at the slices' pins.
  if {[llength $slices] > 0} {
    lassign $worst_pin pin_drop pin_inst pin_x pin_y
    puts [format "ir_drop: %s at the slices' pins %.2f mV %.2f %% at %s (%s, %s um)" $net [expr {1e3 * $pin_drop}] \
      [expr {100.0 * $pin_drop / $::env(VOLTAGE)}] $pin_inst $pin_x $pin_y]
    if {![dict exists $slice_drop $net]} {
      error "ir_drop: the slice's result gives no drop on $net"
    }
    set sum [expr {$percent + [dict get $slice_drop $net]}]
    set pass [expr {$sum <= $::env(IR_BUDGET_PCT)}]
    if {!$pass} {
      incr failed
    }
    set row [format "%-4s %s %-10s %5.2f %% at the top + %5.2f %% in the slice = %5.2f %% (limit %s %%)" \
      [expr {$pass ? "PASS" : "FAIL"}] $net levels $percent [dict get $slice_drop $net] $sum $::env(IR_BUDGET_PCT)]
    puts "ir_drop: $row"
    lappend rows $row
  }
}

set channel [open $work/result.txt w]
puts $channel [format "power_mw %.3f" $total_mw]
dict for {net percent} $drops {
  puts $channel [format "drop_pct %s %.4f" $net $percent]
}
foreach row $rows {
  puts $channel $row
}
close $channel
if {$failed > 0} {
  error "ir_drop: $level FAIL on $failed of [llength $rows] items"
}
puts "ir_drop: $level PASS"
