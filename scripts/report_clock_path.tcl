# ------------------------------------------------------------------------------
# report_clock_path.tcl    Clock path stages, estimate against extraction
# ------------------------------------------------------------------------------
# CLOCK_PATH_DB names a routed .odb with its 6_final_ss.spef and
# 6_final_ff.spef beside it, CLOCK_PATH_INSTS the instances whose clock
# paths are traced, separated by spaces. Arrivals are late ones at SS.

source flow/settings.tcl
source flow/load.tcl
source /opt/signoff/sdc.tcl
set_thread_count 4

foreach variable {CLOCK_PATH_DB CLOCK_PATH_INSTS} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}
set database $::env(CLOCK_PATH_DB)
set folder [file dirname $database]
set ::clock_tree_built 1
load_design $database
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Clock input pins from the clock port down to the instance
proc clock_path {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set pins {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    lappend pins [list [$inst getName] [[$input getMTerm] getName] [[$inst getMaster] getName]]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
  }
  return [lreverse $pins]
}

proc late_arrival {inst term} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $inst/$term] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ ss \S+ core_clk } [$path tag]]} {
      set found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no core_clk arrival at SS on $inst/$term"
  }
  return $found
}

proc mean_arrival {} {
  set sum 0.0
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  dict for {pin corners} $pins {
    set sum [expr {$sum + [dict get $corners ss]}]
  }
  return [expr {$sum / [dict size $pins] * 1e12}]
}

proc collect {source} {
  foreach name [split $::env(CLOCK_PATH_INSTS)] {
    foreach entry [clock_path $name] {
      lassign $entry inst term
      dict set ::arrivals $source $inst [late_arrival $inst $term]
    }
  }
  dict set ::means $source [mean_arrival]
}

# ------------------------------------------------------------------------------
# Placement estimate and extraction
# ------------------------------------------------------------------------------
set_wire_rc -clock -layer M5
estimate_parasitics -placement
collect placement

set_parasitics
foreach corner {ss ff} {
  read_spef -corner $corner $folder/6_final_$corner.spef
}
collect extracted

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
puts [format "Mean register arrival at SS: placement %.1f ps, extracted %.1f ps" \
  [dict get $means placement] [dict get $means extracted]]
foreach name [split $::env(CLOCK_PATH_INSTS)] {
  puts ""
  puts "Clock path of $name (ps)"
  puts [format "%-50s %-22s %9s %9s %9s %9s %7s" pin cell placement extracted "stage est" "stage ext" gap]
  set previous {placement 0.0 extracted 0.0}
  foreach entry [clock_path $name] {
    lassign $entry inst term cell
    set estimate [dict get $arrivals placement $inst]
    set extracted [dict get $arrivals extracted $inst]
    set stage_estimate [expr {$estimate - [dict get $previous placement]}]
    set stage_extracted [expr {$extracted - [dict get $previous extracted]}]
    puts [format "%-50s %-22s %9.1f %9.1f %9.1f %9.1f %7.1f" $inst/$term $cell $estimate $extracted \
      $stage_estimate $stage_extracted [expr {$stage_extracted - $stage_estimate}]]
    set previous [list placement $estimate extracted $extracted]
  }
}
