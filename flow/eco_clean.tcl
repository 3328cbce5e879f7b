# ------------------------------------------------------------------------------
# eco_clean.tcl    Reroute around the ECO route's last violations
# ------------------------------------------------------------------------------
source flow/settings.tcl
source flow/load.tcl

set out $::env(ECO_DIR)
set reports $out/reports

read_corners
read_db $out/5_route_eco.odb
set_parasitics
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Markers of the ECO's route
# ------------------------------------------------------------------------------
# The ECO's incremental route leaves the markers that its router could not
# clear (run 16: 428, stuck from the 4th iteration to the 64th), where the
# setup Vt swaps had many nets of one dense area rerouted at once.
# The router writes no report when it leaves no marker
proc read_markers {report} {
  if {![file exists $report]} {
    return {}
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers {}
  foreach {- nets x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend markers [list $nets $x0 $y0 $x1 $y1]
  }
  set count [regexp -all {violation type} $text]
  if {$count != [llength $markers]} {
    error "eco_clean: $count violations in $report, [llength $markers] read"
  }
  return $markers
}

set markers [read_markers $reports/5_route_drc.rpt]
puts "ECO route markers: [llength $markers]"
if {![llength $markers]} {
  write_db $out/5_route.odb
  exit
}

# ------------------------------------------------------------------------------
# Nets to reroute
# ------------------------------------------------------------------------------
# Every net named by a marker, and every net of at most 12 pins with a pin
# within 3 um of a marker, loses its wires and keeps its guide. The router
# then has the neighbourhood to itself, as in the block's first detailed
# route, which left no violation there. Larger nets keep their wires unless
# a marker names them, since they reach far beyond it.
set grow 3.0
set small_net 12
set boxes {}
set reroute {}
foreach marker $markers {
  lassign $marker nets x0 y0 x1 y1
  lappend boxes [list [expr {($x0 - $grow) * $units}] [expr {($y0 - $grow) * $units}] \
                      [expr {($x1 + $grow) * $units}] [expr {($y1 + $grow) * $units}]]
  foreach {- name} [regexp -all -inline {net:(\S+)} $nets] {
    dict set reroute $name 1
  }
}

proc in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![in_boxes $x $y $boxes]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} &&
        [llength [$net getITerms]] <= $small_net} {
      dict set reroute [$net getName] 1
    }
  }
}

set destroyed 0
dict for {name -} $reroute {
  # The report escapes brackets as the database does, mostly
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    if {$name in {VDD VSS}} {
      continue
    }
    error "eco_clean: marker net $name is not in the database"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Nets rerouted around the markers: $destroyed"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# As in the ECO, the router can stop on a pin without an access point
# (DRT-1231, run 16: u_writer.w_ring_data_q[429]/SI after two iterations).
# The wires of that cell's nets are destroyed too and the route runs again.
for {set attempt 0} {$attempt < 3} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/5_route_drc_clean.rpt -droute_end_iter 64 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins]} {
    error $message
  }
  foreach {match pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, which is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "Rerouting the nets of [$inst getName] after DRT-1231"
  }
}
if {$failed} {
  error "eco_clean: detailed route still stops on pins without access points: $message"
}

set left [llength [read_markers $reports/5_route_drc_clean.rpt]]
puts "Detailed route violations after the reroute: $left"
if {![design_is_routed -verbose]} {
  error "eco_clean: the reroute left unrouted nets"
}

write_db $out/5_route.odb
