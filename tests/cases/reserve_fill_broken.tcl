# Broken case of the SRAM supply check in the slice's final stage: the VDD straps on M5 over
# the first SRAM are taken off, so that its grid reaches no M6 strap of VDD.
set victim ""
foreach inst [$block getInsts] {
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    set victim $inst
    break
  }
}
set bbox [$victim getBBox]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box xMin] >= [$bbox xMin]
        && [$box xMax] <= [$bbox xMax] && [$box yMin] < [$bbox yMax] && [$box yMax] > [$bbox yMin]} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
utl::report "Broken case: $removed VDD straps on M5 taken off [$victim getName]"
