# ------------------------------------------------------------------------------
# eco_clean.tcl    Reroute the block after the ECO route's violations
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
# Every signal net loses its wires and keeps the ECO's guide, so the router
# starts over as in the block's first detailed route, which ended clean. A
# reroute of the markers' neighbourhood alone (run 16: 428 markers, clean in
# 26 min) stopped three times on DRT-1231 in run 17's ECO rerun and left 255
# markers that no later iteration moved. Clock nets keep the tree's wires.
set destroyed 0
set clock_nets 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  if {$type eq "CLOCK"} {
    incr clock_nets
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Nets rerouted: $destroyed, clock nets kept: $clock_nets"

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
