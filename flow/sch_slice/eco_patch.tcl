# Functional ECO on the routed slice: the changed cones of one kept module, copied from its
# resynthesized netlist

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set module_name $::env(ECO_MODULE)

# cell kinds
# Registers, latches, clock gates and macros end a cone.
proc master_of {type} {
  set master [[ord::get_db] findMaster $type]
  if {$master eq "NULL"} {
    error "eco_patch: no master $type in the database"
  }
  return $master
}

proc output_pins {type} {
  global output_pins
  if {![info exists output_pins($type)]} {
    set output_pins($type) {}
    foreach mterm [[master_of $type] getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        lappend output_pins($type) [$mterm getName]
      }
    }
  }
  return $output_pins($type)
}

proc is_leaf {type} {
  set master [master_of $type]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

# The flow removes synthesis buffers, so a base net whose buffer is gone is its input's.
proc is_buffer {type} {
  return [regexp {^(BUF|HB)[0-9]*x} $type]
}

# New cells take the SLVT twin of their master. They lengthen the sweep's write path to the
# credit SRAMs and the urgency registers, which the base closed with SLVT swaps.
proc new_master {type} {
  if {[regexp {^(.*_ASAP7_75t_)L$} $type -> stem] && [[ord::get_db] findMaster ${stem}SL] ne "NULL"} {
    return [master_of ${stem}SL]
  }
  return [master_of $type]
}

# netlist reader
# Reads one module of a structural Verilog netlist as yosys writes it. Every net is named by
# bit, and nets joined by an assign share one name.
proc bit_list {expression widths} {
  set expression [string trim $expression]
  if {[string index $expression 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $expression 1 end-1] ,] {
      lappend bits {*}[bit_list $part $widths]
    }
    return $bits
  }
  if {[regexp {^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$} $expression -> size base digits]} {
    set value [string tolower $digits]
    if {$base eq "h"} {
      set value [string map {0 0000 1 0001 2 0010 3 0011 4 0100 5 0101 6 0110 7 0111 8 1000 9 1001
        a 1010 b 1011 c 1100 d 1101 e 1110 f 1111 x xxxx z zzzz} $value]
    }
    set value [string range [string repeat [string index $value 0] $size]$value end-[expr {$size - 1}] end]
    return [lmap digit [split $value {}] {string cat "1'b" $digit}]
  }
  if {[string index $expression 0] eq "\\"} {
    return [list [string range $expression 1 end]]
  }
  if {[regexp {^(\S+)\[(\d+)\]$} $expression -> name index]} {
    return [list "$name\[$index\]"]
  }
  if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $expression -> name msb lsb]} {
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set bits {}
    for {set index $msb} {1} {incr index $step} {
      lappend bits "$name\[$index\]"
      if {$index == $lsb} {
        break
      }
    }
    return $bits
  }
  if {[dict exists $widths $expression]} {
    lassign [dict get $widths $expression] msb lsb
    return [bit_list "$expression\[$msb:$lsb\]" {}]
  }
  return [list $expression]
}

proc root {aliases bit} {
  while {[dict exists $aliases $bit]} {
    set bit [dict get $aliases $bit]
  }
  return $bit
}

proc read_module {file module} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices "\nmodule [string map {\\ \\\\ $ \\$} $module]\\(" $text start]} {
    error "eco_patch: no module $module in $file"
  }
  set start [lindex $start 0]
  set body [string range $text $start [string first "\nendmodule" $text $start]]
  regsub -all {\(\*.*?\*\)} $body {} body
  regsub -all {//[^\n]*} $body {} body

  set widths {}
  set directions {}
  set aliases {}
  set cells {}
  set types {}
  foreach statement [lrange [split $body ";"] 1 end] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^(input|output|inout|wire) (?:\[(\d+):(\d+)\] )?(\\\S+|\S+)$} $statement -> kind msb lsb name]} {
      set name [string trimleft $name \\]
      if {$msb ne ""} {
        dict set widths $name [list $msb $lsb]
      }
      if {$kind ne "wire"} {
        dict set directions $name $kind
      }
    } elseif {[regexp {^assign (.+?) = (.+)$} $statement -> left right]} {
      foreach to [bit_list $left $widths] from [bit_list $right $widths] {
        set to [root $aliases $to]
        set from [root $aliases $from]
        if {$to ne $from} {
          dict set aliases $to $from
        }
      }
    } elseif {[regexp {^(\S+) (\\\S+|\S+) ?\((.*)\)$} $statement -> type name connections]} {
      set name [string trimleft $name \\]
      set pins {}
      foreach {- pin expression} [regexp -all -inline {\.(\w+)\(\s*(\\\S+\s|[^)]*?)\s*\)} $connections] {
        set bits [bit_list $expression $widths]
        if {[llength $bits] == 1} {
          dict set pins $pin [lindex $bits 0]
        } elseif {[llength $bits] > 1} {
          error "eco_patch: bus on pin $name/$pin"
        }
      }
      dict set cells $name $pins
      dict set types $name $type
    } else {
      error "eco_patch: unread statement in $module: $statement"
    }
  }

  set inputs {}
  set outputs {}
  dict for {name direction} $directions {
    set bits [bit_list $name $widths]
    if {$direction eq "input"} {
      lappend inputs {*}[lmap bit $bits {root $aliases $bit}]
    } else {
      foreach bit $bits {
        dict set outputs $bit [root $aliases $bit]
      }
    }
  }
  dict for {name pins} $cells {
    dict set cells $name [dict map {pin bit} $pins {root $aliases $bit}]
  }
  return [dict create cells $cells types $types inputs $inputs outputs $outputs]
}

# Drivers and loads of each net of one netlist
proc index_netlist {side netlist} {
  global driver loads
  foreach bit [dict get $netlist inputs] {
    set driver($side,$bit) input
  }
  dict for {name pins} [dict get $netlist cells] {
    set type [dict get $netlist types $name]
    set outputs [output_pins $type]
    dict for {pin bit} $pins {
      if {$pin in $outputs} {
        set driver($side,$bit) [list $name $pin]
      } else {
        lappend loads($side,$bit) [list $name $pin]
      }
    }
  }
}

# simulation
# Gate names differ between two syntheses, and abc restructures the whole module, so nets are
# matched by their values over random patterns of the module inputs and register outputs,
# which both netlists share by name. A net that is nearly constant over the patterns (a long
# carry or compare chain) is never matched, because two different such nets could agree on
# every pattern.
set patterns 4096
set mask [expr {(1 << $patterns) - 1}]
set rare 32
set leaf_vectors {}
expr {srand(20261)}

proc leaf_vector {key} {
  global leaf_vectors patterns
  if {![dict exists $leaf_vectors $key]} {
    set vector 0
    for {set bit 0} {$bit < $patterns} {incr bit 30} {
      set vector [expr {($vector << 30) | int(rand() * (1 << 30))}]
    }
    dict set leaf_vectors $key [expr {$vector >> ($bit - $patterns)}]
  }
  return [dict get $leaf_vectors $key]
}

proc cell_function {type pin} {
  global cell_functions
  if {![info exists cell_functions($type/$pin)]} {
    set lib_pin [lindex [get_lib_pins */$type/$pin] 0]
    if {$lib_pin eq ""} {
      error "eco_patch: no Liberty pin $type/$pin"
    }
    set function [string trim [$lib_pin function]]
    if {$function eq "1"} {
      set cell_functions($type/$pin) {$mask}
    } elseif {$function eq "0" || $function eq ""} {
      set cell_functions($type/$pin) 0
    } else {
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)} expression
      set cell_functions($type/$pin) [string map {! ~ * & + | ' ~} $expression]
    }
  }
  return $cell_functions($type/$pin)
}

proc evaluate {expression values mask} {
  array set value $values
  return [expr "($expression) & \$mask"]
}

proc vector {side net} {
  global driver netlists vectors mask
  if {[info exists vectors($side,$net)]} {
    return $vectors($side,$net)
  }
  if {$net eq "1'b1"} {
    set result $mask
  } elseif {[string match "1'b*" $net]} {
    set result 0
  } elseif {![info exists driver($side,$net)]} {
    error "eco_patch: $side net $net has no driver"
  } elseif {$driver($side,$net) eq "input"} {
    set result [leaf_vector "input $net"]
  } else {
    lassign $driver($side,$net) cell pin
    set type [dict get $netlists($side) types $cell]
    set pins [dict get $netlists($side) cells $cell]
    if {[is_leaf $type]} {
      set result [leaf_vector "register $cell/$pin"]
    } else {
      set values {}
      dict for {input input_net} $pins {
        if {$input ni [output_pins $type]} {
          lappend values $input [vector $side $input_net]
        }
      }
      set result [evaluate [cell_function $type $pin] $values $mask]
    }
  }
  set vectors($side,$net) $result
  return $result
}

proc balanced {vector} {
  global patterns rare
  set ones [string length [string map {0 ""} [format %llb $vector]]]
  return [expr {$ones >= $rare && $ones <= $patterns - $rare}]
}

set netlists(base) [read_module $::env(ECO_BASE_NETLIST) $module_name]
set netlists(eco) [read_module $::env(ECO_NETLIST) $module_name]
foreach side {base eco} {
  index_netlist $side $netlists($side)
}

# Registers must be the same in both revisions.
foreach side {base eco} {
  set registers($side) {}
  dict for {name type} [dict get $netlists($side) types] {
    if {[is_leaf $type]} {
      lappend registers($side) $name
    }
  }
}
if {[lsort $registers(base)] ne [lsort $registers(eco)]} {
  error "eco_patch: the registers of $module_name differ between the revisions"
}

# Every base net that can be matched, by value
set base_nets {}
foreach key [array names driver base,*] {
  set net [string range $key 5 end]
  set value [vector base $net]
  if {[balanced $value]} {
    dict lappend base_nets $value $net
  }
}

# changed endpoints
# Module outputs and register inputs whose cones differ
set changed {}
dict for {bit net} [dict get $netlists(eco) outputs] {
  if {[vector eco $net] != [vector base [dict get $netlists(base) outputs $bit]]} {
    lappend changed [list output $bit]
  }
}
foreach register $registers(eco) {
  set type [dict get $netlists(eco) types $register]
  dict for {pin net} [dict get $netlists(eco) cells $register] {
    if {$pin eq "CLK" || $pin in [output_pins $type]} {
      continue
    }
    set base_net [dict get $netlists(base) cells $register $pin]
    if {[vector eco $net] != [vector base $base_net]} {
      lappend changed [list register $register/$pin]
    }
  }
}
utl::report "ECO: [llength $changed] endpoints of $module_name changed"
foreach endpoint $changed {
  utl::report "ECO:   [join $endpoint { }]"
}
if {[llength $changed] == 0} {
  error "eco_patch: the netlists of $module_name do not differ"
}

# database names
# Cells of the module keep their netlist names under the module's instance path.
set module [$block findModule $module_name]
if {$module eq "NULL" || [$module getModInst] eq "NULL"} {
  error "eco_patch: no instance of $module_name in the database"
}
set prefix [[$module getModInst] getHierarchicalName]
set db_insts {}
set db_names {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string first $prefix/ $name] == 0} {
    dict set db_insts [string range $name [string length $prefix/] end] $inst
    dict set db_names [string range $name [string length $prefix/] end] [$inst getName]
  }
}

proc family {type} {
  regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $type {} stem
  return $stem
}

# The database net that carries a base net, or "" where the flow has removed its driver
proc database_net {net} {
  global driver loads netlists db_insts
  if {$driver(base,$net) eq "input"} {
    set candidates [expr {[info exists loads(base,$net)] ? $loads(base,$net) : {}}]
  } else {
    set candidates [list $driver(base,$net)]
  }
  foreach candidate $candidates {
    lassign $candidate cell pin
    if {![dict exists $db_insts $cell]} {
      continue
    }
    set inst [dict get $db_insts $cell]
    set type [dict get $netlists(base) types $cell]
    if {![is_leaf $type] && [family [[$inst getMaster] getName]] ne [family $type]} {
      error "eco_patch: [$inst getName] is [[$inst getMaster] getName], $type in the netlist"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  if {$driver(base,$net) ne "input"} {
    lassign $driver(base,$net) cell pin
    set type [dict get $netlists(base) types $cell]
    if {[is_buffer $type]} {
      return [database_net [dict get $netlists(base) cells $cell A]]
    }
  }
  return ""
}

# patch plan
# Walking back from each changed endpoint, an ECO net whose logic the base already has, and
# whose net is still in the database, is reused. Everything else is built anew.
# A net whose complement the base has is reused through a new inverter.
set reused {}
set inverted {}
set chosen {}
set new_cells {}
proc plan {net} {
  global reused inverted chosen new_cells driver netlists base_nets mask
  if {[dict exists $reused $net] || [dict exists $inverted $net]} {
    return
  }
  set value [vector eco $net]
  foreach {kind match} [list reused $value inverted [expr {~$value & $mask}]] {
    if {![dict exists $base_nets $match]} {
      continue
    }
    foreach base_net [dict get $base_nets $match] {
      set db_net [database_net $base_net]
      if {$db_net ne ""} {
        dict set $kind $net $db_net
        dict set chosen $net $base_net
        return
      }
    }
  }
  if {[string match "1'b*" $net] || $driver(eco,$net) eq "input"} {
    error "eco_patch: no database net for $net"
  }
  lassign $driver(eco,$net) cell pin
  if {[dict exists $new_cells $cell]} {
    return
  }
  set type [dict get $netlists(eco) types $cell]
  if {[is_leaf $type]} {
    error "eco_patch: no database net for register output $cell/$pin"
  }
  set pins [dict get $netlists(eco) cells $cell]
  dict set new_cells $cell $type
  dict for {input input_net} $pins {
    if {$input ni [output_pins $type]} {
      plan $input_net
    }
  }
}

proc eco_net {endpoint} {
  global netlists
  lassign $endpoint kind name
  if {$kind eq "output"} {
    return [dict get $netlists(eco) outputs $name]
  }
  set split [string last / $name]
  return [dict get $netlists(eco) cells [string range $name 0 [expr {$split - 1}]] [string range $name [expr {$split + 1}] end]]
}

foreach endpoint $changed {
  plan [eco_net $endpoint]
}

# The database net of an ECO net, once it has one
proc target_net {net} {
  global reused eco_nets
  if {[dict exists $reused $net]} {
    return [dict get $reused $net]
  }
  if {[dict exists $eco_nets $net]} {
    return [dict get $eco_nets $net]
  }
  return ""
}
utl::report [format "ECO: %d cells to add, %d base nets reused, %d through an inverter" \
  [expr {[dict size $new_cells] + [dict size $inverted]}] [dict size $reused] [dict size $inverted]]

# edits
# The global router takes the routes of the unchanged nets from their guides and follows the
# edits, so that every net that they touch gets a new guide. Fill comes out first, to leave the
# reserve free for legalization.
remove_fillers
if {![grt::have_routes]} {
  error "eco_patch: the base database has no global routes"
}
global_route -start_incremental

# Touched nets lose their wires at the end, and the drivers that they leave are swept.
set touched {}
set orphans {}
proc disconnect {iterm} {
  global touched orphans
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend orphans [$other getInst]
      }
    }
    $iterm disconnect
  }
}
proc connect {iterm net} {
  global touched
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Where the ECO builds an endpoint's driver anew, the new cell takes over the endpoint's
# database net with its loads and name.
set eco_nets {}
foreach endpoint $changed {
  set net [eco_net $endpoint]
  lassign $endpoint kind name
  if {$kind eq "output"} {
    set base_net [dict get $netlists(base) outputs $name]
    set db_net [database_net $base_net]
    if {$db_net eq ""} {
      error "eco_patch: no database net for output $name"
    }
    set target [target_net $net]
    if {$target ne ""} {
      foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal]} {
          disconnect $iterm
          connect $iterm $target
        }
      }
      if {[llength [$db_net getBTerms]] > 0} {
        error "eco_patch: output $name is a slice port"
      }
    } else {
      lassign $driver(base,$base_net) cell
      set old_driver [expr {[dict exists $db_insts $cell] ? [dict get $db_insts $cell] : "NULL"}]
      if {$old_driver eq "NULL" || [[$old_driver findITerm [lindex $driver(base,$base_net) 1]] getNet] ne $db_net} {
        error "eco_patch: output $name has lost its driver in the database"
      }
      if {$db_net in [dict values $reused] || $db_net in [dict values $inverted]} {
        error "eco_patch: output $name carries logic that the ECO keeps"
      }
      foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
          disconnect $iterm
        }
      }
      dict set eco_nets $net $db_net
    }
  }
}

# new cells and nets
set added {}
set inverter [lsearch -inline -regexp [lsort [dict values [dict get $netlists(eco) types]]] {^INVx1_}]
if {[dict size $inverted] > 0 && $inverter eq ""} {
  error "eco_patch: no inverter in the ECO netlist"
}
dict for {net source} $inverted {
  set inst [odb::dbInst_create $block [new_master $inverter] "$prefix/eco_inv[string trim $net _]"]
  $module addInst $inst
  lappend added $inst
  set db_net [target_net $net]
  if {$db_net eq ""} {
    set db_net [odb::dbNet_create $block "$prefix/eco_net[string trim $net _]"]
    dict set eco_nets $net $db_net
  }
  connect [$inst findITerm A] $source
  connect [$inst findITerm Y] $db_net
}
foreach cell [lsort [dict keys $new_cells]] {
  set type [dict get $new_cells $cell]
  set name "$prefix/eco[string trim $cell _]"
  if {[$block findInst $name] ne "NULL"} {
    error "eco_patch: $name exists"
  }
  set inst [odb::dbInst_create $block [new_master $type] $name]
  $module addInst $inst
  lappend added $inst
  dict for {pin net} [dict get $netlists(eco) cells $cell] {
    set db_net [target_net $net]
    if {$db_net eq ""} {
      set db_net [odb::dbNet_create $block "$prefix/eco_net[string trim $net _]"]
      dict set eco_nets $net $db_net
    }
    connect [$inst findITerm $pin] $db_net
  }
}

# register inputs
foreach endpoint $changed {
  lassign $endpoint kind name
  if {$kind ne "register"} {
    continue
  }
  set split [string last / $name]
  set register [string range $name 0 [expr {$split - 1}]]
  set iterm [[dict get $db_insts $register] findITerm [string range $name [expr {$split + 1}] end]]
  set net [eco_net $endpoint]
  set db_net [target_net $net]
  disconnect $iterm
  connect $iterm $db_net
}

# dead gates
# A cell whose outputs drive nothing is removed, and then whatever fed only it, back to the
# registers and macros.
set removed {}
set empty_nets {}
while {[llength $orphans] > 0} {
  set orphans [lassign $orphans inst]
  if {[lsearch -exact $removed $inst] >= 0 || [lsearch -exact $added $inst] >= 0} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$inst isFixed]
      || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    disconnect $iterm
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      lappend empty_nets $net
    }
  }
  lappend removed $inst
  utl::report "ECO: removed [$inst getName] ([$master getName])"
  odb::dbInst_destroy $inst
}
set removed_count [llength $removed]

# Every base cell that only the changed endpoints needed must be gone.
proc base_cone {net cells_name} {
  upvar $cells_name cells
  global driver netlists
  if {[string match "1'b*" $net] || $driver(base,$net) eq "input"} {
    return
  }
  lassign $driver(base,$net) cell
  set type [dict get $netlists(base) types $cell]
  if {[dict exists $cells $cell] || [is_leaf $type]} {
    return
  }
  dict set cells $cell 1
  dict for {pin input} [dict get $netlists(base) cells $cell] {
    if {$pin ni [output_pins $type]} {
      base_cone $input cells
    }
  }
}
proc base_endpoint_net {endpoint} {
  global netlists
  lassign $endpoint kind name
  if {$kind eq "output"} {
    return [dict get $netlists(base) outputs $name]
  }
  set split [string last / $name]
  return [dict get $netlists(base) cells [string range $name 0 [expr {$split - 1}]] [string range $name [expr {$split + 1}] end]]
}
set live {}
set endpoints {}
dict for {bit net} [dict get $netlists(base) outputs] {
  lappend endpoints [list output $bit]
}
foreach register $registers(base) {
  set type [dict get $netlists(base) types $register]
  foreach pin [dict keys [dict get $netlists(base) cells $register]] {
    if {$pin ne "CLK" && $pin ni [output_pins $type]} {
      lappend endpoints [list register $register/$pin]
    }
  }
}
foreach endpoint $endpoints {
  if {$endpoint ni $changed} {
    base_cone [base_endpoint_net $endpoint] live
  }
}
foreach net [dict values $chosen] {
  base_cone $net live
}
set stale {}
foreach endpoint $changed {
  base_cone [base_endpoint_net $endpoint] stale
}
set kept {}
foreach cell [dict keys $stale] {
  if {![dict exists $live $cell] && [dict exists $db_names $cell] && [$block findInst [dict get $db_names $cell]] ne "NULL"} {
    lappend kept [dict get $db_names $cell]
  }
}
if {[llength $kept] > 0} {
  error "eco_patch: cells of the old logic still drive loads: [join $kept {, }]"
}

# placement
# The new cells go into the band over the credit SRAM stacks that the floorplan kept free for
# them, each near the cells that it connects to. Legalization moves only them.
set stacks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    lappend stacks [$inst getBBox]
  }
}
if {[llength $stacks] == 0} {
  error "eco_patch: no credit SRAMs placed"
}
set core [$block getCoreArea]
set left [tcl::mathfunc::min {*}[lmap box $stacks {$box xMin}]]
set right [tcl::mathfunc::max {*}[lmap box $stacks {$box xMax}]]
set bottom [expr {[tcl::mathfunc::max {*}[lmap box $stacks {$box yMax}]] + round(2.0 * $dbu)}]
set top [expr {min([$core yMax], $bottom + round(8.0 * $dbu))}]
utl::report [format "ECO: reserve band of %.1f x %.1f um at (%.1f, %.1f)" \
  [expr {($right - $left) / double($dbu)}] [expr {($top - $bottom) / double($dbu)}] \
  [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]

set anchors {}
foreach inst $added {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [lrange [$net getITerms] 0 15] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [lsearch -exact $added $other_inst] < 0} {
        lassign [$other_inst getLocation] x y
        lappend points [list $x $y]
      }
    }
  }
  dict set anchors $inst $points
}
set positions {}
foreach inst $added {
  dict set positions $inst [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}
for {set pass 0} {$pass < 10} {incr pass} {
  foreach inst $added {
    set points [dict get $anchors $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $positions $other_inst]} {
          lappend points [dict get $positions $other_inst]
        }
      }
    }
    set count [expr {max(1, [llength $points])}]
    set x [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / $count}]
    set y [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / $count}]
    dict set positions $inst [list [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]]
  }
}
foreach inst $added {
  $inst setLocation {*}[dict get $positions $inst]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst [$inst getLocation]
  }
}
detailed_placement
set moved 0
foreach {inst location} $locked {
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
check_placement -verbose

set inside 0
set displacement 0.0
foreach inst $added {
  lassign [$inst getLocation] x y
  if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
    incr inside
  }
  lassign [dict get $positions $inst] x0 y0
  set displacement [expr {max($displacement, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
}
utl::report [format "ECO: %d of %d new cells in the reserve band, largest legalization move %.1f um" \
  $inside [llength $added] $displacement]

# routing
# The touched nets lose their wires, and the incremental global route gives them and the new
# nets their guides. The detailed router then routes every net without wires.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_patch.rpt

# The global router keeps a route for each net until the end of the incremental route, so the
# nets of the removed cells are deleted only now.
foreach net $empty_nets {
  odb::dbNet_destroy $net
}
global_connect

utl::report [format "ECO: %d cells added, %d removed, %d moved, %d nets to reroute" \
  [llength $added] $removed_count $moved [dict size $touched]]

write_db $::env(ECO_OUTPUT)
