# Liberty of one corner and the abstract LEF of a hardened level

source $::env(PLATFORM_TCL)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ABSTRACT_ODB)

# wire estimates as in the level's own flow
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# The views are written without input drivers, because write_timing_model folds the
# clock port's driving cell into every arc. The slice's hold at the top read 25 ps too
# good with the driver in.
rename set_driving_cell ""
proc set_driving_cell {args} {}

set stage [file rootname [file tail $::env(ABSTRACT_ODB)]]
set clocked [regexp {^[456]_} $stage]
if {$clocked} {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)

if {$::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}
if {$clocked} {
  set_propagated_clock [all_clocks]
}

# write_timing_model adds the source latency to every arc
set_clock_latency -source 0 [all_clocks]

set corner $::env(ABSTRACT_CORNER)
puts "$::env(DESIGN_NAME) view $corner from $stage[expr {$::env(ABSTRACT_SPEF) ne "" ? " with its SPEF" : ""}]"
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$::env(ABSTRACT_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
