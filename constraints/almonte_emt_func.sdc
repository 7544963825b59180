if {![info exists ::PERIOD]} {
  set ::PERIOD 980 ;# ps
}
set period $::PERIOD
set port_period 8000 ;# ps

# CLOCK CLK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {$period * 3 / 100.0}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CLOCK CLK_REG
create_clock -name clk_reg -period $port_period [get_ports clk_reg]
set_clock_uncertainty -setup [expr {$port_period * 3 / 100.0}] [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# DERATES
# The banks are read by views of their own layout at each corner, so no
# instance here has a typical view only.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode holds the scan enable low, which also keeps every clock
# gate's test enable off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test mode low.
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICAL
# Every input, the clocks too, is driven by a chip-level repeater, and every
# output drives a few gate inputs of the match-action stage or the chip's
# register bus.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set main_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival clk_reg]

# LOOKUP INTERFACE
set lookup_inputs [get_ports lkp_req_*]
set lookup_outputs [get_ports lkp_rsp_*]
set_input_delay {*}$main_outside -max [expr {$period * 40 / 100.0}] $lookup_inputs
set_input_delay {*}$main_outside -min 0 $lookup_inputs
set_output_delay {*}$main_outside -max [expr {$period * 45 / 100.0}] $lookup_outputs
set_output_delay {*}$main_outside -min 0 $lookup_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$port_outside -max 3200 $register_inputs
set_input_delay {*}$port_outside -min 0 $register_inputs
set_output_delay {*}$port_outside -max 3200 $register_outputs
set_output_delay {*}$port_outside -min 0 $register_outputs

# TEST PORTS
# The tester holds the scan ports still in functional mode, so they get only a
# nominal outside delay of a tenth of the period. Chain 35 runs on clk_reg and
# every other chain on clk.
set main_scan_inputs {}
set main_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend main_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend main_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set port_scan_input [get_ports {scan_in[35]}]
set port_scan_output [get_ports {scan_out[35]}]
set_input_delay {*}$main_outside -max [expr {$period * 10 / 100.0}] $main_scan_inputs
set_input_delay {*}$main_outside -min 0 $main_scan_inputs
set_output_delay {*}$main_outside -max [expr {$period * 10 / 100.0}] $main_scan_outputs
set_output_delay {*}$main_outside -min 0 $main_scan_outputs
set_input_delay {*}$port_outside -max [expr {$port_period * 10 / 100.0}] $port_scan_input
set_input_delay {*}$port_outside -min 0 $port_scan_input
set_output_delay {*}$port_outside -max [expr {$port_period * 10 / 100.0}] $port_scan_output
set_output_delay {*}$port_outside -min 0 $port_scan_output
set_input_delay {*}$main_outside 0 [get_ports {scan_en test_mode}]

# RESETS
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
# rst_n is asynchronous and enters only its two-flop synchronizer.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_reset.u_main_sync.meta_q*/D}]
# rst_reg_n is asynchronous and enters only its two two-flop synchronizers,
# one in clk_reg and one in clk (u_port_up_sync, which holds off the bridge).
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_reg_n] -to [get_pins {u_reset.u_port_sync.meta_q*/D u_reset.u_port_up_sync.meta_q*/D}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# BRIDGE CROSSINGS
# The request and acknowledge levels cross into two-flop synchronizers, and
# the address, write data and read data are held stable while they cross.
set main_captures [get_pins {u_bridge.u_req_sync.meta_q*/D u_bridge.bus_we*/D bus_addr*/D bus_wdata*/D}]
set port_captures [get_pins {u_regport.u_ack_sync.meta_q*/D reg_rdata*/D}]
# clk_reg to clk is asynchronous, bounded well inside the two cycles of the request synchronizer.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_reg] -to $main_captures
# clk to clk_reg is asynchronous, bounded well inside the two cycles of the acknowledge synchronizer.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to $port_captures
# Asynchronous crossing, so hold has no meaning.
set_false_path -hold -from [get_clocks clk_reg] -to $main_captures
# Asynchronous crossing, so hold has no meaning.
set_false_path -hold -from [get_clocks clk] -to $port_captures
