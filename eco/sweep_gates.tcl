# Cells that the credit-cap patch adds to sch_sweep, both revisions mapped alike
yosys -import

set liberty_args {}
foreach file [lsort [glob $::env(ECO_GATES)/*.lib]] {
  lappend liberty_args -liberty $file
}
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*}

# results go to the console and to a summary that make can read
set summary [open $::env(ECO_GATES)/sweep_gates.txt w]
proc say {text} {
  global summary
  puts $text
  puts $summary $text
  flush $summary
}

proc map_sweep {rtl report} {
  global liberty_args dont_use
  design -reset
  read_verilog $rtl/sch_sweep.v
  synth -top sch_sweep -flatten
  dfflibmap {*}$liberty_args {*}$dont_use
  abc {*}$liberty_args {*}$dont_use
  opt_clean -purge
  tee -q -o $report stat {*}$liberty_args

  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*(\d+)\s+[0-9.]*\s*cells$} $text -> cells]} {
    say "FAIL  no cell count in $report"
    exit 1
  }
  set flops 0
  foreach {line count} [regexp -all -inline -line {^\s+(\d+)\s+[0-9.]*\s*\S*DFF\S*$} $text] {
    incr flops $count
  }
  if {$flops == 0} {
    say "FAIL  no flops found in $report"
    exit 1
  }
  return [list $cells $flops]
}

lassign [map_sweep $::env(ECO_BASE_RTL) $::env(ECO_GATES)/base_stat.txt] base_cells base_flops
lassign [map_sweep $::env(ECO_RTL) $::env(ECO_GATES)/eco_stat.txt] eco_cells eco_flops
set added [expr {$eco_cells - $base_cells}]
set limit $::env(ECO_GATE_LIMIT)

say [format "sch_sweep cells: base %d, eco %d, added %d (limit under %d)" $base_cells $eco_cells $added $limit]
say [format "sch_sweep flops: base %d, eco %d" $base_flops $eco_flops]
set failed 0
if {$eco_flops != $base_flops} {
  say "FAIL  flops"
  set failed 1
}
if {$added >= $limit} {
  say "FAIL  added cells"
  set failed 1
}
if {$failed} {
  exit 1
}
say "PASS  sch_sweep ECO gates"
