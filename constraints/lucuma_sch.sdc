# Lucuma-SCH top level, modes func and shift (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "lucuma_sch.sdc: unknown mode '$mode'"
}

set_units -time ps -capacitance fF

# A pattern that matches nothing stops the read, so that a renamed port can't
# drop a constraint.
proc top_objects {kind patterns} {
  set found [get_$kind -quiet $patterns]
  if {[llength $found] == 0} {
    error "lucuma_sch.sdc: no $kind match '$patterns'"
  }
  return $found
}

# clk
set clk_period [expr {$mode eq "func" ? 1250 : 10000}]
create_clock -name clk -period $clk_period [top_objects ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ring_clk
set ring_period 10000
create_clock -name ring_clk -period $ring_period [top_objects ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# On-chip variation. The SRAMs are inside the slice views, which have every
# corner, so no instance here needs the typical-only derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan enable is held low in func and high in shift, so that each mode times
# only its own paths through the scan multiplexers and clock gates.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [top_objects ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# occupancy updates, west
set inputs [top_objects ports occ_update*]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 0 $inputs

# egress credit returns, east
set inputs [top_objects ports egr_credit*]
set_input_delay {*}$outside -max 560 $inputs
set_input_delay {*}$outside -min 0 $inputs

# crossbar configuration, east
set outputs [top_objects ports {xbar_cfg* xbar_slot}]
set_output_delay {*}$outside -max 625 $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan chains, 40 % of their clock's period each way
# Chain 131 shifts the ring_clk registers and every other chain the clk registers.
set scan_inputs {}
set scan_outputs {}
for {set bit 0} {$bit < 131} {incr bit} {
  lappend scan_inputs "scan_in\[$bit\]"
  lappend scan_outputs "scan_out\[$bit\]"
}
set scan_budget [expr {0.4 * $clk_period}]
set inputs [top_objects ports $scan_inputs]
set_input_delay {*}$outside -max $scan_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [top_objects ports $scan_outputs]
set_output_delay {*}$outside -max $scan_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

set ring_scan_budget [expr {0.4 * $ring_period}]
set inputs [top_objects ports {scan_in[131]}]
set_input_delay {*}$ring_outside -max $ring_scan_budget $inputs
set_input_delay {*}$ring_outside -min 0 $inputs
set outputs [top_objects ports {scan_out[131]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget $outputs
set_output_delay {*}$ring_outside -min 0 $outputs

# register ring, 40 % of the ring period each way
set ring_budget [expr {0.4 * $ring_period}]
set inputs [top_objects ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_outside -max $ring_budget $inputs
set_input_delay {*}$ring_outside -min 0 $inputs
set outputs [top_objects ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_outside -max $ring_budget $outputs
set_output_delay {*}$ring_outside -min 0 $outputs

# Resets and crossings are bounded to one func clk period and have no hold
# check. The resets are asynchronous at the pins, and each reaches only the D
# input of its reset synchronizer's first stage, which samples both the
# assertion and the release; from the synchronizer's second stage on, each
# domain's reset is an ordinary path timed in its own clock. clk and ring_clk
# are asynchronous, and every crossing goes through a synchronizer or through
# the ring bridge, whose word is held while its toggle passes one.
set crossing_bound 1250
set_max_delay $crossing_bound -ignore_clock_latency -from [top_objects ports {rst_n ring_rst_n}]
set_false_path -hold -from [top_objects ports {rst_n ring_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
