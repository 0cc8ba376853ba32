# Hold ECO on the routed top, against the views of the routed slice

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_FLOW)/common/slack.tcl
read_db $::env(ECO_INPUT)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
set_routing_layers -signal M2-M7 -clock M4-M7

set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_INPUT)/6_final.spef
}
report_corner_slack "before the ECO"

# Scan enable is free here as in the flow, so that the shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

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

# A routed database read afresh has no global routes, from which an incremental repair would
# estimate the nets it touches (RSZ-0074), so the repair works from placement estimates.
remove_fillers
estimate_parasitics -placement
report_corner_slack "Placement estimate"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10 -verbose

# Only the new and resized cells move: the rest are locked while the placer legalizes.
foreach name $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach name $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets whose pins changed lose their wires and are routed again.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {[$net isSpecial] || ([dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins)} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::report "ECO: [expr {[llength [$block getInsts]] - [llength $placed]}] more placed cells, $rerouted nets to route"
report_corner_slack "Repaired, placement estimate"
global_route

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The flow's final report extracts the wires again, and the GDS is written from there.
file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_INPUT)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt
