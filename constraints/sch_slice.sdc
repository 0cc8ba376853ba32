# sch_slice constraints, in ps and fF; SIGNOFF_MODE selects func (default) or shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "sch_slice.sdc: unknown mode '$mode'"
}

set_units -time ps -capacitance fF

# A pattern that matches nothing stops the read, so a renamed port or cell can't drop a constraint.
proc slice_objects {kind patterns} {
  set found [get_$kind -quiet $patterns]
  if {[llength $found] == 0} {
    error "sch_slice.sdc: no $kind match '$patterns'"
  }
  return $found
}

# clk
set period [expr {$mode eq "shift" ? 10000 : 1250}]
create_clock -name clk -period $period [slice_objects ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable is held at 0 for functional timing and at 1 for shift, so each mode times
# only its own paths through the scan multiplexers and clock gates.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [slice_objects ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays get 10 % each way at every corner.
set sram_cells [slice_objects lib_cells {*/fakeram7_64x21 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every input is registered at the slice edge and every output comes from a register, so the
# slice keeps 40 % of the cycle on each side and the spine and its wires get 60 %.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget [expr {0.6 * $period}]
set output_budget [expr {0.6 * $period}]

# slot timing and reset
set inputs [slice_objects ports {slot_in[*] rst_n}]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# nominations
set inputs [slice_objects ports {nom_in[*]}]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [slice_objects ports {nom_out[*]}]
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# grants and room
set inputs [slice_objects ports {gnt_in[*] room_in[*]}]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [slice_objects ports {gnt_out[*]}]
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# configuration access
set inputs [slice_objects ports {cfg_valid cfg_write cfg_ingress[*] cfg_output[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [slice_objects ports {cfg_done cfg_rdata[*] cfg_error}]
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan
set inputs [slice_objects ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [slice_objects ports {scan_out[*]}]
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# occupancy updates and final grants, far edge
set inputs [slice_objects ports {occ_in[*]}]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [slice_objects ports {fin_out[*]}]
set_output_delay {*}$outside -max $output_budget $outputs

# The final grants go straight into the top's crossbar registers with no logic between, so
# the slice holds them at least 40 ps past its mean clock arrival and the top's hold repair
# only covers the skew of its own tree.
set_output_delay {*}$outside -min -40 $outputs
