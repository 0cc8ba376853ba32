# Flat timing of lucuma_sch with each slice read as its own netlist, one mode and corner a session (sta)

foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "flat_timing: $name is missing: [expr {[info exists ::env($name)] ? $::env($name) : "not set"}]"
  }
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set clocked $::env(FLAT_CLOCKED)
set row_file $::env(FLAT_ROW)
file delete $row_file

# libraries of the corner, the SRAMs' only view among them
foreach library $::env(FLAT_LIBRARIES) {
  read_liberty $library
}

# netlists
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design lucuma_sch
set slices [get_cells -filter "ref_name == sch_slice" *]
if {[llength $slices] != 6} {
  error "flat_timing: expected six sch_slice instances, found [llength $slices]"
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    error "flat_timing: [get_full_name $slice] is not linked to the slice netlist"
  }
}
set ::slice_names [lsort [lmap slice $slices {get_full_name $slice}]]

# constraints
# The SDC reads SIGNOFF_MODE, and sets its port budgets from the propagated clock once the
# tree is built.
if {$clocked} {
  set ::clock_tree_built 1
}
# The top's port budgets stand against the register whose clock arrives nearest the mean of the
# top's own registers, as in the top's runs and in sign-off, where each slice is a block whose
# registers are not counted. The flat netlist shows the slices' registers too, and with them in
# the mean the port budgets moved with the slices' insertion delay (hold at the occupancy
# inputs read 10 ps worse at FF). They are left out while the SDC reads.
rename ::sta::all_registers ::sta::flat_timing_all_registers
proc ::sta::all_registers {args} {
  set top {}
  foreach object [::sta::flat_timing_all_registers {*}$args] {
    set name [get_full_name $object]
    set inside 0
    foreach slice $::slice_names {
      if {[string first "$slice/" $name] == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend top $object
    }
  }
  return $top
}
read_sdc $::env(FLAT_SDC)
rename ::sta::all_registers ""
rename ::sta::flat_timing_all_registers ::sta::all_registers
foreach clock_name {clk ring_clk} {
  foreach pin [array names ::clock_arrival::chosen "$clock_name,*"] {
    puts "flat_timing: port budgets of $clock_name against [lindex [split $pin ,] 1]"
  }
}
if {$clocked} {
  set_propagated_clock [all_clocks]
}

# The top's SDC leaves the SRAMs to the slice views. In the flat netlist they are plain cells,
# so they get the slice SDC's 10 % each way for their typical-only view.
set srams [get_lib_cells [lmap sram $::env(FLAT_SRAMS) {string cat */ $sram}]]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slice_names {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Drivers that load nothing (spare adder outputs, unused scan inputs) have no parasitics. Any
# other unannotated driver means a parasitics file that does not match its netlist.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [$pin net]}]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
    if {$unannotated <= 10} {
      puts "flat_timing: no parasitics on the loaded driver $name"
    }
  }
}
if {$unannotated > 0} {
  error "flat_timing: $unannotated loaded drivers have no parasitics"
}

# a deliberately broken case, for the check's own test
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  source $::env(FLAT_CASE)
}

# slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set setup_count [sta::endpoint_violation_count max]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set hold_count [sta::endpoint_violation_count min]
puts [format "flat timing %s %s: setup WNS %.1f ps TNS %.1f ps (%d endpoints), hold WNS %.1f ps TNS %.1f ps (%d endpoints)" \
  $mode $corner $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count]

# worst paths
report_checks -path_delay max -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {fanout capacitance slew} -digits 1

# Setup paths that cross between a slice and the top, worst first
set crossing_ends [find_timing_paths -path_delay max -through [get_pins [lmap slice $slice_names {string cat $slice /*}]] \
  -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 -sort_by_slack]
foreach path_end $crossing_ends {
  puts [format "crossing %8.1f ps  %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# clock arrival at the registers of clk
# The arrival of the rising edge at each register's clock pin, early and late, by slice and
# for the top's own registers. The top's tree was balanced to the slices' insertion. Ideal
# clocks have no arrival to compare.
set worst_offset 0.0
if {$clocked} {
  set groups [concat top $slice_names]
  foreach group $groups {
    set early($group) {}
    set late($group) {}
  }
  set untimed 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    set group top
    foreach slice $slice_names {
      if {[string match "$slice/*" $name]} {
        set group $slice
      }
    }
    set first [get_property $pin arrival_min_rise]
    set last [get_property $pin arrival_max_rise]
    if {[string is double -strict $first] && [string is double -strict $last] && abs($first) < 1e9 && abs($last) < 1e9} {
      lappend early($group) $first
      lappend late($group) $last
    } else {
      incr untimed
    }
  }
  if {$untimed > 0} {
    puts "flat_timing: $untimed clk register pins have no arrival in mode $mode and are left out"
  }

  # A slice's registers must stand within 5 % of the clk period of the top's registers on
  # average, the bar that sign-off sets for port registers against their mean at one level.
  set period [sta::time_sta_ui [[sta::find_clock clk] period]]
  set balance_limit [expr {0.05 * $period}]
  puts [format "%-10s %9s %8s %8s %8s %8s" group registers earliest mean latest offset]
  set top_mean ""
  foreach group $groups {
    set count [llength $early($group)]
    if {$count == 0} {
      error "flat_timing: no clk registers in $group"
    }
    set mean [expr {([tcl::mathop::+ {*}$early($group)] + [tcl::mathop::+ {*}$late($group)]) / (2.0 * $count)}]
    if {$top_mean eq ""} {
      set top_mean $mean
    }
    set offset [expr {$mean - $top_mean}]
    if {abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
    }
    puts [format "%-10s %9d %8.1f %8.1f %8.1f %+8.1f" $group $count [tcl::mathfunc::min {*}$early($group)] $mean \
      [tcl::mathfunc::max {*}$late($group)] $offset]
  }
} else {
  puts "flat_timing: ideal clocks, no arrivals to compare"
}

# verdict
set failures {}
if {$setup_wns < 0} {
  lappend failures "setup"
}
if {$hold_wns < 0} {
  lappend failures "hold"
}
if {$clocked && abs($worst_offset) > $balance_limit} {
  lappend failures "clock balance"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set balance ideal
if {$clocked} {
  set balance [format %+.1f $worst_offset]
}
set row [format "| %-5s | %-6s | %9.1f | %9.1f | %5d | %8.1f | %8.1f | %5d | %7s | %s" $mode $corner \
  $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count $balance \
  [expr {[llength $failures] ? "$verdict [join $failures {, }]" : $verdict}]]
set channel [open $row_file w]
puts $channel $row
close $channel
puts "flat_timing $mode $corner: $verdict"
