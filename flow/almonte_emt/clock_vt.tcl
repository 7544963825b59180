source flow/common/steps.tcl

set build $::env(TOP_BUILD)
read_db $build/5_3_closure.odb

# CLOCK CELL VT SWAPS
# Each "instance:vt" of CLOCK_VT_SWAPS takes that Vt of its master, with the
# same footprint and pins, so that no wire changes (flow/almonte_emt.mk gives
# the reason).
swap_vt $::env(CLOCK_VT_SWAPS) CLOCK_VT_SWAPS

write_db $build/5_4_clock_vt.odb
