# Wires of an ECO's routed nets, as eco_held_route.tcl wrote them, into the ECO database

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Released neighbours still have their base wires here, which the routed ones replace.
set released {}
if {[file exists $::env(ECO_RELEASED_NETS)]} {
  set channel [open $::env(ECO_RELEASED_NETS)]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
      dict set released $name 1
    }
  }
  close $channel
}

set channel [open $::env(ECO_ROUTED_WIRES)]
set loaded 0
set replaced 0
while {[gets $channel line] >= 0} {
  lassign $line name ops
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_wire_load: no net $name in the ECO database"
  }
  if {[$net getWire] ne "NULL"} {
    if {![dict exists $released $name]} {
      error "eco_wire_load: net $name has wires already"
    }
    odb::dbWire_destroy [$net getWire]
    incr replaced
  }
  build_wire $net $ops
  if {[wire_ops $net] ne $ops} {
    error "eco_wire_load: the wire of $name reads back otherwise than the file gives it"
  }
  incr loaded
}
close $channel
if {$replaced != [dict size $released]} {
  error "eco_wire_load: [dict size $released] neighbours released, $replaced of them routed again"
}

# Every net with pins on two or more cells must have wires now.
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  error "eco_wire_load: [llength $open] nets without wires: [lrange $open 0 9]"
}
utl::report "ECO: wires of $loaded nets loaded ($replaced released neighbours), every net routed"

# spacing to held wires
# The held-wire route sees held nets as special wires, and the router checks neither corner nor
# end-of-line spacing against those. With every net a signal net again, the router's own checker
# reads the whole die: a held signal net in a violation with a routed one is released for the
# next round, and the stage stops with the count of violations that touch a routed net.
if {[info exists ::env(ECO_CHECK_DRC)] && $::env(ECO_CHECK_DRC) ne ""} {
  set changed $released
  set channel [open $::env(ECO_CHANGED_NETS)]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
      dict set changed $name 1
    }
  }
  close $channel
  # The check covers the routed nets' extent and 2 um round it, so that no routed wire meets the
  # edge of the checked area. The whole die took 42 GB.
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set area {}
  dict for {name -} $changed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - - x y
        set corners [list $x $y $x $y]
      } else {
        set corners [lrange $shape 1 4]
      }
      if {$area eq ""} {
        set area $corners
      } else {
        set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] \
          [expr {min([lindex $area 1], [lindex $corners 1])}] \
          [expr {max([lindex $area 2], [lindex $corners 2])}] \
          [expr {max([lindex $area 3], [lindex $corners 3])}]]
      }
    }
  }
  if {$area ne ""} {
    set area [list [expr {[lindex $area 0] - $margin}] [expr {[lindex $area 1] - $margin}] \
      [expr {[lindex $area 2] + $margin}] [expr {[lindex $area 3] + $margin}]]
  }
  if {$area eq ""} {
    error "eco_wire_load: no routed net has wires to check"
  }
  utl::report "ECO check: the checker reads ([join [lmap value $area {format %.2f [expr {double($value) / [$block getDbUnitsPerMicron]}]}] {, }]) um"
  drt::check_drc -box $area -output_file $::env(ECO_CHECK_DRC)
  set next $released
  if {[file exists $::env(ECO_RELEASE_NEXT)]} {
    set channel [open $::env(ECO_RELEASE_NEXT)]
    foreach name [split [string trim [read $channel]] \n] {
      if {$name ne ""} {
        dict set next $name 1
      }
    }
    close $channel
  }
  set routed_violations 0
  set stuck 0
  set held_only 0
  set own 0
  set blocking {}
  set channel [open $::env(ECO_CHECK_DRC)]
  set entries 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      incr entries
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set routed 0
    set neighbours {}
    set fixed 0
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.*)$} $source -> name]} {
        set fixed 1
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco_wire_load: the checker names net $name, which the database does not have"
      }
      if {[dict exists $changed $name]} {
        set routed 1
      } elseif {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
        set fixed 1
      } else {
        lappend neighbours $name
      }
    }
    if {!$routed} {
      incr held_only
      continue
    }
    # A violation within one routed net alone is counted apart: the held-wire route saw none of
    # these, and the next round routes that net again in any case.
    if {[llength [regexp -all -inline {\S+} $sources]] == 1} {
      incr own
      continue
    }
    incr routed_violations
    if {[llength $neighbours] > 0} {
      foreach name $neighbours {
        dict set blocking $name 1
        dict set next $name 1
      }
    } else {
      incr stuck
    }
  }
  close $channel
  set sources [exec grep -c {^\s*srcs:} $::env(ECO_CHECK_DRC)]
  if {$sources != $entries} {
    error "eco_wire_load: $entries violations in the checker's report, $sources with their sources"
  }
  set channel [open $::env(ECO_RELEASE_NEXT) w]
  puts $channel [join [lsort [dict keys $next]] \n]
  close $channel
  set channel [open $::env(ECO_CHECK_STATUS) w]
  puts $channel "violations $routed_violations released [dict size $released] blocking [dict size $blocking]\
    stuck $stuck own $own held_only $held_only"
  close $channel
  utl::report "ECO check: $entries violations in the area, $routed_violations of them between a routed\
    net and another shape ([dict size $blocking] held neighbours to release, $stuck against routed\
    nets, fixed shapes or clock and supply nets), $own within one routed net, $held_only between\
    held nets alone"
}

# antennas
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt]
utl::report "ECO: $antennas nets with antenna violations"

write_db $::env(ECO_OUTPUT)
