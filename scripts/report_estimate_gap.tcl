# ------------------------------------------------------------------------------
# report_estimate_gap.tcl    Stage estimates against extracted slack
# ------------------------------------------------------------------------------
# openroad -no_init -exit scripts/report_estimate_gap.tcl, with GAP_DATABASE
# naming a routed .odb that has its 6_final_ss.spef and 6_final_ff.spef beside
# it, and GAP_REPORT naming the report to write

source flow/settings.tcl
source flow/load.tcl
set_thread_count 4

set window_ps 60.0

foreach variable {GAP_DATABASE GAP_REPORT} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}
set database $::env(GAP_DATABASE)
set report   $::env(GAP_REPORT)
set folder   [file dirname $database]
foreach file [list $database $folder/6_final_ss.spef $folder/6_final_ff.spef] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

set ::clock_tree_built 1
load_design $database
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist lookups
# ------------------------------------------------------------------------------

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    if {[string tolower [[$iterm getMTerm] getName]] eq "clk"} {
      return $iterm
    }
  }
  return NULL
}

# The cell that drives a register's clock pin, or "port"
proc leaf_driver {inst} {
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no connected clock pin"
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return port
  }
  return [[$driver getInst] getName]
}

# Whether a clock gate lies between a register and the clock port
proc is_gated {inst} {
  set net [[clock_iterm $inst] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $::gated_nets [$net getName]]} {
      return [dict get $::gated_nets [$net getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      dict set ::gated_nets [$net getName] 0
      return 0
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      dict set ::gated_nets [$net getName] 1
      return 1
    }
    set next NULL
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      error "clock walk from [$inst getName] stops at [$cell getName]"
    }
    set net $next
  }
  error "clock walk from [$inst getName] is deeper than 64 cells"
}
set gated_nets {}

# The port branch buffer above a register, or "" for a register outside the
# port branches. The walk stops at a clock gate, since the branches hang
# below the gates.
proc port_branch {inst} {
  set net [[clock_iterm $inst] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[string match port_clock_branch_* [$cell getName]]} {
      return [$cell getName]
    }
    if {![string match BUF* [[$cell getMaster] getName]]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  error "clock walk from [$inst getName] is deeper than 64 cells"
}

# Clock arrival at SS at the input of every port branch buffer
proc root_arrivals {} {
  set found {}
  foreach root $::port_roots {
    set vertex [lindex [[get_pins $root/A] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times core_clk ss]} {
      error "no core_clk arrival at SS on $root/A"
    }
    dict set found $root [expr {[dict get $times core_clk ss] * 1e12}]
  }
  return $found
}

proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} {
    return "output port"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set term [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return "SRAM input"
  }
  if {$term eq "SI"} {
    return "scan SI"
  }
  if {$term eq "D"} {
    return "flop D"
  }
  return "other ($term)"
}

# ------------------------------------------------------------------------------
# Collection
# ------------------------------------------------------------------------------
# Path ends are read out into lists at once, since the next timing update
# invalidates them. Slack is kept per endpoint, the worst over path groups.

proc endpoint_slacks {delay corner {classify 0}} {
  set ends [find_timing_paths -path_delay $delay -corner $corner \
              -group_path_count 1000000 -endpoint_path_count 1]
  set slacks {}
  foreach path_end $ends {
    set pin   [$path_end pin]
    set name  [get_full_name $pin]
    set slack [$path_end slack]
    if {![string is double -strict $slack]} {
      error "endpoint $name has no numeric slack: $slack"
    }
    set slack [expr {$slack * 1e12}]
    if {[dict exists $slacks $name] && [dict get $slacks $name] <= $slack} {
      continue
    }
    dict set slacks $name $slack
    if {!$classify} {
      continue
    }
    set start [get_property $path_end startpoint]
    if {[$pin is_top_level_port] || [$start is_top_level_port]} {
      set pair "port at one end"
    } else {
      set capture [leaf_driver [[sta::sta_to_db_pin $pin] getInst]]
      set launch  [leaf_driver [[sta::sta_to_db_pin $start] getInst]]
      set pair [expr {$capture eq $launch ? "shared leaf driver" : "different leaf drivers"}]
    }
    dict set ::classes $delay $name [list [endpoint_class $pin] $pair]
  }
  if {![dict size $slacks]} {
    error "no $delay endpoints at [string toupper $corner]"
  }
  return $slacks
}

# Clock arrival at SS of every register clock pin, midway between early and late
proc arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      dict set found [get_full_name $pin] [expr {[dict get $corners ss] * 1e12}]
    }
  }
  if {![dict size $found]} {
    error "no register clock arrivals"
  }
  return $found
}

# Wire capacitance at FF in fF, by clock trunk, clock leaf and signal nets
proc wire_capacitance {} {
  set scene [sta::find_scene ff]
  set sums {"clock trunk" 0.0 "clock leaf" 0.0 signal 0.0}
  foreach net [$::block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      continue
    }
    if {$type eq "CLOCK"} {
      set kind [expr {[$net getNonDefaultRule] ne "NULL" ? "clock trunk" : "clock leaf"}]
    } else {
      set kind signal
    }
    dict set sums $kind [expr {[dict get $sums $kind] + [$sta_net wire_capacitance $scene max] * 1e15}]
  }
  return $sums
}

proc collect {source {classify 0}} {
  dict set ::hold      $source [endpoint_slacks min ff $classify]
  dict set ::setup     $source [endpoint_slacks max ss $classify]
  dict set ::arrival   $source [arrivals]
  dict set ::roots     $source [root_arrivals]
  dict set ::wire_caps $source [wire_capacitance]
  puts [format "%-12s %6d hold and %6d setup endpoints" $source \
    [dict size [dict get $::hold $source]] [dict size [dict get $::setup $source]]]
}
set classes {min {} max {}}

set port_roots {}
foreach inst [$block getInsts] {
  if {[string match port_clock_branch_* [$inst getName]]} {
    lappend port_roots [$inst getName]
  }
}
if {![llength $port_roots]} {
  error "no port_clock_branch buffers"
}

# ------------------------------------------------------------------------------
# Placement estimate, as the clock tree stage sees it
# ------------------------------------------------------------------------------
set_wire_rc -clock -layer M5
estimate_parasitics -placement
collect placement

# ------------------------------------------------------------------------------
# Global-route estimate, as the global-route stage sees it
# ------------------------------------------------------------------------------
# The stage keeps the platform's clock wire RC. On the routed database the
# router only adds guides.
set_parasitics
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.20
pin_access
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
collect global_route

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------
foreach corner {ss ff} {
  utl::teeStringBegin
  read_spef -corner $corner $folder/6_final_$corner.spef
  set log [utl::teeStringEnd]
  if {[regexp -line {^.*(?:WARNING|ERROR).*$} $log line]} {
    error "6_final_$corner.spef: $line"
  }
}
collect extracted 1

# ------------------------------------------------------------------------------
# Statistics
# ------------------------------------------------------------------------------

# Nearest-rank percentile of a sorted list
proc percentile {sorted percent} {
  set index [expr {max(0, int(ceil($percent / 100.0 * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}

proc gap_row {label gaps} {
  if {![llength $gaps]} {
    return [format "%-24s %6d" $label 0]
  }
  set sorted [lsort -real $gaps]
  set count  [llength $sorted]
  set mean   [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  return [format "%-24s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $label $count $mean \
    [percentile $sorted 50] [percentile $sorted 1] [percentile $sorted 5] \
    [percentile $sorted 10] [lindex $sorted 0]]
}

proc spread_row {label gaps} {
  if {![llength $gaps]} {
    return [format "%-24s %6d" $label 0]
  }
  set count [llength $gaps]
  set mean  [expr {[tcl::mathop::+ {*}$gaps] / $count}]
  set sum   0.0
  foreach gap $gaps {
    set sum [expr {$sum + ($gap - $mean) ** 2}]
  }
  set sorted [lsort -real $gaps]
  return [format "%-24s %6d %7.1f %7.1f %7.1f %7.1f" $label $count $mean \
    [expr {sqrt($sum / $count)}] [lindex $sorted 0] [lindex $sorted end]]
}

set gap_heading [format "%-24s %6s %7s %7s %7s %7s %7s %7s" group count mean median "1%" "5%" "10%" worst]
set spread_heading [format "%-24s %6s %7s %7s %7s %7s" group count mean sigma min max]

# One table per estimate: every endpoint under the window on extracted
# parasitics, then by endpoint class and by launch and capture leaf driver
proc gap_tables {check delay} {
  set extracted [dict get [set ::$check] extracted]
  set lines {}
  foreach source {placement global_route} {
    set estimate [dict get [set ::$check] $source]
    set groups {all {}}
    dict for {name slack} $extracted {
      if {$slack >= $::window_ps} {
        continue
      }
      if {![dict exists $estimate $name]} {
        error "$check endpoint $name has no slack on the $source estimate"
      }
      set gap [expr {$slack - [dict get $estimate $name]}]
      lassign [dict get $::classes $delay $name] class pair
      dict lappend groups all $gap
      dict lappend groups $class $gap
      dict lappend groups $pair $gap
    }
    if {![llength [dict get $groups all]]} {
      error "no $check endpoint under $::window_ps ps on extracted parasitics"
    }
    lappend lines "" "Estimate: $source" $::gap_heading
    foreach group {all "SRAM input" "scan SI" "flop D" "output port"} {
      lappend lines [gap_row $group [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]]
    }
    foreach group [lsort [dict keys $groups "other*"]] {
      lappend lines [gap_row $group [dict get $groups $group]]
    }
    foreach group {"shared leaf driver" "different leaf drivers" "port at one end"} {
      lappend lines [gap_row $group [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]]
    }
  }
  return $lines
}

# ------------------------------------------------------------------------------
# Clock arrival by leaf net type
# ------------------------------------------------------------------------------
# Register clock pins of core_clk only, without the SRAMs, as the port
# alignment of the clock tree stage counts them
set clock_groups {}
set core_pins {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set name [get_full_name $pin]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set clock_groups $name SRAM
    continue
  }
  dict set core_pins $name 1
  dict set clock_groups $name [expr {[is_gated $inst] ? "gated (ICG)" : "ungated"}]
}
if {![dict size $core_pins]} {
  error "no core_clk register clock pins"
}

set means {}
foreach source {placement global_route extracted} {
  set sum 0.0
  dict for {name flag} $core_pins {
    set sum [expr {$sum + [dict get $::arrival $source $name]}]
  }
  dict set means $source [expr {$sum / [dict size $core_pins]}]
}

set arrival_lines {}
foreach source {placement global_route} {
  set groups {}
  dict for {name group} $clock_groups {
    set gap [expr {[dict get $arrival extracted $name] - [dict get $arrival $source $name]}]
    dict lappend groups $group $gap
    if {[string match u_writer.w_ring_* $name]} {
      dict lappend groups "w_ring registers" $gap
    }
  }
  lappend arrival_lines "" "Estimate: $source" $spread_heading
  foreach group {ungated "gated (ICG)" "w_ring registers" SRAM} {
    lappend arrival_lines [spread_row $group [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]]
  }
}

set ring_lines [list [format "%-24s %7s %7s %7s" source mean earliest latest]]
foreach source {placement global_route extracted} {
  set offsets {}
  dict for {name flag} $core_pins {
    if {[string match u_writer.w_ring_* $name]} {
      lappend offsets [expr {[dict get $arrival $source $name] - [dict get $means $source]}]
    }
  }
  if {![llength $offsets]} {
    error "no u_writer.w_ring_* register clock pins"
  }
  set sorted [lsort -real $offsets]
  lappend ring_lines [format "%-24s %7.1f %7.1f %7.1f" $source \
    [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [lindex $sorted 0] [lindex $sorted end]]
}

# ------------------------------------------------------------------------------
# Port branches
# ------------------------------------------------------------------------------
# Each branch's registers against the mean arrival, and its buffer input
# against the mean, which parts the gap into the path above the branch and
# the branch's own tree
set branch_members {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set name [get_full_name $pin]
  if {![dict exists $core_pins $name]} {
    continue
  }
  set root [port_branch [[sta::sta_to_db_pin $pin] getInst]]
  if {$root ne ""} {
    dict lappend branch_members $root $name
  }
}
set branch_lines [list [format "%-22s %9s %-14s %8s %8s %8s %8s" branch registers source root mean earliest latest]]
foreach root [lsort -dictionary [dict keys $branch_members]] {
  set names [dict get $branch_members $root]
  foreach source {placement global_route extracted} {
    set mean [dict get $means $source]
    set offsets {}
    foreach name $names {
      lappend offsets [expr {[dict get $arrival $source $name] - $mean}]
    }
    set sorted [lsort -real $offsets]
    lappend branch_lines [format "%-22s %9d %-14s %8.1f %8.1f %8.1f %8.1f" $root [llength $names] $source \
      [expr {[dict get $roots $source $root] - $mean}] \
      [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted 0] [lindex $sorted end]]
  }
}
if {![dict size $branch_members]} {
  error "no core_clk registers below the port branch buffers"
}

# ------------------------------------------------------------------------------
# Routed clock wiring
# ------------------------------------------------------------------------------
set units [$block getDbUnitsPerMicron]
set lengths {}
set net_counts {"clock trunk" 0 "clock leaf" 0}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set kind [expr {[$net getNonDefaultRule] ne "NULL" ? "clock trunk" : "clock leaf"}]
  dict incr net_counts $kind
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock net [$net getName] is not routed"
  }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set length [expr {double(max([$box getDX], [$box getDY])) / $units}]
      if {![dict exists $lengths $kind $layer]} {
        dict set lengths $kind $layer 0.0
      }
      dict set lengths $kind $layer [expr {[dict get $lengths $kind $layer] + $length}]
    }
  }
}

set layers {M1 M2 M3 M4 M5 M6 M7}
set wiring_lines [list [format "%-12s %6s [string repeat { %7s} [llength $layers]] %8s" \
  nets count {*}$layers total]]
foreach kind {"clock trunk" "clock leaf"} {
  set row {}
  set total 0.0
  foreach layer $layers {
    set length [expr {[dict exists $lengths $kind $layer] ? [dict get $lengths $kind $layer] : 0.0}]
    lappend row [format %.0f $length]
    set total [expr {$total + $length}]
  }
  lappend wiring_lines [format "%-12s %6d [string repeat { %7s} [llength $layers]] %8.0f" \
    $kind [dict get $net_counts $kind] {*}$row $total]
  dict set totals $kind $total
}

set rule_lines {}
set tech [[ord::get_db] getTech]
foreach rule [$block getNonDefaultRules] {
  foreach layer {M4 M5 M6 M7} {
    set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
    if {$layer_rule eq "NULL"} {
      continue
    }
    set default [$tech findLayer $layer]
    dict set rule_lines $layer [format "%-6s width %5.3f um (default %5.3f), spacing %5.3f um (default %5.3f)" \
      $layer [expr {double([$layer_rule getWidth]) / $units}] [expr {double([$default getWidth]) / $units}] \
      [expr {double([$layer_rule getSpacing]) / $units}] [expr {double([$default getSpacing]) / $units}]]
  }
  break
}

set cap_lines [list [format "%-24s %10s %10s %10s" source "clock trunk" "clock leaf" signal]]
foreach source {placement global_route extracted} {
  set caps [dict get $wire_caps $source]
  lappend cap_lines [format "%-24s %10.0f %10.0f %10.0f" $source \
    [dict get $caps "clock trunk"] [dict get $caps "clock leaf"] [dict get $caps signal]]
}
set per_um_lines {}
foreach kind {"clock trunk" "clock leaf"} {
  lappend per_um_lines [format "%-24s %10.3f fF/um" "extracted, $kind" \
    [expr {[dict get $wire_caps extracted $kind] / [dict get $totals $kind]}]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set hold_count  0
set setup_count 0
dict for {name slack} [dict get $hold extracted] {
  if {$slack < $window_ps} { incr hold_count }
}
dict for {name slack} [dict get $setup extracted] {
  if {$slack < $window_ps} { incr setup_count }
}

set lines [list \
  "Estimate gap: extracted slack minus estimated slack, per endpoint" \
  "" \
  "Generated by scripts/report_estimate_gap.tcl (make estimate-gap)." \
  "Database:  [file normalize $database]" \
  "SPEF:      [file normalize $folder/6_final_ss.spef], [file normalize $folder/6_final_ff.spef]" \
  "Constraints: constraints/fbc.sdc as the flow reads it, propagated clocks." \
  "Estimates: placement (clock wires as M5), global route (route stage layers)." \
  "Gap in ps: negative where extraction reads worse than the estimate." \
  "Percentiles are nearest-rank; worst is the most negative gap." \
  "" \
  "=== Hold at FF, endpoints under $window_ps ps extracted: $hold_count of [dict size [dict get $hold extracted]]"]
lappend lines {*}[gap_tables hold min]
lappend lines "" "=== Setup at SS, endpoints under $window_ps ps extracted: $setup_count of [dict size [dict get $setup extracted]]"
lappend lines {*}[gap_tables setup max]
lappend lines "" "=== Clock arrival at SS, extracted minus estimate (ps), core_clk register clock pins"
lappend lines {*}$arrival_lines
lappend lines "" "Offset of the u_writer.w_ring_* registers from the mean core_clk arrival at SS (ps)"
lappend lines {*}$ring_lines
lappend lines "" "=== Port branches: offset from the mean core_clk arrival at SS (ps)"
lappend lines "root: the branch buffer's input; mean, earliest, latest: its registers' clock pins"
lappend lines {*}$branch_lines
lappend lines "" "=== Clock wiring of the routed database"
lappend lines "" "Routed length by layer (um); trunk nets carry the tree's non-default rule"
lappend lines {*}$wiring_lines
lappend lines "" "Non-default rule of the trunk nets"
lappend lines {*}[dict values $rule_lines]
lappend lines "" "Total wire capacitance at FF (fF)"
lappend lines {*}$cap_lines
lappend lines {*}$per_um_lines

set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
