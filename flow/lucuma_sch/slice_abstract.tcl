# Slice views for the top: Liberty of one corner, and the abstract LEF

set ::env(ABSTRACT_SDC) $::env(SLICE_SDC)
source [file join [file dirname [info script]] .. common abstract.tcl]
