# Setup ECO on the routed slice

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. common slack.tcl]
read_db $::env(RESULTS_DIR)/6_final.odb
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] pre_global_route.tcl]
set_routing_layers -signal M2-M6 -clock M4-M6

set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_corner_slack "Before the ECO"

# repair
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [$inst getName]
  }
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# A routed database read afresh has no global routes, from which an incremental repair would
# estimate the nets it touches (RSZ-0074), so the repair works from placement estimates.
remove_fillers
estimate_parasitics -placement
report_corner_slack "Placement estimate"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Only the new and resized cells move: the rest are locked while the placer legalizes.
set moved {}
foreach name $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, or whose cells were resized, lose their wires and are routed again.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[dict exists $masters_before $inst_name] && [dict get $masters_before $inst_name] ne [[[$iterm getInst] getMaster] getName]} {
      set changed 1
    }
  }
  if {[$net isSpecial] || !$changed} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::report "ECO: [expr {[llength [$block getInsts]] - [dict size $masters_before]}] more cells, $rerouted nets to route"
report_corner_slack "Repaired, placement estimate"
global_route

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The flow's final report then extracts the wires again.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
