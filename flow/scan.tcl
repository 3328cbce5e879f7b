# ------------------------------------------------------------------------------
# scan.tcl    Scan flop swap and chain stitching on the database
# ------------------------------------------------------------------------------
# OpenROAD's scan_replace does not run on this kit, and execute_dft_plan adds no
# lockup latches across clocks, so both steps are done here on the database.

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# Each DFFHQN becomes the SDFH of its drive and Vt under the same name, with
# SE on scan_en. The reset synchronizers stay plain.
proc swap_scan_flops {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^(DFFHQNx[123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] - plain vt]} continue
    set name [$inst getName]
    set keep 0
    foreach pattern $::scan_plain {
      if {[string match $pattern $name]} { set keep 1 }
    }
    if {$keep} continue
    set twin [$db findMaster [dict get $::scan_swap $plain]_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "no scan twin for [[$inst getMaster] getName]" }

    # swapMaster refuses a master with more pins
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

# ------------------------------------------------------------------------------
# Clock of a flop
# ------------------------------------------------------------------------------
# The clock port behind a CLK pin, through clock gates and any buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { set input $term }
      }
    }
    set net [$input getNet]
  }
  error "no clock port behind [[$iterm getInst] getName]"
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# Flops are ordered along a serpentine of horizontal bands over the core and
# cut into equal chains, so each chain covers one compact area. Chains 0 to
# 14 take the core_clk flops and chain 15 the pclk flops.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Frees a port from its constant driver, removing the tie and buffers behind it
proc release_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term } else { incr loads }
    }
    if {$loads} break
    set next "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} break
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { set next [$term getNet] }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set band  [expr {round(5.4 * [$block getDbUnitsPerMicron])}]

  set core_flops {}
  set pclk_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_port [$inst findITerm CLK]] {
      core_clk { lappend core_flops $inst }
      pclk     { lappend pclk_flops $inst }
      default  { error "[$inst getName] is on neither core_clk nor pclk" }
    }
  }

  # Neighbours on a chain share a clock branch where they can. The tree
  # balances separately gated branches only coarsely, and a hop between two
  # of them needs hold repair, so the flops of each clock net are stitched
  # together, the nets taken in the order of their first flop.
  set by_net {}
  foreach inst [serpentine $core_flops $band] {
    dict lappend by_net [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered [concat {*}[dict values $by_net]]

  set core_chains [expr {$::scan_chains - 1}]
  set total [llength $ordered]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set length [expr {$total / $core_chains + ($chain < $total % $core_chains)}]
    lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
  }
  lappend chains [serpentine $pclk_flops $band]

  set report {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set flops [lindex $chains $chain]

    # A chain must not end on a synchronizer, whose first stage would then
    # drive scan_out besides its second stage.
    for {set last [expr {[llength $flops] - 1}]} {$last > 0} {incr last -1} {
      if {![string match *_sync.* [[lindex $flops $last] getName]]} break
    }
    if {$last < [llength $flops] - 1} {
      set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    }

    set scan_in [$block findBTerm scan_in\[$chain\]]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_in\[$chain\]]
      $scan_in connect $net
    }
    foreach flop $flops {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$flop getName]_scan]
        [$flop findITerm QN] connect $net
      }
    }
    set scan_out [$block findBTerm scan_out\[$chain\]]
    release_port $scan_out
    $scan_out connect $net
    lappend report [list $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
  return $report
}
