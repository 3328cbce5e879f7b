# ------------------------------------------------------------------------------
# check_strip_read_depth.tcl    Gates from strip-buffer reads to flops
# ------------------------------------------------------------------------------
# openroad -no_init -exit scripts/check_strip_read_depth.tcl, with DEPTH_INPUT
# naming a .odb or a .v netlist

set kit        build/kit/lef
set macros     6
set gate_limit 4

proc finish {ok text} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] strip read depth: $text"
  exit [expr {$ok ? 0 : 1}]
}

if {![info exists ::env(DEPTH_INPUT)]} { finish 0 "no input named" }
set input $::env(DEPTH_INPUT)
if {![file readable $input]} { finish 0 "cannot read $input" }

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

# ------------------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------------------
# A path ends at any pin of a macro or of a cell with a clock pin (flops and
# clock gates). Buffers and inverters are counted apart from logic gates.
proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return end }
  if {[$master findMTerm CLK] ne "NULL"} { return end }
  if {[regexp {^(BUF|HB|INV)} $name]} { return buffer }
  return logic
}

# ------------------------------------------------------------------------------
# Deepest path from a net
# ------------------------------------------------------------------------------
# Each result is {gates buffers endpoint path}, the worst by gates and then by
# buffers, kept per net because the read data fans out into shared select logic
array set worst {}

proc deeper {a b} {
  if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] > [lindex $b 0]}] }
  return [expr {[lindex $a 1] > [lindex $b 1]}]
}

proc deepest {net} {
  set key [$net getName]
  if {[info exists ::worst($key)]} {
    if {$::worst($key) eq "open"} { error "combinational loop through net $key" }
    return $::worst($key)
  }
  set ::worst($key) open
  set best {-1 0 none {}}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set here [list 0 0 "port [$bterm getName]" {}]
      if {[deeper $here $best]} { set best $here }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set type [kind $inst]
    if {$type eq "end"} {
      set here [list 0 0 "[$inst getName]/[[$iterm getMTerm] getName]" {}]
      if {[deeper $here $best]} { set best $here }
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lassign [deepest [$output getNet]] gates buffers endpoint path
      if {$gates < 0} continue
      if {$type eq "logic"} { incr gates } else { incr buffers }
      set here [list $gates $buffers $endpoint [linsert $path 0 [[$inst getMaster] getName]]]
      if {[deeper $here $best]} { set best $here }
    }
  }
  set ::worst($key) $best
  return $best
}

# ------------------------------------------------------------------------------
# Strip-buffer macros
# ------------------------------------------------------------------------------
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![string match {u_tile_former.u_strip_ram[0-9].u_macro} [string map {\\ {}} [$inst getName]]]} continue
  lappend found $inst
}
if {[llength $found] != $macros} {
  finish 0 "[llength $found] strip-buffer macros in $input, expected $macros"
}

puts "rule: at most $gate_limit logic gates from each rd_out pin of the strip buffer to a flop;\
buffers and inverters (BUF*, HB*, INV*) are counted apart and not limited"
puts [format "%-34s %5s  %5s  %7s  %s" macro pins gates buffers "worst endpoint and cells"]
set over 0
set deepest_gates -1
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found] {
  set best {-1 0 none {}}
  set pins 0
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    incr pins
    set here [deepest $net]
    if {[lindex $here 0] > $gate_limit} { incr over }
    if {[deeper $here $best]} { set best $here }
  }
  lassign $best gates buffers endpoint path
  puts [format "%-34s %5d  %5d  %7d  %s (%s)" [$inst getName] $pins $gates $buffers $endpoint [join $path { }]]
  if {$pins == 0 || $gates < 0} { finish 0 "[$inst getName] has no read data that reaches a flop" }
  if {$gates > $deepest_gates} { set deepest_gates $gates }
}

if {$over} {
  finish 0 "$over rd_out pins reach a flop through more than $gate_limit logic gates (worst $deepest_gates)"
}
finish 1 "every rd_out pin reaches its flops through at most $deepest_gates logic gates"
