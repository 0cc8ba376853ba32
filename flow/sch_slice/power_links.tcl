# Supply links of SRAMs in a stack, after routing

# In a stack the SRAM grids' halos overlap and clip each other's M5 straps. Where none of an
# SRAM's straps of one net reaches an M6 strap of that net, the SRAM is fed by nothing (PSM-0069
# in the final report). Each such strap is extended on its own track to the nearest M6 strap of
# its net above and below, where no signal wire or via on M5 is in the way, and gets a via there.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]

# fill under the spare-cell reserve
# The reserve's placement blockages kept the fill out, which left n-well islands between them
# with no tap (sign-off lvs, wells). Once routed they have done their work.
set reserve 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr reserve
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
utl::report "Power links: $reserve reserve blockages filled"
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {round(0.072 * $dbu)}]

# signal wires on M5
set def $::env(RESULTS_DIR)/power_links.def
write_def $def
set blocked {}
foreach line [split [exec python3 [file dirname [info script]]/m5_signals.py $def] \n] {
  if {[llength $line] == 4} {
    lappend blocked $line
  }
}
file delete $def
utl::report "Power links: [llength $blocked] signal shapes on M5"

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

set via56 ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via5_6_120_288_* [[$box getBlockVia] getName]]} {
      set via56 [$box getBlockVia]
    }
  }
}
if {$via56 eq ""} {
  error "power_links: no M5 to M6 via of the grid found"
}

set links 0
set unlinked {}
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} {
    continue
  }
  set bbox [$inst getBBox]
  foreach net_name {VDD VSS} {
    set straps {}
    set rails {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M6"} {
          lappend rails [list [$box yMin] [$box yMax]]
        } elseif {$layer eq "M5" && [$box xMin] >= [$bbox xMin] && [$box xMax] <= [$bbox xMax]
                  && [$box yMin] < [$bbox yMax] && [$box yMax] > [$bbox yMin]} {
          lappend straps [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set linked 0
    foreach strap $straps {
      lassign $strap - x0 y0 x1 y1
      foreach rail $rails {
        if {[lindex $rail 0] < $y1 && [lindex $rail 1] > $y0} {
          set linked 1
        }
      }
    }
    if {$linked} {
      continue
    }
    set added 0
    foreach strap $straps {
      lassign $strap swire x0 y0 x1 y1
      set below ""
      set above ""
      foreach rail $rails {
        lassign $rail r0 r1
        if {$r1 <= $y0} {
          set extension [list $x0 $r0 $x1 $y0]
        } elseif {$r0 >= $y1} {
          set extension [list $x0 $y1 $x1 $r1]
        } else {
          continue
        }
        set length [expr {[lindex $extension 3] - [lindex $extension 1]}]
        lassign $extension e0 f0 e1 f1
        set keepout [list [expr {$e0 - $spacing}] [expr {$f0 - $spacing}] [expr {$e1 + $spacing}] [expr {$f1 + $spacing}]]
        if {[overlaps $keepout $blocked]} {
          continue
        }
        set side [expr {$r1 <= $y0 ? "below" : "above"}]
        if {[set $side] eq "" || $length < [lindex [set $side] 0]} {
          set $side [list $length $extension $rail]
        }
      }
      # to the nearest M6 strap of the net on each side that is free
      foreach best [list $below $above] {
        if {$best eq ""} {
          continue
        }
        lassign $best - extension rail
        lassign $extension e0 f0 e1 f1
        lassign $rail r0 r1
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] $e0 $f0 $e1 $f1 STRIPE
        odb::dbSBox_create $swire $via56 [expr {($x0 + $x1) / 2}] [expr {($r0 + $r1) / 2}] STRIPE
        lappend blocked [list $e0 $f0 $e1 $f1]
        incr added
      }
    }
    if {$added == 0} {
      lappend unlinked "[$inst getName] $net_name"
    } else {
      utl::report "Power links: [$inst getName] $net_name, $added extensions of [llength $straps] straps to M6"
      incr links $added
    }
  }
}
if {[llength $unlinked] > 0} {
  error "power_links: no free track to link [join $unlinked {, }]"
}
utl::report "Power links: $links straps extended"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
