# Deliberately broken grid for scripts/ir_drop.tcl, which must fail on VDD: over the west half
# of the die every VDD strap on M5 in the slice, or on M7 at the top, keeps only its topmost via
# to the layer above.

set block [ord::get_db_block]
set half [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set below [expr {[$block getName] eq "sch_slice" ? "M5" : "M7"}]

# Each strap keeps one via, so the grid stays connected and the strap carries its whole current
# along its length to that via. Removing them all leaves the slice's SRAM straps open, and psm
# then gives no figure at all.
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq $below && [$box xMax] < $half} {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set vias {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      continue
    }
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    if {[[$via getBottomLayer] getName] ne $below} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        dict lappend vias $index [list $y $box]
        break
      }
      incr index
    }
  }
}

set removed 0
dict for {index strap_vias} $vias {
  foreach via [lrange [lsort -real -decreasing -index 0 $strap_vias] 1 end] {
    odb::dbSBox_destroy [lindex $via 1]
    incr removed
  }
}
puts "ir_drop_broken: $removed VDD vias above $below removed over the west half, [dict size $vias] straps keep one each"
