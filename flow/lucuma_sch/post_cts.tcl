# Setup and hold repair on the built tree

# The port budgets count from the mean clock arrival at the registers, which the
# constraints measure once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Scan enable is left free, so that the shift paths along the chains get their hold
# repair too. Its own paths are left untimed, because each mode holds it constant.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Slice clock pins
# The tree builder balances each slice's clock pin to the view's late insertion delay (its
# latest register), so the slice's earliest registers are clocked ahead of the top's by the
# spread between the view's early and late insertion, and every path from a slice output into
# a top register lost that much hold. Each slice's pin is delayed by buffers until the pin's
# arrival plus the view's early insertion reaches the mean arrival at the top's registers,
# all at the slow corner; setup has the room that this costs.
proc slice_view_insertion {file type} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  if {![regexp [string map [list TYPE $type] $pattern] $text -> value]} {
    error "no ${type}_clock_tree_path in $file"
  }
  return $value
}

proc slice_pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}

proc balance_slice_clocks {view buffer_cell max_buffers} {
  set early [slice_view_insertion $view min]
  set late [slice_view_insertion $view max]
  set slices [lsort [lmap cell [get_cells -filter "ref_name == sch_slice" *] {get_full_name $cell}]]
  set buffer_delay 0.0
  for {set round 0} {$round <= $max_buffers} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set times {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![[$inst getMaster] isBlock]} {
        lappend times [slice_pin_arrival $pin]
      }
    }
    set top_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set inserted 0
    foreach slice $slices {
      set pin [get_pins $slice/clk]
      set arrival [slice_pin_arrival $pin]
      set offset [expr {$arrival + $early - $top_mean}]
      utl::report [format "Slice clock %s round %d: pin %.1f ps, early registers %+.1f ps against the top's mean %.1f ps (late %+.1f)" \
        $slice $round $arrival $offset $top_mean [expr {$arrival + $late - $top_mean}]]
      if {$round < $max_buffers && $offset < -$buffer_delay / 2.0 - 2.0} {
        set net [get_nets -of_objects $pin]
        set box [[sta::sta_to_db_inst [get_cells $slice]] getBBox]
        set db_pin [sta::sta_to_db_pin $pin]
        lassign [$db_pin getAvgXY] ok x y
        insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pin \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name "${slice}_clock_delay_$round" -net_name "${slice}_clock_delay_$round"
        set inserted 1
      }
    }
    if {!$inserted} {
      break
    }
    # a buffer's delay, from the first round, decides when a slice is close enough
    if {$round == 0} {
      set buffer_delay 15.0
    }
  }
  detailed_placement
}

balance_slice_clocks $::env(SLICE_VIEWS)/sch_slice_slow.lib BUFx2_ASAP7_75t_L 8

# Port registers
# Sign-off holds every register on a port path within 62.5 ps of the mean clock arrival. The
# tree leaves the edge registers 80 ps either side of it, so the early ones get a delay buffer
# of their own on their leaf, one for each leaf's group, until they are within 30 ps.
proc port_register_clock_pins {} {
  set block [ord::get_db_block]
  set skip {clk ring_clk rst_n ring_rst_n scan_en}
  set sequential {}
  set seen {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || $name in $skip || [string match scan_* $name]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }

  # through combinational cells, forward from the inputs to register D pins
  while {[llength $forward] > 0} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen f[$net getId]]} continue
    dict set seen f[$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend sequential [$inst getName]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }

  # and backward from the outputs to the registers that drive them
  while {[llength $backward] > 0} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen b[$net getId]]} continue
    dict set seen b[$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend sequential [$inst getName]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [$input isInputSignal]} {
          lappend backward [$input getNet]
        }
      }
    }
  }

  set clk_pins {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    dict set clk_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
  }
  set pins {}
  foreach name [lsort -unique $sequential] {
    if {[dict exists $clk_pins $name]} {
      lappend pins [dict get $clk_pins $name]
    }
  }
  return $pins
}

proc trim_port_registers {pins buffer_cell early max_rounds} {
  for {set round 0} {$round < $max_rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set times {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
      if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend times [slice_pin_arrival $pin]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set groups {}
    set worst 0.0
    set latest 0.0
    foreach pin $pins {
      set offset [expr {[slice_pin_arrival $pin] - $mean}]
      set worst [expr {min($worst, $offset)}]
      set latest [expr {max($latest, $offset)}]
      if {$offset < -$early} {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    utl::report [format "Port registers round %d: %d clock pins, mean %.1f ps, earliest %+.1f, latest %+.1f, %d leaf groups early" \
      $round [llength $pins] $mean $worst $latest [dict size $groups]]
    if {[dict size $groups] == 0} {
      break
    }
    set index 0
    dict for {net loads} $groups {
      set x 0.0
      set y 0.0
      foreach pin $loads {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok px py
        set x [expr {$x + $px / 1000.0}]
        set y [expr {$y + $py / 1000.0}]
      }
      set count [llength $loads]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $net] -load_pins $loads \
        -location [list [expr {$x / $count}] [expr {$y / $count}]] \
        -buffer_name "port_clock_delay_${round}_$index" -net_name "port_clock_delay_${round}_$index"
      incr index
    }
  }
  detailed_placement
}

set port_clock_pins [port_register_clock_pins]
trim_port_registers $port_clock_pins BUFx2_ASAP7_75t_L 30.0 4
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper -setup

# The scan chains run between the register tree and the clock gate's own branch, whose
# spreads add up to about 120 ps at the fast corner, so hold repair needs more buffers
# than the stock limit of a fifth of the instances.
repair_timing_helper -hold -max_buffer_percent 50

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
