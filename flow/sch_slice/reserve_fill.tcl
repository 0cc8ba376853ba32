# Fill under the spare-cell reserve after routing, and a check that every SRAM's grid reaches
# the core grid

source $::env(SCRIPTS_DIR)/util.tcl
set input [expr {[info exists ::env(RESERVE_FILL_INPUT)] ? $::env(RESERVE_FILL_INPUT) : "$::env(RESULTS_DIR)/6_1_fill.odb"}]
set output [expr {[info exists ::env(RESERVE_FILL_OUTPUT)] ? $::env(RESERVE_FILL_OUTPUT) : "$::env(RESULTS_DIR)/6_1_fill.odb"}]
read_db $input
set block [ord::get_db_block]

# a deliberately broken case, for the check's own test
if {[info exists ::env(RESERVE_FILL_CASE)] && $::env(RESERVE_FILL_CASE) ne ""} {
  source $::env(RESERVE_FILL_CASE)
}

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
utl::report "Reserve fill: $reserve reserve blockages filled"

# In a stack the SRAM grids' halos once overlapped and clipped each other's M5 straps, and an
# SRAM whose M5 straps of one net crossed no M6 strap of that net was fed by nothing (PSM-0069).
# The floorplan now keeps the halo under half the stack gap, so each SRAM's grid must reach an
# M6 strap of each net by itself; a miss is a floorplan fault and stops the stage.
set unlinked {}
set checked 0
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
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
    set linked 0
    foreach strap $straps {
      lassign $strap y0 y1
      foreach rail $rails {
        if {[lindex $rail 0] < $y1 && [lindex $rail 1] > $y0} {
          set linked 1
        }
      }
    }
    incr checked
    if {!$linked} {
      lappend unlinked "[$inst getName] $net_name ([llength $straps] M5 straps)"
    }
  }
}
if {$checked == 0} {
  error "reserve_fill: no SRAM found to check"
}
if {[llength $unlinked] > 0} {
  error "reserve_fill: SRAM grids that reach no M6 strap of their net: [join $unlinked {, }]"
}
utl::report "Reserve fill: $checked SRAM supplies reach the core grid"
write_db $output
