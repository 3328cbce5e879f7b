# ------------------------------------------------------------------------------
# views.tcl    Hand-off views of the final block
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

set out $::env(BUILD_DIR)
set views $out/views
file mkdir $views
lassign $::env(VIEW) kind name

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------
# Each session loads one corner. With several loaded, a timing model takes the
# slow clock-to-output at every corner and hides hold at the next level.
set corner [expr {$kind eq "liberty" ? $name : "tt"}]
define_corners $corner
foreach lib [corner_libs [string toupper $corner]] {
  read_liberty -corner $corner $lib
}
read_db $out/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

if {$kind eq "liberty"} {

  # The model is written from the SDC without its set_driving_cell, which would
  # otherwise be counted into every arc (about 25 ps here) and show the next
  # level better hold than it has.
  set stripped $out/objects/fbc_nodrive.sdc
  file mkdir [file dirname $stripped]
  set handle [open $stripped w]
  foreach sdc {constraints/fbc_func.sdc constraints/fbc.sdc} {
    set channel [open $sdc]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    foreach line [split $text "\n"] {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $handle $line
      }
    }
  }
  close $handle

  # The SPEF comes first, since the constraints pick each port budget's
  # reference register on the clock arrivals loaded when they are read
  read_spef -corner $corner $out/6_final_$corner.spef
  read_sdc $stripped
  set_propagated_clock [all_clocks]

  write_timing_model -library_name fbc_$corner -cell_name fbc $views/fbc_$corner.lib

  # The model writes the supplies as plain inputs, which a chip netlist would
  # have to drive as signals. They become supply pins on the corner's voltage.
  set handle [open $views/fbc_$corner.lib]
  set text [read $handle]
  close $handle
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text - voltage]} {
    error "fbc_$corner.lib states no nom_voltage"
  }
  set supplies 0
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    incr supplies [regsub $pattern $text "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text]
  }
  if {$supplies != 2} {
    error "fbc_$corner.lib: $supplies of the two supply pins found"
  }
  regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" text
  set handle [open $views/fbc_$corner.lib w]
  puts -nonewline $handle $text
  close $handle
  report_worst_slack -max
  report_worst_slack -min
  exit
}

# ------------------------------------------------------------------------------
# SDC by mode
# ------------------------------------------------------------------------------

if {$kind eq "sdc"} {
  read_spef -corner $corner $out/6_final_$corner.spef
  foreach sdc [list constraints/fbc_$name.sdc constraints/fbc.sdc] {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/fbc_$name.sdc
  exit
}

# ------------------------------------------------------------------------------
# Abstract and pin order
# ------------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/fbc.lef

# North-edge order, west to east, as the abutting switch must see it
set units [$block getDbUnitsPerMicron]
set top [[$block getDieArea] yMax]
set north {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == $top} {
        lappend north [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] [[$box getTechLayer] getName]]
      }
    }
  }
}
set handle [open $views/fbc_north_pins.txt w]
puts $handle [format "%-6s %-24s %10s  %s" index pin x_um layer]
set index 0
foreach entry [lsort -integer -index 0 $north] {
  lassign $entry x pin layer
  puts $handle [format "%-6d %-24s %10.3f  %s" $index $pin [expr {double($x) / $units}] $layer]
  incr index
}
close $handle
puts "North edge: $index pins"
