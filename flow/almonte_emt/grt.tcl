source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../common/steps.tcl

set build $::env(TOP_BUILD)
read_db $build/4_cts.odb

# TIMING SETUP
read_functional_constraints almonte_emt $::env(FLOW_PERIOD)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# GLOBAL ROUTE
# Signals on M2 to M7 and the clock on M4 to M7. M1 is left to the cells'
# pins. The keep-out's obstructions stand on M1 to M7 from the floorplan.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUSTMENT)
pin_access
route_globally $build/reports/5_1_grt_trial_overflow.txt

# REPAIR
# Slew and capacitance keep a margin of 20%, since six pins that met the
# 320 ps limit here were up to 340 ps on the routed extraction.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

# LEGALIZATION AND FINAL ROUTE
detailed_placement
check_placement -verbose
global_connect
route_globally $build/reports/5_1_grt_overflow.txt -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ANTENNAS
# ASAP7's technology LEF has no antenna rules, so the check must find
# nothing. Any violation stops the stage.
set antenna_violations [check_antennas -report_file $build/reports/antenna_grt.rpt]
if {$antenna_violations != 0} {
  error "$antenna_violations antenna violations after global route"
}

write_db $build/5_1_grt.odb
