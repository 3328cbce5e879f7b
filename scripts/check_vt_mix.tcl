# ------------------------------------------------------------------------------
# check_vt_mix.tcl    Share of SLVT standard cells
# ------------------------------------------------------------------------------
# openroad -no_init -exit scripts/check_vt_mix.tcl, with VT_INPUT naming a .odb
# or a .v netlist

set kit         build/kit/lef
set slvt_limit  35.0

proc finish {ok text} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] vt mix: $text"
  exit [expr {$ok ? 0 : 1}]
}

if {![info exists ::env(VT_INPUT)]} { finish 0 "no input named" }
set input $::env(VT_INPUT)
if {![file readable $input]} { finish 0 "cannot read $input" }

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

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------
# Taps, fill and decaps have no function and are left out, as are macros. A
# standard cell without a Vt suffix fails the check rather than being dropped.
array set count {LVT 0 RVT 0 SLVT 0}
set physical 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  switch -regexp -matchvar match -- $name {
    {_ASAP7_75t_L$}  { incr count(LVT) }
    {_ASAP7_75t_R$}  { incr count(RVT) }
    {_ASAP7_75t_SL$} { incr count(SLVT) }
    default          { lappend unknown $name }
  }
}

set cells [expr {$count(LVT) + $count(RVT) + $count(SLVT)}]
puts [format "%-6s %8s %8s" Vt cells share]
foreach vt {LVT RVT SLVT} {
  set share [expr {$cells ? 100.0 * $count($vt) / $cells : 0.0}]
  puts [format "%-6s %8d %7.2f%%" $vt $count($vt) $share]
}
puts [format "%-6s %8d   (taps, fill and decaps, not counted)" other $physical]

if {[llength $unknown]} {
  finish 0 "[llength $unknown] cells of no known Vt, first [lindex $unknown 0]"
}
if {$cells == 0} { finish 0 "no standard cells in $input" }
set slvt_share [expr {100.0 * $count(SLVT) / $cells}]
if {$slvt_share > $slvt_limit} {
  finish 0 [format "SLVT is %.2f%% of %d cells, above %.0f%%" $slvt_share $cells $slvt_limit]
}
finish 1 [format "SLVT is %.2f%% of %d cells, at most %.0f%%" $slvt_share $cells $slvt_limit]
