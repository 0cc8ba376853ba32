# Placement wire estimates against extraction on a routed database: writes the estimate's SPEF
# and the list of clock nets, which rc_correlation.py compares with the extracted SPEF.

source $::env(PLATFORM_TCL)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(RC_ODB)
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

file mkdir $::env(RC_DIR)
estimate_parasitics -placement -spef_file $::env(RC_DIR)/estimate.spef

set clock_nets [open $::env(RC_DIR)/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $clock_nets [$net getName]
  }
}
close $clock_nets
