# Clock tree settings, and clock gates cloned by location ahead of the tree

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and up.
# M5's figures are closer, and the tree builder and the repair after it use them.
set_wire_rc -clock -layer M5

# Leaf clusters of 16 sinks within 20 um took the spread of register arrivals from 150 to 139 ps
# at the slow corner, and the hold buffers from 3,858 to 1,545. The stage builds its arguments
# from these after this hook.
set ::env(CTS_CLUSTER_SIZE) 16
set ::env(CTS_CLUSTER_DIAMETER) 20

# The output registers (336 flops of xbar_cfg) share one clock gate and are spread over the
# die's margins. Built as one gated branch, that branch was 135 ps later than the free
# registers after routing, and its far leaves broke the clock slew limit. The gate is cloned,
# one copy for every group of at most 48 sinks taken in order along the longer side of their
# bounding box, each copy at its group's centre; every copy has the gate's clock, enable and
# test enable. Equivalence proves a clock gate as an enable, so the copies are the same logic.
# A group can span both margins and put its copy in the band (clone 2 in the closure pass).
proc clone_clock_gates {max_sinks} {
  set block [ord::get_db_block]
  set cloned 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend sinks [list $iterm $x $y]
    }
    set count [llength $sinks]
    if {$count <= $max_sinks} {
      continue
    }
    # order along the longer side of the sinks' bounding box
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set groups [expr {($count + $max_sinks - 1) / $max_sinks}]
    set per_group [expr {($count + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sinks [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
      if {$group == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$group"]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set gated [odb::dbNet_create $block "[$net getName]_clone$group"]
        $gated setSigType CLOCK
        [$gate findITerm GCLK] connect $gated
        foreach member $members {
          set iterm [lindex $member 0]
          $iterm disconnect
          $iterm connect $gated
        }
      }
      set cx [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / double([llength $members]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / double([llength $members]))}]
      $gate setLocation $cx $cy
      $gate setPlacementStatus PLACED
    }
    utl::report "Clock gate [$inst getName]: $count sinks in $groups groups of at most $per_group"
    incr cloned
  }
  global_connect
  # The moved gates and the copies are legalized before the tree is built.
  detailed_placement
  return $cloned
}

clone_clock_gates 48
