# ------------------------------------------------------------------------------
# check_scan_shift.tcl    Scan chains traced through the netlist
# ------------------------------------------------------------------------------
# openroad -no_init -exit scripts/check_scan_shift.tcl, with SCAN_INPUT (.odb or
# .v) and SCAN_WORK set by check_scan_shift.sh

set input $::env(SCAN_INPUT)
set work  $::env(SCAN_WORK)
set kit   build/kit/lef

set chains      16
set pclk_chain  15
set plain_flops {u_core_reset_sync.* u_apb_reset_sync.*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $kit/asap7_tech_1x_201209.lef
  foreach lef [glob $kit/asap7sc7p5t_*.lef $kit/fakeram_256x64.lef] {
    read_lef $lef
  }
  read_verilog $input
  link_design fbc
}
set block [ord::get_db_block]
write_verilog $work/netlist.v

# ------------------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------------------
proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]}              { return macro }
  if {[string match SDF* $name]}      { return scan }
  if {[regexp {^(DFF|DHL|DLL)} $name]} { return plain }
  if {[string match ICG* $name]}      { return gate }
  if {[regexp {^(BUF|HB)} $name]}     { return buffer }
  if {[string match INV* $name]}      { return inverter }
  return logic
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

# ------------------------------------------------------------------------------
# Clock of a flop
# ------------------------------------------------------------------------------
# Back from a CLK pin through clock gates, buffers and inverters to a port
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "none" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "none" }
    switch [kind $driver] {
      gate              { set net [input_net $driver CLK] }
      buffer - inverter { set net [input_net $driver A] }
      default           { return "logic [$driver getName]" }
    }
  }
  return "none"
}

# ------------------------------------------------------------------------------
# Scan path
# ------------------------------------------------------------------------------
# The next stages of a scan path from a net: SI pins and scan_out ports
# reached through buffers and inverters only, each with the inversions on the
# way. Functional loads and ports are left out.
proc successors {net inversions} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [kind $inst] {
      scan {
        if {$pin eq "SI"} { lappend found [list flop $inst $inversions] }
      }
      buffer {
        lappend found {*}[successors [output_net $inst] $inversions]
      }
      inverter {
        lappend found {*}[successors [output_net $inst] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

set faults {}
proc fault {text} {
  lappend ::faults $text
}

set table [open $work/chains.txt w]
set members [open $work/members.txt w]
set in_chain [dict create]
set core_lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL"} {
    fault "chain $chain: no port scan_in\[$chain\]"
    continue
  }
  set net [$start getNet]
  set length 0
  set inverters 0
  set clocks {}
  set first ""
  set last ""
  set end ""
  while {1} {
    set next [successors $net 0]
    if {[llength $next] != 1} {
      set where [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]
      if {[llength $next] == 0} {
        fault "chain $chain: the path ends after $where, $length flops in"
      } else {
        fault "chain $chain: the path forks after $where into [llength $next] branches"
      }
      break
    }
    lassign [lindex $next 0] type object steps
    incr inverters $steps
    if {$type eq "port"} {
      set end $object
      if {$object ne "scan_out\[$chain\]"} {
        fault "chain $chain: ends at $object instead of scan_out\[$chain\]"
      }
      break
    }
    set name [$object getName]
    if {[dict exists $in_chain $name]} {
      fault "chain $chain: $name is already in chain [dict get $in_chain $name]"
      break
    }
    dict set in_chain $name $chain
    puts $members "$chain $length [string map {\\ {}} $name]"
    incr length
    if {$first eq ""} { set first $name }
    set last $name
    set clock [clock_root [input_net $object CLK]]
    if {$clock ni $clocks} { lappend clocks $clock }
    set net [input_net $object QN]
  }

  # Each SDFH stores SI and drives QN, so every flop inverts
  set polarity [expr {($length + $inverters) % 2}]
  set clock [join $clocks ,]
  if {[llength $clocks] != 1} {
    fault "chain $chain: flops on clocks $clock"
  } elseif {$chain == $pclk_chain && $clock ne "pclk"} {
    fault "chain $chain: on $clock instead of pclk"
  } elseif {$chain != $pclk_chain && $clock ne "core_clk"} {
    fault "chain $chain: on $clock instead of core_clk"
  }
  if {$chain != $pclk_chain} { lappend core_lengths $length }
  puts $table [format "%-5d %-9s %6d %9d %8d  %s  %s" $chain $clock $length $inverters $polarity \
                 [expr {$first eq "" ? "-" : $first}] [expr {$last eq "" ? "-" : $last}]]
}
close $table
close $members

if {[llength $core_lengths]} {
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest  [tcl::mathfunc::max {*}$core_lengths]
  if {$longest - $shortest > 1} {
    fault "core_clk chains of $shortest to $longest flops, more than one apart"
  }
}

# ------------------------------------------------------------------------------
# Flops outside the chains
# ------------------------------------------------------------------------------
set masters [dict create]
set scan_flops 0
set outside {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
  set name [$inst getName]
  switch [kind $inst] {
    scan {
      incr scan_flops
      if {![dict exists $in_chain $name]} { lappend outside $name }
    }
    plain {
      set allowed 0
      foreach pattern $plain_flops {
        if {[string match $pattern $name]} { set allowed 1 }
      }
      if {!$allowed} { lappend outside $name }
    }
  }
}
if {[llength $outside]} {
  fault "[llength $outside] flops outside the chains, first [lrange $outside 0 2]"
}

set handle [open $work/masters.txt w]
foreach master [lsort [dict keys $masters]] {
  puts $handle $master
}
close $handle

set handle [open $work/faults.txt w]
foreach text $faults {
  puts $handle $text
}
close $handle
puts "traced [dict size $in_chain] of $scan_flops scan flops, [llength $faults] structural faults"
