source [file dirname [info script]]/../common/libraries.tcl

set_thread_count $::env(FLOW_THREADS)

# TECHNOLOGY AND CELLS
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(BANK_LEF)
source $platform_dir/liberty_suppressions.tcl

# CORNERS
# Slow and fast, each with the bank's own view of that corner. The SRAMs
# sit inside the banks, so the top reads no SRAM view.
set corner_process {slow SS fast FF}
set bank_views [dict create slow $::env(BANK_LIB) fast $::env(BANK_FAST_LIB)]
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [corner_libs [dict get $corner_process $corner]] [list [dict get $bank_views $corner]]] {
    read_liberty -corner $corner $lib
  }
}

# BANK BALANCE
# Bank flops sit at the pin latency plus the view's insertion delay, taken
# as the middle of its clock tree path arcs.
proc view_insertion {view} {
  set text [read [set file [open $view]]]
  close $file
  set values {}
  foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      error "$view has no ${side}_clock_tree_path arc"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# {corner {top flop mean, bank flop mean, top minus bank}} in ps
proc bank_balance {banks} {
  set insertion [dict create slow [view_insertion $::env(BANK_LIB)] fast [view_insertion $::env(BANK_FAST_LIB)]]
  set found {}
  foreach corner {slow fast} {
    set top [mean_clock_arrival clk $corner]
    set sum 0.0
    foreach bank $banks {
      set vertex [lindex [[get_pins $bank/clk] vertices] 0]
      set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
      set sum [expr {$sum + [sta::time_sta_ui $arrival] + [dict get $insertion $corner]}]
    }
    set bank_mean [expr {$sum / [llength $banks]}]
    dict set found $corner [list $top $bank_mean [expr {$top - $bank_mean}]]
  }
  return $found
}

# GLOBAL ROUTE
# Runs the global router and keeps its final congestion table. The router
# stops on overflow by itself, and the table's total is checked as well.
proc route_globally {report args} {
  utl::teeStringBegin
  global_route -verbose {*}$args
  set text [utl::teeStringEnd]
  set total [lsearch -inline -regexp [split $text \n] {^Total\s}]
  if {![regexp {(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $total -> horizontal vertical overflow]} {
    error "no congestion total in the global router's output"
  }
  set file [open $report w]
  puts $file "global route overflow $overflow (worst gcell $horizontal horizontal, $vertical vertical)"
  close $file
  if {$overflow > 0} {
    error "global route overflow $overflow"
  }
  return $overflow
}
