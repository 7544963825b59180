source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../common/steps.tcl

set build $::env(TOP_BUILD)
read_db $build/4_1_cts.odb

# TIMING SETUP
# The port budgets count from the mean clock arrival, so the constraints are
# read again with the tree built. The scan enable is freed, so that the shift
# paths from QN to SI get hold repair.
read_functional_constraints almonte_emt $::env(FLOW_PERIOD)
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer M4
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# TRIAL ROUTE
# Repair works on global-route parasitics, which see the spine's detours.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUSTMENT)
pin_access
route_globally $build/reports/4_cts_trial_overflow.txt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
# Hold repair here works on placement parasitics. On global-route parasitics
# each inserted buffer reroutes its nets by maze, and with the 2.7 um M7 grid
# that took 20 minutes for the first 160 of some 1,300 buffers. The global
# route stage repairs hold again on global-route parasitics.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
route_globally $build/reports/4_cts_overflow.txt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/4_cts.odb
