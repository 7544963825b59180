set period 10000 ;# ps, both clocks

# CLOCK CLK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CLOCK CLK_REG
create_clock -name clk_reg -period $period [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Scan shift holds the scan enable high, which selects SI at every flop and
# opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Scan shift holds test mode high.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
# As in functional mode.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set main_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival clk_reg]

# PORTS
# In shift every port of a domain, scan and functional alike, gets the lookup
# ports' shares of the period. Chain 35 and the register port run on clk_reg,
# everything else on clk.
set port_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[35]}]
set port_outputs [get_ports {reg_ack reg_rdata* scan_out[35]}]
set main_inputs [get_ports {lkp_req_*}]
set main_outputs [get_ports {lkp_rsp_*}]
for {set chain 0} {$chain < 35} {incr chain} {
  lappend main_inputs [get_ports "scan_in\[$chain\]"]
  lappend main_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$main_outside -max [expr {$period * 40 / 100.0}] $main_inputs
set_input_delay {*}$main_outside -min 0 $main_inputs
set_output_delay {*}$main_outside -max [expr {$period * 45 / 100.0}] $main_outputs
set_output_delay {*}$main_outside -min 0 $main_outputs
set_input_delay {*}$port_outside -max [expr {$period * 40 / 100.0}] $port_inputs
set_input_delay {*}$port_outside -min 0 $port_inputs
set_output_delay {*}$port_outside -max [expr {$period * 45 / 100.0}] $port_outputs
set_output_delay {*}$port_outside -min 0 $port_outputs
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
# The clocks stay asynchronous in shift, and no chain crosses between them.
# The functional crossings keep the bounds of functional mode.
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
