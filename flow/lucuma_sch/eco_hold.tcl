# Hold ECO on the routed top, against the views of the routed slice: threshold-voltage swaps only

# A cell and its twin of another threshold voltage share the footprint and the pin shapes, so
# the swaps need no placement or routing. repair_timing crashed on a routed database read afresh
# (signal 11 on the slice), so the short paths are taken here and their SLVT cells swapped to
# LVT, then LVT to RVT, round by round, as long as setup keeps its margin.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_FLOW)/common/slack.tcl
read_db $::env(ECO_INPUT)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_INPUT)/6_final.spef
}

# Scan enable is free here as in the flow, so that the shift paths are repaired too.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
report_corner_slack "Before the ECO"

set hold_margin $::env(ECO_HOLD_MARGIN)
# setup must stay met
set setup_margin 0.0
set swapped 0
for {set round 0} {$round < 6} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {$cell eq "" || [[sta::sta_to_db_inst $cell] findITerm CLK] ne "NULL"} {
        continue
      }
      set master [get_property $cell ref_name]
      if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
        dict set candidates [get_full_name $cell] [list $master $stem[expr {$flavour eq "SL" ? "L" : "R"}]]
      }
    }
  }
  if {[dict size $candidates] == 0} {
    break
  }
  dict for {name masters} $candidates {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $masters 1]] 0]
  }
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
    dict for {name masters} $candidates {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $masters 0]] 0]
    }
    report_corner_slack "ECO round $round undone, setup under its margin"
    break
  }
  incr swapped [dict size $candidates]
  report_corner_slack "ECO round $round, [dict size $candidates] cells swapped"
}
utl::report "ECO: $swapped swaps to a slower threshold voltage"
report_checks -path_delay min -group_path_count 5 -format end

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_INPUT)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt
