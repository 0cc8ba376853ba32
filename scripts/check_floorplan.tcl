# Floorplan, Vt and scan targets of either level's database and its flow settings

proc results_path {name} {
  return [expr {[file pathtype $name] eq "absolute" ? $name : [file join $::env(RESULTS_DIR) $name]}]
}

set failed 0
proc verdict {item pass detail} {
  upvar #0 failed failed
  puts [format "%-5s %s: %s" [expr {$pass ? "PASS" : "FAIL"}] $item $detail]
  if {!$pass} {
    incr failed
  }
}

set odb_path [results_path $::env(CHECK_ODB)]
if {![file readable $odb_path]} {
  error "check_floorplan: no database $odb_path"
}
read_db $odb_path
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set level [$block getName]
if {$level ni {sch_slice lucuma_sch}} {
  error "check_floorplan: unknown design $level"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: $level from $odb_path"

proc um {value} {
  upvar #0 dbu dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
  }
}

# utilization: cells and SRAM footprints over the core, 52 % at the first placement
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set core [$block getCoreArea]
  return [expr {$area / ([$core dx] * double([$core dy]))}]
}

if {$level eq "sch_slice"} {
  set placed_block $block
  set source "this database"
  if {[info exists ::env(CHECK_PLACED_ODB)] && $::env(CHECK_PLACED_ODB) ne ""} {
    set placed_path [results_path $::env(CHECK_PLACED_ODB)]
    set placed_block ""
    set source [file tail $placed_path]
    if {[file readable $placed_path]} {
      set placed_db [odb::dbDatabase_create]
      odb::read_db $placed_db $placed_path
      set placed_block [[$placed_db getChip] getBlock]
    }
  }
  if {$placed_block eq ""} {
    verdict utilization 0 "no first placement to measure: $placed_path"
  } else {
    set value [utilization $placed_block]
    verdict utilization [expr {abs($value - 0.52) <= 0.02}] \
      [format "%.1f %% of the core in %s (target 52 %% within 2 points)" [expr {100 * $value}] $source]
  }
}

# keep-outs: a halo round every SRAM, with no rows under it
if {$level eq "sch_slice"} {
  set missing {}
  foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $dbu} {
      lappend missing [$inst getName]
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
        lappend missing "[$inst getName] (row [$row getName])"
        break
      }
    }
  }
  verdict keep-outs [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "no halo of 1 um or rows inside it: [lrange $missing 0 3]" : "[llength $macros] SRAMs with halos of 1 um or more, rows cut"}]
}

# slice rows, band, channels and margins of the top
# The lower row stands R0 and the upper row MX, so that every slice's spine edge and clock pin
# face the band. The sizes are the plan's, and channels are at most 12 um by the specification.
if {$level eq "lucuma_sch"} {
  set plan {band 37.26 channel 6.10 south 12.15 north 12.15 west 7.34 east 7.40}
  set tolerance 0.05
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set lower {}
  set upper {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "sch_slice"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $middle} {
      lappend lower [list [$box xMin] $inst]
    } else {
      lappend upper [list [$box xMin] $inst]
    }
  }
  set lower [lmap entry [lsort -integer -index 0 $lower] {lindex $entry 1}]
  set upper [lmap entry [lsort -integer -index 0 $upper] {lindex $entry 1}]
  if {[llength $lower] != 3 || [llength $upper] != 3} {
    verdict "slice rows" 0 "[llength $lower] slices below the middle and [llength $upper] above, not three each"
  } else {
    set band_bottom [tcl::mathfunc::max {*}[lmap inst $lower {[$inst getBBox] yMax}]]
    set band_top [tcl::mathfunc::min {*}[lmap inst $upper {[$inst getBBox] yMin}]]
    set all [concat $lower $upper]
    dict set measured band [expr {$band_top - $band_bottom}]
    dict set measured south [expr {[tcl::mathfunc::min {*}[lmap inst $lower {[$inst getBBox] yMin}]] - [$die yMin]}]
    dict set measured north [expr {[$die yMax] - [tcl::mathfunc::max {*}[lmap inst $upper {[$inst getBBox] yMax}]]}]
    dict set measured west [expr {[tcl::mathfunc::min {*}[lmap inst $all {[$inst getBBox] xMin}]] - [$die xMin]}]
    dict set measured east [expr {[$die xMax] - [tcl::mathfunc::max {*}[lmap inst $all {[$inst getBBox] xMax}]]}]
    set channels {}
    foreach row [list $lower $upper] {
      foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        lappend channels [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
      }
    }

    set wrong {}
    foreach channel $channels {
      if {$channel > 12 * $dbu || abs($channel / double($dbu) - [dict get $plan channel]) > $tolerance} {
        lappend wrong [um $channel]
      }
    }
    verdict channels [expr {[llength $wrong] == 0}] \
      "[join [lmap channel $channels {um $channel}] {, }] um (plan [dict get $plan channel], at most 12)"
    set wrong {}
    foreach name {band south north west east} {
      if {abs([dict get $measured $name] / double($dbu) - [dict get $plan $name]) > $tolerance} {
        lappend wrong $name
      }
    }
    verdict "band and margins" [expr {[llength $wrong] == 0}] [format \
      "band %s um, margins %s south and %s north, strips %s west and %s east (plan %s, %s, %s, %s, %s)%s" \
      [um [dict get $measured band]] [um [dict get $measured south]] [um [dict get $measured north]] \
      [um [dict get $measured west]] [um [dict get $measured east]] [dict get $plan band] [dict get $plan south] \
      [dict get $plan north] [dict get $plan west] [dict get $plan east] \
      [expr {[llength $wrong] ? "; off the plan: $wrong" : ""}]]

    set wrong {}
    foreach inst $all {
      set orientation [expr {$inst in $lower ? "R0" : "MX"}]
      set clock [[$inst findITerm clk] getBBox]
      set y [expr {([$clock yMin] + [$clock yMax]) / 2}]
      if {[$inst getOrient] ne $orientation} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      } elseif {$y < $band_bottom - $dbu || $y > $band_top + $dbu} {
        lappend wrong "[$inst getName] clk at y [um $y]"
      }
    }
    verdict "macro orientation" [expr {[llength $wrong] == 0}] \
      [expr {[llength $wrong] ? "clock pins away from the band: $wrong" : "lower row R0, upper row MX, all six clock pins on the band"}]
  }

  set aspect [expr {[$die dx] / double([$die dy])}]
  verdict "die aspect" [expr {abs($aspect - 2.0) <= 0.01}] \
    [format "%s x %s um, %.3f to 1 (target 2 to 1)" [um [$die dx]] [um [$die dy]] $aspect]
}

# pin sides
# Slice: spine edge north, far edge south, supplies on M6. Top: updates west, crossbar and
# credit returns east, ring and scan north, clock and reset west at the band, supplies on M9.
if {$level eq "sch_slice"} {
  set sides {north {clk rst_n slot_in nom_in nom_out gnt_in gnt_out room_in cfg_* scan_*} south {occ_in fin_out}}
  set supply_layer M6
} else {
  set sides {west {occ_update clk rst_n} east {xbar_cfg xbar_slot egr_credit}
    north {ring_clk ring_rst_n ring_in_* ring_out_* scan_*}}
  set supply_layer M9
}
set wrong {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
    continue
  }
  set base [regsub {\[\d+\]$} $name ""]
  set edge ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        set edge $side
      }
    }
  }
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend wrong "$name unplaced"
  } elseif {$edge eq ""} {
    lappend wrong "$name belongs to no edge"
  } elseif {($edge eq "north" && [$box yMax] != [$die yMax]) || ($edge eq "south" && [$box yMin] != [$die yMin]) \
    || ($edge eq "west" && [$box xMin] != [$die xMin]) || ($edge eq "east" && [$box xMax] != [$die xMax])} {
    lappend wrong "$name off the $edge edge"
  } elseif {$level eq "lucuma_sch" && $base in {clk rst_n} && [info exists band_bottom] \
    && ([$box yMin] < $band_bottom || [$box yMax] > $band_top)} {
    lappend wrong "$name outside the band"
  }
}
set supply_layers [lsort -unique $supply_layers]
if {$supply_layers ne $supply_layer} {
  lappend wrong "supply pins on [expr {[llength $supply_layers] ? $supply_layers : "no layer"}]"
}
verdict "pin sides" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "[llength $wrong] wrong: [lrange $wrong 0 4]" : "[join [dict keys $sides] {, }] as planned, supplies on $supply_layer"}]

# macro orientation of the slice: the edge that carries an SRAM's pins faces logic, not another
# SRAM or the core's edge
if {$level eq "sch_slice"} {
  set depth [expr {round(4.0 * $dbu)}]
  set blind {}
  foreach inst $macros {
    set box [$inst getBBox]
    set pin_boxes {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set pin [$iterm getBBox]
        lappend pin_boxes [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
      }
    }
    set pins_left [tcl::mathfunc::min {*}[lmap pin $pin_boxes {lindex $pin 0}]]
    set pins_right [tcl::mathfunc::max {*}[lmap pin $pin_boxes {lindex $pin 2}]]
    set pins_bottom [tcl::mathfunc::min {*}[lmap pin $pin_boxes {lindex $pin 1}]]
    set pins_top [tcl::mathfunc::max {*}[lmap pin $pin_boxes {lindex $pin 3}]]
    set halo [$inst getHalo]
    set reach [expr {$depth + ($halo eq "NULL" ? 0 : [$halo xMin])}]
    if {$pins_right - [$box xMin] < [$box xMax] - $pins_left} {
      set front [list [expr {[$box xMin] - $reach}] $pins_bottom [$box xMin] $pins_top]
    } else {
      set front [list [$box xMax] $pins_bottom [expr {[$box xMax] + $reach}] $pins_top]
    }
    lassign $front x0 y0 x1 y1
    set clear [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax]}]
    foreach other $macros {
      set second [$other getBBox]
      if {$other ne $inst && [$second xMin] < $x1 && $x0 < [$second xMax] && [$second yMin] < $y1 && $y0 < [$second yMax]} {
        set clear 0
      }
    }
    if {!$clear} {
      lappend blind "[$inst getName] ([$inst getOrient])"
    }
  }
  verdict "macro orientation" [expr {[llength $blind] == 0}] \
    [expr {[llength $blind] ? "pins face an SRAM or the core edge: $blind" : "the pins of all [llength $macros] SRAMs face logic"}]
}

# scan: every flop has a scan twin
set plain {}
set scan {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    lappend scan $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    lappend plain [$inst getName]
  }
}
verdict "scan flops" [expr {[llength $plain] == 0}] \
  "[llength $scan] SDFH, [llength $plain] others [lrange $plain 0 2]"

# scan chains
# The flow's chain order file beside the database lists each chain from scan_in to scan_out,
# and every link is checked in the database: a flop's SI must reach back to the previous
# flop's QN, or the first one's to scan_in, through buffers and inverters only, and scan_out
# to the last QN. Without the file the chains are traced from SI, which can't tell a stitched
# link from SI still sharing the D net, so a flop whose SI and D reach one driver counts as
# unstitched.
proc driver_of_net {net} {
  for {set hops 0} {$net ne "NULL" && $hops < 100} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net "NULL"
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  return ""
}

proc driver_through_buffers {iterm} {
  return [driver_of_net [$iterm getNet]]
}

proc scan_flop {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
  }
  return $inst
}

set required [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"}]
set order_file [file join [file dirname $odb_path] scan_chains.txt]
if {[file readable $order_file]} {
  set chains {}
  set outputs {}
  set channel [open $order_file]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [llength $line] < 5} {
      continue
    }
    lassign $line - - name scan_in scan_out
    dict lappend chains $scan_in $name
    dict set outputs $scan_in $scan_out
  }
  close $channel

  set problems {}
  set listed 0
  set broken {}
  dict for {scan_in names} $chains {
    incr listed [llength $names]
    set previous [$block findBTerm $scan_in]
    foreach name $names {
      set inst [scan_flop $block $name]
      if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
        lappend broken "$name missing"
        set previous ""
        continue
      }
      if {$previous eq "" || [driver_through_buffers [$inst findITerm SI]] ne $previous} {
        lappend broken "$scan_in at $name"
      }
      set previous [$inst findITerm QN]
    }
    set scan_out [$block findBTerm [dict get $outputs $scan_in]]
    if {$scan_out eq "NULL" || $previous eq "" || [driver_of_net [$scan_out getNet]] ne $previous} {
      lappend broken "[dict get $outputs $scan_in] not from the last flop"
    }
  }
  if {[llength $broken] > 0} {
    lappend problems "[llength $broken] links not in the database, first [lindex $broken 0]"
  }
  if {$listed != [llength $scan]} {
    lappend problems "[llength $scan] scan flops in the database, $listed listed"
  }
  set lengths [lmap names [dict values $chains] {llength $names}]
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  verdict "scan chains" [expr {[dict size $chains] > 0 && $longest <= 300 && [llength $problems] == 0}] \
    "[dict size $chains] chains of [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}] to $longest flops (at most 300) in scan_chains.txt; [expr {[llength $problems] ? [join $problems {; }] : "every link found in the database"}]"
} else {
  set next {}
  set heads {}
  set forks {}
  foreach inst $scan {
    set source [driver_through_buffers [$inst findITerm SI]]
    if {$source eq "" || $source eq [driver_through_buffers [$inst findITerm D]]} {
      continue
    }
    if {[string match *dbBTerm* $source]} {
      if {[string match scan_in* [$source getName]]} {
        dict lappend heads [$source getName] [$inst getName]
      }
    } elseif {[string match SDFH* [[[$source getInst] getMaster] getName]]} {
      if {[dict exists $next [[$source getInst] getName]]} {
        lappend forks [[$source getInst] getName]
      }
      dict set next [[$source getInst] getName] [$inst getName]
    }
  }
  if {[dict size $next] == 0 && [dict size $heads] == 0} {
    verdict "scan chains" [expr {!$required}] "not stitched: SI follows D on all [llength $scan] scan flops"
  } else {
    set problems {}
    set lengths {}
    set linked 0
    dict for {port firsts} $heads {
      if {[llength $firsts] > 1} {
        lappend problems "$port starts [llength $firsts] chains"
      }
      foreach head $firsts {
        set length 1
        for {set flop $head} {[dict exists $next $flop] && $length <= [llength $scan]} {set flop [dict get $next $flop]} {
          incr length
        }
        lappend lengths $length
        incr linked $length
      }
    }
    if {[llength $forks] > 0} {
      lappend problems "[llength $forks] flops feed more than one SI, first [lindex $forks 0]"
    }
    if {$linked != [llength $scan]} {
      lappend problems "[expr {[llength $scan] - $linked}] scan flops on no chain from a scan_in port"
    }
    if {$required} {
      lappend problems "no scan_chains.txt beside the database"
    }
    set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
    verdict "scan chains" [expr {$longest <= 300 && [llength $problems] == 0}] \
      "[llength $lengths] chains traced, the longest $longest flops (at most 300)[expr {[llength $problems] ? "; [join $problems {; }]" : ""}]"
  }
}

# routing layers
# Slice signals on M2 to M6. Top signals up to M7, where they cross the slices, and M8 and M9
# for the supply alone. The flow's settings, the supply wires and any signal wire are read.
set highest [expr {$level eq "sch_slice" ? 6 : 7}]
set supply_highest [expr {$level eq "sch_slice" ? 6 : 9}]
set high {}
if {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] > $highest} {
  lappend high "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
}
if {[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] < 2} {
  lappend high "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER)"
}
set signal_layers {}
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $supply_highest : $highest}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend high "[$net getName] on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$supply || $wire eq "NULL"} {
    continue
  }
  incr routed
  # The decoder's opcodes: 0 to 2 start a path, 4 and 5 are points, 6 and 7 vias, 8 a patch
  # and 12 the end. A point after a point or a via ends a segment on the current layer.
  $decoder begin $wire
  set previous 0
  for {set opcode [$decoder next]} {$opcode != 12} {set opcode [$decoder next]} {
    if {($opcode in {4 5} && $previous in {4 5 6 7}) || $opcode == 8} {
      set layer [$decoder getLayer]
      dict incr signal_layers [$layer getName]
      if {[$layer getRoutingLevel] > $highest} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
    set previous $opcode
  }
}
set high [lsort -unique $high]
if {$routed} {
  set used [join [lmap {name count} [lsort -stride 2 -index 0 $signal_layers] {string cat $name " " $count}] {, }]
  set routing "$routed signal nets routed, segments by layer: $used"
} else {
  set routing "no signal routing yet, $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) set"
}
verdict "routing layers" [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? "too high: [lrange $high 0 4]" : "$routing; supply up to M$supply_highest"}]

# Vt mix: SLVT on 35 % of the cells at most
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
verdict "Vt mix" [expr {$share <= 35.0}] [format "SLVT %.1f %% of %d cells (at most 35 %%)" $share [llength $cells]]

if {$failed > 0} {
  error "check_floorplan: $level FAIL, $failed items failed"
}
puts "check_floorplan: $level PASS, all items passed"
