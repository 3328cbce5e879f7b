# ------------------------------------------------------------------------------
# load.tcl    Corners, parasitics and design loading for OpenROAD
# ------------------------------------------------------------------------------

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# The kit's Liberty has timing groups on output pins, and some FF cells have
# arcs that their SS views lack. Both are known and harmless here.
suppress_message STA 1212
suppress_message STA 1111

# Slow corner for setup, fast corner for hold
proc read_corners {} {
  define_corners ss ff
  foreach corner {ss ff} kit_corner {SS FF} {
    foreach lib [corner_libs $kit_corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# The platform gives M8 and M9 no resistance, which stops power-grid analysis.
# They take the values of the kit's extraction rules.
proc set_parasitics {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $::min_route_layer-$::max_signal_layer \
                     -clock $::min_clock_layer-$::max_signal_layer
}

# A constraint whose objects match nothing is only a warning in OpenSTA. The
# flow stops on it instead.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $log]
  if {[llength $unmatched]} {
    error "$sdc: names that match nothing, first: [lindex $unmatched 0]"
  }
}

proc load_design {odb} {
  read_corners
  read_db $odb
  read_constraints constraints/fbc.sdc
  set_parasitics
  foreach pattern $::dont_use {
    set_dont_use [get_lib_cells */$pattern]
  }
}

# Hold repair in two passes. Scan-in hops are bare wires between flops on
# one clock branch, which extraction reads much as estimated, so they are
# repaired to their own smaller margin after the data pins have theirs.
# The kit's delay cells serve this repair alone.
proc repair_hold {data_margin scan_margin} {
  foreach pattern $::hold_cells {
    unset_dont_use [get_lib_cells */$pattern]
  }
  set scan_flops [get_lib_cells */SDFH*]
  set_disable_timing -from CLK -to SI $scan_flops
  repair_timing -hold -hold_margin $data_margin -verbose
  unset_disable_timing -from CLK -to SI $scan_flops
  repair_timing -hold -hold_margin $scan_margin -verbose
  foreach pattern $::hold_cells {
    set_dont_use [get_lib_cells */$pattern]
  }
}

# Every supply pin sits on a net of its kind. With shapes, every grid shape
# and every placed cell of each supply net is connected too, which holds only
# once cells stand on rows.
proc check_supplies {{shapes 1}} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  if {!$shapes} return
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "the $net grid has unconnected shapes"
    }
  }
}
