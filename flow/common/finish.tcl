source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/steps.tcl

set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
read_db $build/$::env(FINISH_FROM).odb
set block [ord::get_db_block]

# FILL
place_fillers

# The cells in the rows, taps and fillers included, must cover the rows.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
  }
}
if {$cell_area != $row_area} {
  error "cells cover [expr {double($cell_area) / $row_area}] of the rows after fill"
}

# SUPPLIES
global_connect
check_supplies

# DATABASE, DEF AND NETLIST
write_final $build
