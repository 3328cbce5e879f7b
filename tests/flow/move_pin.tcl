# ------------------------------------------------------------------------------
# move_pin.tcl    Bad database: west-most north pin moved east
# ------------------------------------------------------------------------------
read_db $::env(MOVE_FROM)
set block [ord::get_db_block]
set top [[$block getDieArea] yMax]
set dbu [$block getDbUnitsPerMicron]

set north {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == $top} {
        lappend north [list [$box xMin] $bterm $box]
      }
    }
  }
}
set north [lsort -integer -index 0 $north]
lassign [lindex $north 0] - moved box
lassign [lindex $north end] east - east_box

# One track pitch east of the east-most pin, on the same layer
set layer [$box getTechLayer]
set x [expr {([$east_box xMin] + [$east_box xMax]) / 2.0 + [$layer getPitchX]}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
place_pin -pin_name [$moved getName] -layer [$layer getName] \
  -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
  -pin_size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
puts "moved [$moved getName] to x = [expr {$x / $dbu}] um"
write_db $::env(MOVE_TO)
