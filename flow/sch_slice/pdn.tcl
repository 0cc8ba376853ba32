# sch_slice power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# The top's M7 straps land on the M6 straps, which are the slice's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply rails run on M4 along the macro. The core's M5 straps, 5.4 um apart, left a VOQ
# SRAM (5.5 um wide) on a single strap and 2.3 % of static drop, so each SRAM gets its own M5
# straps every 1.08 um, down to its rails and up to the core's M6 straps. In y the grid's halo
# stays under half the stack gap: with 2 um the grids of a stack clipped each other's straps,
# and four credit SRAMs reached no M6 strap (PSM-0069).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x21 fakeram7_64x28} \
  -orient {R0 MY MX R180} -halo {2.0 0.1 2.0 0.1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
