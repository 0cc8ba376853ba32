# Small layout picture of one database: cells and SRAMs, and with IMAGE_ROUTING=1 the signal
# and clock wires too (supply nets hidden)

read_db $::env(RESULTS_DIR)/$::env(IMAGE_ODB)

set routing [expr {[info exists ::env(IMAGE_ROUTING)] && $::env(IMAGE_ROUTING) == 1}]
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] [expr {$routing && [$layer getType] eq "ROUTING"}]]
  }
}
if {$routing} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}

# IMAGE_ONLY_NETS names a file of nets, one a line: the picture then shows only their wires,
# since every other signal net's wire is taken out in this session, which writes no database.
if {[info exists ::env(IMAGE_ONLY_NETS)] && $::env(IMAGE_ONLY_NETS) ne ""} {
  set channel [open $::env(IMAGE_ONLY_NETS)]
  set shown {}
  foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
      dict set shown $name 1
    }
  }
  close $channel
  set block [ord::get_db_block]
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[dict exists $shown [$net getName]]} {
      incr kept
    } else {
      odb::dbWire_destroy [$net getWire]
    }
  }
  dict for {name -} $shown {
    if {[$block findNet $name] eq "NULL"} {
      error "save_layout: no net $name to show"
    }
  }
  utl::report "save_layout: the wires of $kept of the [dict size $shown] nets named shown"
}

# Without the detailed view, cells this small are left out of a picture of this width.
save_image -width 520 {*}$options -display_option {{Misc/Detailed view} true} \
  $::env(IMAGE_FILE)
