# Constraints of one mode as the routed level reads them

source $::env(PLATFORM_TCL)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(MODE_ODB)

# The port budgets refer to the mean clock arrival, which the SDC measures only on a built
# tree. write_sdc then gives each budget as a number.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

file mkdir [file dirname $::env(MODE_OUTPUT)]
write_sdc -no_timestamp $::env(MODE_OUTPUT)
