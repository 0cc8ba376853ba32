# Routing of a metal-only ECO: the changed nets are routed, every other wire is held as it is

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_procs.tcl]

# The ECO database is read from its DEF in a session of its own, so that the held nets can be
# made special without touching the database that the wires go back into.
read_lef $::env(TECH_LEF)
foreach lef [list {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]

proc read_names {file} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not -exact $names ""]
}

set changed {}
foreach name [read_names $::env(ECO_CHANGED_NETS)] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco_held_route: no net $name in the ECO database"
  }
  dict set changed $name 1
}

# Neighbours released by an earlier round are signal nets here, routed with the changed nets.
set released {}
foreach name [read_names $::env(ECO_RELEASED_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco_held_route: released net $name is not a signal net of the ECO database"
  }
  dict set released $name 1
  dict set changed $name 1
}

# From the second round on, the changed nets and the neighbours released before start from the
# wires of the round before, and a neighbour released by that round from its own base wires. The
# router keeps wires that break no rule, so each round only repairs what the last left.
set started 0
if {[info exists ::env(ECO_START_WIRES)] && [file exists $::env(ECO_START_WIRES)]} {
  set channel [open $::env(ECO_START_WIRES)]
  while {[gets $channel line] >= 0} {
    lassign $line name ops
    if {![dict exists $changed $name]} {
      error "eco_held_route: the start wires hold $name, which is neither changed nor released"
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    build_wire $net $ops
    incr started
  }
  close $channel
}

# held nets
# Every other net becomes special, with its wire shapes as special wires, so that the router
# routes none of them and treats their metal as fixed.
proc hold_net {net} {
  if {[$net getWire] ne "NULL"} {
    set tech [ord::get_db_tech]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape layer x0 y0 x1 y1
        odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
}

set held {}
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unrouted [$net getName]
  }
  hold_net $net
  dict set held [$net getName] 1
}
utl::report "ECO route: [dict size $held] nets held, [dict size $changed] to route\
  ([dict size $released] of them released neighbours, $started starting from the last round's wires)"
if {[llength $unrouted] > 0} {
  utl::report "ECO route: warning, [llength $unrouted] held nets had no wires: [lrange $unrouted 0 9]"
}

# routing
source $::env(PLATFORM_DIR)/fastroute.tcl
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
# The global router gives no guides to a net that has wires, so the routed nets' wires stand
# aside while it runs.
set start_ops {}
dict for {name -} $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    dict set start_ops $name [wire_ops $net]
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_held.rpt
dict for {name ops} $start_ops {
  build_wire [$block findNet $name] $ops
}

set drc_report $::env(ECO_ROUTE_DRC)
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]
set kept 0
dict for {name ops} $start_ops {
  if {[wire_ops [$block findNet $name]] eq $ops} {
    incr kept
  }
}
utl::report "ECO route: $violations routing violations; $kept of the [dict size $start_ops] nets that\
  started with wires kept them"

set open {}
dict for {name -} $changed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend open $name
  }
}
if {[llength $open] > 0} {
  error "eco_held_route: [llength $open] changed nets without wires: [lrange $open 0 9]"
}

# neighbours to release
# A held signal net in a violation with a routed net is released for the next round. Clock and
# supply nets, and violations between held nets alone, are only counted.
set blocking {}
set stuck 0
if {$violations > 0} {
  set channel [open $drc_report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set routed 0
    set neighbours {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.*)$} $source -> name]} {
        continue
      }
      if {[dict exists $changed $name]} {
        set routed 1
      } elseif {[dict exists $held $name] && [[$block findNet $name] getSigType] ne "CLOCK"} {
        lappend neighbours $name
      }
    }
    if {$routed && [llength $neighbours] > 0} {
      foreach name $neighbours {
        dict set blocking $name 1
      }
    } else {
      incr stuck
    }
  }
  close $channel
}
set channel [open $::env(ECO_RELEASE_NEXT) w]
puts $channel [join [lsort [concat [dict keys $released] [dict keys $blocking]]] \n]
close $channel
utl::report "ECO route: [dict size $blocking] held neighbours in violations with routed nets,\
  $stuck violations without one"

# wires
# The routed nets' wires go to a file, and eco_wire_load.tcl puts them into the ECO database,
# whose other nets keep their wires as they were.
set channel [open $::env(ECO_ROUTED_WIRES) w]
dict for {name -} $changed {
  puts $channel [list $name [wire_ops [$block findNet $name]]]
}
close $channel
set channel [open $::env(ECO_ROUTE_STATUS) w]
puts $channel "violations $violations released [dict size $released] blocking [dict size $blocking]"
close $channel
utl::report "ECO route: wires of [dict size $changed] nets written"
