source [file dirname [info script]]/../common/libraries.tcl
source [file dirname [info script]]/port_timing.tcl

set corner_process {slow SS fast FF}
set corner $::env(HANDOFF_CORNER)
set model $::env(HANDOFF_VIEW_LIB)
set model_early $::env(HANDOFF_VIEW_EARLY_LIB)

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

proc sdc_lines {file command} {
  set text [read [set channel [open $file]]]
  close $channel
  return [lsearch -all -inline -regexp [split $text \n] "^$command\\s"]
}

# LIBERTY
# The corner's combinational cells, for the SDC's driving cells, and the
# hand-off pair of the model, read as a chip flow reads it: the late library
# for max analysis and the early one for min analysis.
foreach lib [corner_libs [dict get $corner_process $corner]] {
  if {![string match *_SEQ_* [file tail $lib]]} {
    read_liberty $lib
  }
}
read_liberty -max $model
read_liberty -min $model_early

# WRAPPER
# One instance of the model, every pin on a port of the same name, and no
# wires, so that each output's load is the SDC's load alone.
read_verilog $::env(HANDOFF_WRAPPER)
link_design almonte_emt_readback
set block [get_cells u_block]
if {[get_property $block ref_name] ne "almonte_emt"} {
  error "u_block of the wrapper is not an instance of almonte_emt"
}

# CONSTRAINTS
# The hand-off SDC's clocks, derates, case analysis, drivers and loads, which
# name ports and clocks alone. Every port delay is 0 on the SDC's clock,
# since the figures count from the ports, and each input that the block
# bounds by set_max_delay gets the same bound here.
set sdc $::env(HANDOFF_SDC)
set_units -time ps -capacitance fF
set_operating_conditions -analysis_type on_chip_variation
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis
                 set_load set_driving_cell} {
  foreach line [sdc_lines $sdc $command] {
    if {$command in {set_timing_derate set_case_analysis} && [regexp {\[get_(pins|cells|lib_cells|nets)} $line]} continue
    eval $line
  }
}

# The arcs carry the block's derates, so the model instance is not derated
# again. Checks take no derate in the SDC either.
set_timing_derate -early -cell_delay 1.0 $block
set_timing_derate -late -cell_delay 1.0 $block

foreach command {set_input_delay set_output_delay} {
  set seen {}
  foreach line [sdc_lines $sdc $command] {
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
      error "$sdc: cannot read '$line'"
    }
    if {[regexp {\-clock_fall} $line]} {
      error "$sdc: a port delay on a falling clock edge, which the readback does not place"
    }
    if {[dict exists $seen $port,$clock]} continue
    dict set seen $port,$clock 1
    $command 0 -clock [get_clocks $clock] -add_delay [get_ports $port]
  }
}

set channel [open $::env(HANDOFF_BLOCK)]
gets $channel
set bounded {}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] port clock clock_edge arc data_edge value end bound
  if {$bound ne "" && $port ni $bounded} {
    lappend bounded $port
    set_max_delay -ignore_clock_latency $bound -from [get_ports $port]
  }
}
close $channel

# MODEL TIMING
set rows [port_figures]
write_figures $::env(HANDOFF_OUT) $rows
puts "READBACK $model and $model_early: [dict size $rows] arcs of [llength [data_ports]] data ports timed through the model"
