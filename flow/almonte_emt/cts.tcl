source [file dirname [info script]]/corners.tcl

set build $::env(TOP_BUILD)
read_db $build/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# TIMING SETUP
# Clock wires are estimated on M5, where the tree runs, at 19 ohm/um
# against the platform's default of 51.
set ::PERIOD $::env(FLOW_PERIOD)
read_sdc constraints/almonte_emt_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer M4
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# BANK CLOCK PINS
# The tree builder put the banks on a macro tree of their own and balanced
# it against the registers so coarsely that the bank flops came 85 to 120 ps
# before the top's at the slow corner and the top's own skew reached 345 ps.
# The bank pins come off the clock here and get a feed of their own.
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "emt_bank" ? [$inst getName] : [continue]}
}]]
if {[llength $banks] != 8} {
  error "expected 8 banks, found [llength $banks]"
}
foreach name $banks {
  set iterm [[$block findInst $name] findITerm clk]
  if {[$iterm getNet] eq "NULL"} {
    error "$name/clk is not connected"
  }
  $iterm disconnect
}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
set_propagated_clock [all_clocks]

# LEAF SPLIT
# The tree builder left a few leaf nets spanning 150 um of the narrow west
# strip, well past the cluster diameter, and their clock pins had up to
# 190 ps of slew on the global route. Such a leaf is cut along its longer
# side into runs no longer than CTS_LEAF_SPAN. The leaf buffer moves to the
# middle of the first run, and every other run gets a copy of it there, fed
# from the same net. The leaves behind clock gates have buffers of their own
# names (clkbuf_N_M__f_), so a leaf is found by its net's name. One such leaf
# of the operand gate spanned 72 um and read 67 ps of slew at TT in sign-off.
set limit [expr {round($::env(CTS_LEAF_SPAN) * $dbu)}]
set split_count 0
foreach leaf [$block getInsts] {
  if {![string match clkbuf_* [$leaf getName]]} continue
  set leaf_net [[$leaf findITerm Y] getNet]
  if {![string match clknet_*leaf* [$leaf_net getName]]} continue
  set sinks {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $limit} continue
  set axis [expr {$height > $width ? 2 : 1}]
  set runs {}
  set run {}
  foreach sink [lsort -integer -index $axis $sinks] {
    if {[llength $run] > 0 && [lindex $sink $axis] - [lindex $run 0 $axis] > $limit} {
      lappend runs $run
      set run {}
    }
    lappend run $sink
  }
  lappend runs $run
  set input_net [[$leaf findITerm A] getNet]
  set index 0
  foreach run $runs {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $run {lindex $sink 1}]] / [llength $run]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $run {lindex $sink 2}]] / [llength $run]}]
    if {$index == 0} {
      $leaf setLocation $x $y
      incr index
      continue
    }
    set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_split$index]
    incr index
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input_net
    set net [odb::dbNet_create $block [$copy getName]_clk]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    foreach sink $run {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr split_count
  }
}
puts "leaf buffers added by splitting: $split_count"

# CLOCK SOURCE
# The clock port's net, or the net behind its input buffer where there is
# one, feeds both the register tree and the bank feed.
set source_net [[$block findBTerm clk] getNet]
set source_box [[$block findBTerm clk] getBBox]
set port_loads [lmap iterm [$source_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set port_buffer [[lindex $port_loads 0] getInst]
  set source_net [[$port_buffer findITerm Y] getNet]
  set source_box [$port_buffer getBBox]
}
set source_loads [lmap iterm [$source_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set source_x [expr {[$source_box xMin] / double($dbu)}]
set source_y [expr {[$source_box yMin] / double($dbu)}]

# BANK FEED
# An H-tree of BUFx12 along the spine: a riser from the clock source to the
# spine's west end, a repeater, the centre, one buffer for each half and one
# for each column, which drives the two bank pins that face each other
# across the spine. Every bank sees the same number of stages and, beyond
# the centre, the same wire.
set feed_master [$db findMaster BUFx12_ASAP7_75t_L]
proc feed_stage {name x y input_net} {
  global block dbu feed_master
  set inst [odb::dbInst_create $block $feed_master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

set south_top 0
set north_bottom 1e12
set pin_x {}
foreach name $banks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  set pin_box [[$inst findITerm clk] getBBox]
  set column [expr {[string range $name 6 end] / 2}]
  dict lappend pin_x $column [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
}
set spine_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
set column_x [lmap column {0 1 2 3} {expr {[tcl::mathop::+ {*}[dict get $pin_x $column]] / 2.0}}]
set half_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
set centre_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]
set west_x [expr {[lindex $column_x 0] - 40.0}]

set feed_root [odb::dbNet_create $block bank_feed_root]
$feed_root setSigType CLOCK
set riser [feed_stage bank_feed_riser $west_x $spine_y $feed_root]
set trunk [feed_stage bank_feed_trunk [expr {($west_x + $centre_x) / 2}] $spine_y $riser]
set centre [feed_stage bank_feed_centre $centre_x $spine_y $trunk]
foreach half {0 1} {
  set half_net [feed_stage bank_feed_half$half [lindex $half_x $half] $spine_y $centre]
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set column_net [feed_stage bank_feed_column$column [lindex $column_x $column] $spine_y $half_net]
    foreach bank [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
      [[$block findInst u_bank$bank] findITerm clk] connect $column_net
    }
  }
}

# BALANCE
# Whichever side is early, the top's flops or the banks', is held back by a
# chain of BUFx4 at the source until the two means meet at the slow corner.
# The chain is cut at the first length that passes the other mean, or at
# the one before it when that one is nearer.
proc balance {} {
  global banks
  estimate_parasitics -placement
  return [bank_balance $banks]
}
proc slow_offset {figures} {
  return [lindex [dict get $figures slow] 2]
}

set feed_source [odb::dbInst_create $block $feed_master bank_feed_source]
$feed_source setLocation [expr {round($source_x * $dbu)}] [expr {round($source_y * $dbu)}]
$feed_source setPlacementStatus PLACED
[$feed_source findITerm A] connect $source_net
[$feed_source findITerm Y] connect $feed_root

set history [list [list 0 [balance]]]
set sign [expr {[slow_offset [lindex $history 0 1]] < 0 ? -1 : 1}]
set delayed [expr {$sign < 0 ? "top" : "bank"}]
set chain_loads [expr {$sign < 0 ? $source_loads : [list [$feed_source findITerm A]]}]
set chain_input $source_net
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set stages {}
while {$sign * [slow_offset [lindex $history end 1]] > 0} {
  set length [expr {[llength $stages] + 1}]
  if {$length > $::env(CTS_MAX_DELAY_STAGES)} {
    error "the $delayed side needs more than $::env(CTS_MAX_DELAY_STAGES) delay stages"
  }
  set inst [odb::dbInst_create $block $delay_master clock_balance_$length]
  $inst setLocation [expr {round($source_x * $dbu)}] [expr {round(($source_y + 0.27 * $length) * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_balance_${length}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $chain_input
  [$inst findITerm Y] connect $net
  foreach iterm $chain_loads {
    $iterm disconnect
    $iterm connect $net
  }
  lappend stages [list $inst $net $chain_input]
  set chain_input $net
  lappend history [list $length [balance]]
}
if {[llength $history] > 1 && abs([slow_offset [lindex $history end-1 1]]) < abs([slow_offset [lindex $history end 1]])} {
  lassign [lindex $stages end] inst net previous
  foreach iterm $chain_loads {
    $iterm disconnect
    $iterm connect $previous
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set stages [lrange $stages 0 end-1]
  lappend history [list [llength $stages] [balance]]
}

set report [open $build/reports/cts_balance.rpt w]
puts $report "delay stages on the $delayed side, then per corner: top flop mean, bank flop mean, top minus bank (ps)"
foreach step $history {
  lassign $step length figures
  set line [format "%2d" $length]
  dict for {corner values} $figures {
    append line [format "   %s %6.1f %6.1f %+6.1f" $corner {*}$values]
  }
  puts $report $line
}
close $report
puts [exec cat $build/reports/cts_balance.rpt]

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup -scenes slow -include_internal_latency
report_clock_skew -hold -scenes fast -include_internal_latency

write_db $build/4_1_cts.odb
