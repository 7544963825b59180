set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set level [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# PIN SHAPES
# Each shape of each pin, with the edge that it touches. A supply strap that
# touches no edge is listed as inside.
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edges {}
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[llength $edges] > 1} {
        error "[$bterm getName] touches [join $edges { and }] at once"
      }
      set edge [expr {[llength $edges] ? [lindex $edges 0] : "inside"}]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [string tolower [$bterm getSigType]] [[$box getTechLayer] getName] $x $y \
        [expr {[$box getDX] / $dbu}] [expr {[$box getDY] / $dbu}]]
    }
  }
}

# PIN ORDER
# Along each edge from its south or west end.
set file [open $::env(HANDOFF_OUT) w]
puts $file "level,pin,direction,use,layer,edge,order,x_um,y_um,width_um,height_um"
set signal_pins 0
foreach edge {west south east north inside} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction use layer x y width height
    incr order
    if {$use ni {power ground}} {
      incr signal_pins
    }
    puts $file [format "%s,%s,%s,%s,%s,%s,%d,%.3f,%.3f,%.3f,%.3f" $level $name $direction $use $layer $edge $order \
      $x $y $width $height]
  }
}
close $file

set signals [llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$signal_pins != $signals} {
  error "$signal_pins signal pin shapes for $signals signal ports"
}
puts "PINS $::env(HANDOFF_OUT): $signals signal pins, [llength $rows] shapes in all"
