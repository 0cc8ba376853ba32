# Power grid: rails and M5/M6 straps round the slices, M7 over everything,
# an M8/M9 mesh on top whose M9 straps are the supply pins
#
# Each slice draws about 46 mA a rail (32.4 mW at 1.5 mW per SRAM) through its M6 pin straps.
# With M7 and M8 at 10.8 um a net, the top's own drop at those pins read 1.69 % and 1.87 %
# against its 1.5 % share; at 5.4 um a net it read 0.92 % on VDD (floorplan database, own IR
# check). M8 carries no signals, and the top routes few on M7.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# The kit's decks want 45 nm between V6 cuts and pdngen puts them 34 nm
# apart, and its default V8 arrays break the wire rules: set the cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: the M7 straps land on their M6 supply pins
define_pdn_grid -name slice -macro -cells sch_slice -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(SLICE_GRID_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(SLICE_GRID_HALO_Y)"
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
