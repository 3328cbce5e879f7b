# ------------------------------------------------------------------------------
# report_repair.tcl    Repair cells classed by the pin they protect
# ------------------------------------------------------------------------------
# openroad -no_init -exit scripts/report_repair.tcl, with REPAIR_DB naming the
# database and REPAIR_REPORT the report

source flow/settings.tcl
source flow/load.tcl

set failures {}
set report_lines {}

proc say {line} {
  lappend ::report_lines $line
  puts $line
}

proc finish {} {
  if {[info exists ::env(REPAIR_REPORT)]} {
    file mkdir [file dirname $::env(REPAIR_REPORT)]
    set handle [open $::env(REPAIR_REPORT) w]
    puts $handle [join $::report_lines \n]
    close $handle
  }
  if {[llength $::failures]} {
    foreach failure $::failures {
      puts "FAIL repair report: $failure"
    }
    exit 1
  }
  puts "PASS repair report: [file tail $::env(REPAIR_DB)]"
  exit 0
}

proc stop {text} {
  lappend ::failures $text
  finish
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
if {![info exists ::env(REPAIR_DB)] || $::env(REPAIR_DB) eq ""} {
  stop "no database named (REPAIR_DB)"
}
set database $::env(REPAIR_DB)
if {![file readable $database]} {
  stop "cannot read $database"
}
foreach lib [corner_libs SS] {
  if {![file readable $lib]} {
    stop "cannot read the kit's $lib"
  }
}

# The earlier stages of the same build tell the clock tree's cells from those
# of the global route, and both from the placement's own buffers
set stage_order  {4_place 5_cts 5_grt 5_route 6_final}
set stage_titles {placement {clock tree} {global route} {detailed route} finish}
set folder [file dirname $database]
set own_stage [file rootname [file tail $database]]
set own_index [lsearch $stage_order $own_stage]
if {$own_index < 0} {
  stop "$database is not named after a stage ([join $stage_order {, }])"
}
set earlier {}
foreach stage [lrange $stage_order 0 [expr {min($own_index, 3) - 1}]] {
  set path [file join $folder $stage.odb]
  if {![file readable $path]} {
    stop "cannot read $path, the $stage stage of the same build"
  }
  lappend earlier $stage $path
}

# ------------------------------------------------------------------------------
# Stage of every cell
# ------------------------------------------------------------------------------
set first_stage {}
set hold_cells 0
foreach {stage path} [list {*}$earlier $own_stage $database] {
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $path
  foreach inst [[[$reference getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {![dict exists $first_stage $name]} {
      dict set first_stage $name $stage
      if {$stage ne "4_place" && [regexp {^hold\d+$} $name]} {
        incr hold_cells
      }
    }
  }
  odb::dbDatabase_destroy $reference
}

# Every stage from the clock tree on repairs hold in this flow, so a database
# without hold buffers of its own is the wrong one, or their names changed
if {!$hold_cells} {
  stop "no hold buffers (hold<N>) in [file tail $database] beyond those of the placed database, so it holds no repair of the clock tree or global route"
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
load_design $database
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The clock tree stage estimated clock wires as M5, and so does this report.
# The global route's own parasitics are used where the database still holds
# its routes, and the extracted ones for the finished block.
set spef_ss [file join $folder [file rootname [file tail $database]]_ss.spef]
set spef_ff [file join $folder [file rootname [file tail $database]]_ff.spef]
if {$own_stage eq "6_final" && [file readable $spef_ss] && [file readable $spef_ff]} {
  read_spef -corner ss $spef_ss
  read_spef -corner ff $spef_ff
  set parasitics "extracted (SPEF)"
} elseif {$own_stage eq "5_grt" && ![catch {estimate_parasitics -global_routing}]} {
  set parasitics "global route estimate"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as M5"
}

# ------------------------------------------------------------------------------
# Repair cells by name
# ------------------------------------------------------------------------------
# repair_timing names its hold buffers hold<N> and its setup buffers
# rebuffer<N> and split<N>, with clone<N> for cloned drivers. repair_design
# and the long-wire repair use wire<N>, load_slew<N>, max_cap<N> and
# max_length<N>, and the placement's repair place<N>. The clock tree has the
# tree builder's clkbuf_ and delaybuf_ buffers and clkload dummy loads, and
# the clock tree stage's own port, SRAM and stray-sink buffers.
set kinds {
  hold       {^hold\d+$}
  setup      {^(rebuffer|split|clone)\d+$}
  electrical {^(wire|load_slew|max_cap|max_length|place)\d+$}
  clock      {^(clkbuf_|clkload|delaybuf_|port_clock_|sram_clock_branch_|clock_stray_buffer_)}
}
set kind_names {
  hold       "hold<N>"
  setup      "rebuffer<N> split<N> clone<N>"
  electrical "wire<N> load_slew<N> max_cap<N> max_length<N> place<N>"
  clock      "clkbuf_* clkload* delaybuf_* port_clock_* sram_clock_branch_* clock_stray_buffer_*"
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::units * $::units)}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

set repair {}
set census {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind ""
  foreach {candidate pattern} $kinds {
    if {[regexp $pattern $name]} {
      set kind $candidate
      break
    }
  }
  if {$kind eq ""} continue
  set stage [dict get $first_stage $name]
  if {$stage eq "5_route" || $stage eq "6_final"} {
    set stage 5_grt
  }
  dict incr census "$kind $stage"
  if {$stage ne "4_place"} {
    dict set repair $name [list $inst $kind $stage]
  }
}

# ------------------------------------------------------------------------------
# Sinks of every repair cell
# ------------------------------------------------------------------------------
# Each cell's output is followed through buffers and inverters, repair cells
# or not, to the first pins that are neither: the pins it protects.
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc sinks {inst} {
  set found {}
  set seen {}
  set nets [output_nets $inst]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![[$load getMaster] isBlock] && [is_buffer $load]} {
          lappend next {*}[output_nets $load]
        } else {
          lappend found [list pin $iterm]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Class of a pin by its kind alone; the startpoint of its hold path refines
# the data and scan pins below
proc pin_class {iterm} {
  set inst [$iterm getInst]
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] eq "CLOCK"} {
    return clock
  }
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[is_register $inst]} {
    switch -- [$mterm getName] {
      SI      { return scan }
      SE      { return other }
      default { return data }
    }
  }
  return other
}

set cell_sinks {}
set endpoint_class {}
set endpoint_pins {}
set endpoint_cell {}
set endpoint_net {}
dict for {name entry} $repair {
  set names {}
  foreach sink [sinks [lindex $entry 0]] {
    lassign $sink type object
    if {$type eq "port"} {
      set path $object
      set class output
      set net [[$block findBTerm $object] getNet]
    } else {
      set net [$object getNet]
      set path "[[$object getInst] getName]/[[$object getMTerm] getName]"
      set class [pin_class $object]
    }
    set pin [sta::find_pin $path]
    if {$pin eq "NULL"} {
      lappend failures "$path, a sink of $name, is not in the timing graph"
      continue
    }
    set endpoint [get_full_name $pin]
    if {![dict exists $endpoint_class $endpoint]} {
      dict set endpoint_class $endpoint $class
      dict set endpoint_pins $endpoint $pin
      dict set endpoint_net $endpoint $net
      dict set endpoint_cell $endpoint [expr {$type eq "port" ? "" : [get_full_name [$pin instance]]}]
    }
    lappend names $endpoint
  }
  dict set cell_sinks $name [lsort -unique $names]
}

# ------------------------------------------------------------------------------
# Hold paths at FF
# ------------------------------------------------------------------------------
# Clock arrival at every register and macro clock pin, midway between early
# and late, the same measure as the port budgets' mean arrival
set latency {}
set clock_of {}
set means {}
dict for {clock pins} [::clock_arrival::latencies {}] {
  set sum 0.0
  dict for {pin corners} $pins {
    set time [expr {[dict get $corners ff] * 1e12}]
    set owner [get_full_name [$pin instance]]
    dict set latency $owner $time
    dict set clock_of $owner $clock
    set sum [expr {$sum + $time}]
  }
  dict set means $clock [expr {$sum / [dict size $pins]}]
}

set timed_pins {}
dict for {endpoint pin} $endpoint_pins {
  if {[dict get $endpoint_class $endpoint] ne "clock"} {
    lappend timed_pins $pin
  }
}
set path_start {}
set path_slack {}
if {[llength $timed_pins]} {
  foreach path_end [find_timing_paths -path_delay min -corner ff -to $timed_pins \
                      -group_path_count [llength $timed_pins] -endpoint_path_count 1 -slack_max 1e6] {
    set endpoint [get_full_name [$path_end pin]]
    dict set path_slack $endpoint [expr {[$path_end slack] * 1e12}]

    # The path lists its pins from the endpoint back, with the launching
    # clock's network first once reversed. The startpoint is the last port or
    # register clock pin ahead of the endpoint: for an input port the clock
    # path of its reference register comes before it.
    set pins [lreverse [[$path_end path] pins]]
    set start ""
    foreach pin [lrange $pins 0 end-1] {
      if {[$pin is_top_level_port]} {
        set start [list port [get_full_name $pin]]
      } elseif {![$pin is_driver] && [dict exists $latency [get_full_name [$pin instance]]]} {
        set start [list cell [get_full_name [$pin instance]]]
      }
    }
    if {$start ne ""} {
      dict set path_start $endpoint $start
    }
  }
}

# An input port path is counted as such whatever pin it ends on, and a scan
# pin only as a hop when a chain flop launches it
dict for {endpoint class} $endpoint_class {
  if {![dict exists $path_start $endpoint]} continue
  lassign [dict get $path_start $endpoint] type start
  if {$type eq "port" && $class in {data scan sram}} {
    dict set endpoint_class $endpoint input
  } elseif {$class eq "scan" && ![dict exists $latency $start]} {
    dict set endpoint_class $endpoint other
  }
}

# Capture minus launch arrival; a port stands at the mean arrival of its
# clock, which is where its budget is referenced
proc endpoint_skew {endpoint} {
  if {![dict exists $::path_start $endpoint]} {
    return ""
  }
  lassign [dict get $::path_start $endpoint] type start
  set capture_cell [dict get $::endpoint_cell $endpoint]
  if {$type eq "cell" && [dict exists $::latency $start]} {
    set launch [dict get $::latency $start]
    set clock [dict get $::clock_of $start]
  } elseif {$type eq "port" && [dict exists $::clock_of $capture_cell]} {
    set clock [dict get $::clock_of $capture_cell]
    set launch [dict get $::means $clock]
  } else {
    return ""
  }
  if {$capture_cell eq ""} {
    return [expr {[dict get $::means $clock] - $launch}]
  }
  if {![dict exists $::latency $capture_cell]} {
    return ""
  }
  return [expr {[dict get $::latency $capture_cell] - $launch}]
}

# The delay that the repair cells add in front of a pin, from the minimum
# arrivals on both sides of each such cell. Hold slack less this delay is the
# estimate of the slack before repair; the load that a repair cell takes off
# its driver is not counted.
proc mean_arrival {pin} {
  set rise [get_property $pin arrival_min_rise]
  set fall [get_property $pin arrival_min_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    return ""
  }
  return [expr {($rise + $fall) / 2.0}]
}

proc repair_delay {endpoint} {
  set net [dict get $::endpoint_net $endpoint]
  set delay 0.0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![is_buffer $inst]} break
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} break
    if {[dict exists $::repair [$inst getName]] && [lindex [dict get $::repair [$inst getName]] 1] ne "clock"} {
      set out_pin [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]]
      set in_pin [sta::find_pin [$inst getName]/[[$input getMTerm] getName]]
      set out [expr {$out_pin eq "NULL" ? "" : [mean_arrival $out_pin]}]
      set in [expr {$in_pin eq "NULL" ? "" : [mean_arrival $in_pin]}]
      if {$out ne "" && $in ne ""} {
        set delay [expr {$delay + $out - $in}]
      }
    }
    set net [$input getNet]
  }
  return $delay
}

proc median {values} {
  set count [llength $values]
  if {!$count} {
    return ""
  }
  set values [lsort -real $values]
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

proc figure {value} {
  return [expr {$value eq "" ? "n/a" : [format %.1f $value]}]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
say "Repair cells of [file normalize $database]"
say "Parasitics: $parasitics. Constraints: the flow's, read alone (scan_en and test_mode free)."
say ""

say "Cells by name pattern and the stage that added them."
say [format "%-11s %-82s %10s %10s %12s" kind names placement {clock tree} {global route}]
foreach {kind pattern} $kinds {
  set counts {}
  foreach stage {4_place 5_cts 5_grt} {
    lappend counts [expr {[dict exists $census "$kind $stage"] ? [dict get $census "$kind $stage"] : 0}]
  }
  say [format "%-11s %-82s %10d %10d %12d" $kind [dict get $kind_names $kind] {*}$counts]
}
say ""

# A cell whose sinks fall in several classes is counted once, in the first
# of this order
set class_order  {clock sram scan output input data other}
set class_titles {
  clock  "clock pins (tree)"
  sram   "SRAM input pins"
  scan   "scan-in hop"
  output "output ports"
  input  "input port paths"
  data   "flop data pins"
  other  "other"
}

set reported_stages [expr {$own_stage eq "5_cts" ? {5_cts} : {5_cts 5_grt}}]
foreach stage $reported_stages {
  set title [lindex $stage_titles [lsearch $stage_order $stage]]
  set cells {}
  set areas {}
  set mixed 0
  set class_endpoints {}
  dict for {name entry} $repair {
    lassign $entry inst kind cell_stage
    if {$cell_stage ne $stage} continue
    set classes {}
    foreach endpoint [dict get $cell_sinks $name] {
      set class [dict get $endpoint_class $endpoint]
      lappend classes $class
      dict set class_endpoints $class $endpoint 1
    }
    set classes [lsort -unique $classes]
    if {[llength $classes] > 1} {
      incr mixed
    }
    set chosen other
    if {$kind eq "clock"} {
      set classes clock
    }
    foreach class $class_order {
      if {$class in $classes} {
        set chosen $class
        break
      }
    }
    dict lappend cells "$kind $chosen" $name
    dict set areas "$kind $chosen" [expr {([dict exists $areas "$kind $chosen"] ? [dict get $areas "$kind $chosen"] : 0.0) + [cell_area $inst]}]
  }

  say "Repair cells added by the $title stage, by the class of the pins they protect."
  say "Skew is capture minus launch clock arrival at FF; slack is the worst hold path at FF now, and before"
  say "repair less the delay of the repair cells in front of the pin (an estimate). Medians over the endpoints."
  say [format "%-18s %6s %6s %6s %6s %9s %9s %8s %8s %8s %8s %8s" class hold setup design clock \
    {area um2} endpoints {skew} {slack} {before} {worst} {under 0}]
  say [format "%-18s %6s %6s %6s %6s %9s %9s %8s %8s %8s %8s %8s" "" "" "" "" "" "" "" ps ps ps ps before]
  set total_cells 0
  set total_area 0.0
  foreach class $class_order {
    set counts {}
    set area 0.0
    foreach kind {hold setup electrical clock} {
      set key "$kind $class"
      set count [expr {[dict exists $cells $key] ? [llength [dict get $cells $key]] : 0}]
      dict set counts $kind $count
      if {[dict exists $areas $key]} {
        set area [expr {$area + [dict get $areas $key]}]
      }
    }
    set count [tcl::mathop::+ {*}[dict values $counts]]
    if {!$count} continue
    set endpoints [expr {[dict exists $class_endpoints $class] ? [dict keys [dict get $class_endpoints $class]] : {}}]
    set skews {}
    set slacks {}
    set befores {}
    foreach endpoint $endpoints {
      set skew [endpoint_skew $endpoint]
      if {$skew ne ""} {
        lappend skews $skew
      }
      if {[dict exists $path_slack $endpoint]} {
        set slack [dict get $path_slack $endpoint]
        lappend slacks $slack
        lappend befores [expr {$slack - [repair_delay $endpoint]}]
      }
    }
    set negative [llength [lsearch -all -inline -exact [lmap value $befores {expr {$value < 0}}] 1]]
    set worst [expr {[llength $befores] ? [lindex [lsort -real $befores] 0] : ""}]
    say [format "%-18s %6d %6d %6d %6d %9.1f %9d %8s %8s %8s %8s %8d" [dict get $class_titles $class] \
      [dict get $counts hold] [dict get $counts setup] [dict get $counts electrical] [dict get $counts clock] \
      $area [llength $endpoints] [figure [median $skews]] [figure [median $slacks]] \
      [figure [median $befores]] [figure $worst] $negative]
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
  }
  say [format "%-18s %27d %9.1f" total $total_cells $total_area]
  say "$mixed cells protect pins of more than one class and are counted in the first of the order above."
  set kinds_of_other {}
  if {[dict exists $class_endpoints other]} {
    foreach endpoint [dict keys [dict get $class_endpoints other]] {
      set pin [dict get $endpoint_pins $endpoint]
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      set port [get_name [$pin port]]
      if {[is_register $inst]} {
        set label "flop $port"
      } elseif {[string match ICG* $master]} {
        set label "clock gate $port"
      } else {
        set label "logic input"
      }
      dict incr kinds_of_other $label
    }
  }
  if {[dict size $kinds_of_other]} {
    set parts {}
    foreach {label count} [lsort -stride 2 -index 1 -integer -decreasing $kinds_of_other] {
      lappend parts "$count $label"
    }
    say "Other endpoints: [join $parts {, }]."
  }
  say ""

  set holds 0
  dict for {key names} $cells {
    if {[lindex $key 0] eq "hold"} {
      incr holds [llength $names]
    }
  }
  if {!$holds} {
    lappend failures "no hold buffers (hold<N>) added by the $title stage in [file tail $database], where its repair_timing -hold inserts them"
  }
}

# ------------------------------------------------------------------------------
# SRAM constraints and slack
# ------------------------------------------------------------------------------
# The macro's Liberty is read as text, one timing group at a time
set liberty [file join $kit_dir lib $macro_master.lib]
set handle [open $liberty]
set text [read $handle]
close $handle
regexp {time_unit\s*:\s*"1(\w+)"} $text -> time_unit
set scale [dict get {ns 1000.0 ps 1.0} $time_unit]

set owners {}
foreach {match start} [regexp -all -inline -indices {(?:pin|bus)\s*\(\s*(\w+)\s*\)} $text] {
  lappend owners [lindex $match 0] [string range $text {*}$start]
}
set constraints {}
foreach match [regexp -all -indices -inline {timing\s*\(\s*\)\s*\{} $text] {
  set position [lindex $match 0]
  set owner ""
  foreach {offset name} $owners {
    if {$offset < $position} {
      set owner $name
    }
  }
  set body [string range $text $position [expr {$position + 1200}]]
  if {![regexp {timing_type\s*:\s*(\w+)} $body -> type]} continue
  regexp {^.*?values\s*\(([^)]*)\)} $body -> values
  foreach value [regexp -all -inline {[-0-9.]+} $values] {
    dict lappend constraints $type $owner [expr {$value * $scale}]
  }
}
say "SRAM Liberty ($macro_master, typical view only), per timing group."
say [format "%-14s %-32s %10s %10s" type pins {min ps} {max ps}]
foreach type {setup_rising hold_rising rising_edge} {
  if {![dict exists $constraints $type]} {
    lappend failures "$liberty has no $type group"
    continue
  }
  set pins {}
  set values {}
  foreach {pin value} [dict get $constraints $type] {
    lappend pins $pin
    lappend values $value
  }
  set values [lsort -real $values]
  say [format "%-14s %-32s %10.1f %10.1f" $type [join [lsort -unique $pins] ,] [lindex $values 0] [lindex $values end]]
}
say ""

set macros {}
set inputs {}
set outputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  lappend macros $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} continue
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
}
if {![llength $inputs] || ![llength $outputs]} {
  stop "no $macro_master pins found in $database"
}

proc slack_figures {ends} {
  set slacks {}
  foreach path_end $ends {
    lappend slacks [expr {[$path_end slack] * 1e12}]
  }
  set slacks [lsort -real $slacks]
  return [list [llength $slacks] [lindex $slacks 0] [median $slacks] \
    [llength [lsearch -all -inline -exact [lmap value $slacks {expr {$value < 0}}] 1]]]
}

set sram_setup [slack_figures [find_timing_paths -path_delay max -corner ss -to $inputs \
  -group_path_count [llength $inputs] -endpoint_path_count 1 -slack_max 1e6]]
set sram_hold [slack_figures [find_timing_paths -path_delay min -corner ff -to $inputs \
  -group_path_count [llength $inputs] -endpoint_path_count 1 -slack_max 1e6]]
set read_ends [find_timing_paths -path_delay max -corner ss -through $outputs \
  -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6]
set sram_read [slack_figures $read_ends]
foreach figures [list $sram_setup $sram_hold $sram_read] {
  if {![lindex $figures 0]} {
    stop "no timed path through the $macro_master pins"
  }
}

# SRAM clock pins against the mean register arrival at SS
set sram_offsets {}
dict for {clock pins} [::clock_arrival::latencies {}] {
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set sum [expr {$sum + [dict get $corners ss]}]
    incr count
  }
  dict for {pin corners} $pins {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend sram_offsets [expr {([dict get $corners ss] - $sum / $count) * 1e12}]
    }
  }
}
set sram_offsets [lsort -real $sram_offsets]

say "SRAM paths: input setup and read paths at SS, input hold at FF."
say [format "%-34s %10s %10s %10s %10s" paths endpoints {worst ps} {median ps} {below 0}]
foreach label {"input pins, setup at SS" "input pins, hold at FF" "read paths (rd_out), setup at SS"} \
        figures [list $sram_setup $sram_hold $sram_read] {
  lassign $figures count worst middle negative
  say [format "%-34s %10d %10.1f %10.1f %10d" $label $count $worst $middle $negative]
}
say [format "SRAM clock pins at SS, from the mean register arrival: %.1f to %.1f ps over %d macros" \
  [lindex $sram_offsets 0] [lindex $sram_offsets end] [llength $sram_offsets]]
say ""

finish
