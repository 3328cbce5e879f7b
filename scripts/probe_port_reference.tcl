# ------------------------------------------------------------------------------
# probe_port_reference.tcl    Hold of one input path against the order in
#                             which constraints and parasitics are read
# ------------------------------------------------------------------------------
# The block constraints pick the port budgets' reference register with
# at_mean_arrival when they are read, so the choice follows whatever
# parasitics are loaded at that moment. This probe loads one routed block as
# the environment says and reports the hold path into PIN.
#
#   CORNERS  ff, or ss tt ff (the ECO's session)
#   LIBS_SS, LIBS_TT, LIBS_FF  files that list each corner's Liberty, one a line
#   ODB      routed database
#   SPEF     SPEF file; with several corners, CORNER in it stands for each
#   SDCS     constraint files, in order
#   ORDER    spef_first (the sign-off's order) or sdc_first (the ECO's)
#   PIN      endpoint pin
#   OUT      report file prefix
#
# openroad -no_splash -no_init -exit scripts/probe_port_reference.tcl
# It prints one RESULT line with the slack and the reference register.
suppress_message STA 1212
suppress_message STA 1111

foreach name {CORNERS ODB SPEF SDCS ORDER PIN OUT} {
  if {![info exists ::env($name)]} { error "probe_port_reference: $name is not set" }
}
if {$::env(ORDER) ni {spef_first sdc_first}} { error "probe_port_reference: ORDER $::env(ORDER)" }
set corners $::env(CORNERS)

proc libs_of {corner} {
  set handle [open $::env(LIBS_[string toupper $corner])]
  set libs [split [string trim [read $handle]] "\n"]
  close $handle
  return $libs
}

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [libs_of $corner] { read_liberty -corner $corner $lib }
  }
  set corner_option [list -corner ff]
} else {
  foreach lib [libs_of $corners] { read_liberty $lib }
  set corner_option {}
}
read_db $::env(ODB)
set ::clock_tree_built 1

proc load_spef {} {
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
    }
  } else {
    read_spef $::env(SPEF)
  }
}

if {$::env(ORDER) eq "spef_first"} { load_spef }
foreach sdc $::env(SDCS) { read_sdc $sdc }
set_propagated_clock [all_clocks]
if {$::env(ORDER) eq "sdc_first"} { load_spef }

set pin [get_pins $::env(PIN)]
if {[llength $pin] != 1} { error "probe_port_reference: no single pin $::env(PIN)" }
report_checks {*}$corner_option -path_delay min -to $pin -format full_clock_expanded -digits 4 \
  > $::env(OUT).rpt
set path [lindex [find_timing_paths {*}$corner_option -path_delay min -to $pin] 0]
if {$path eq ""} { error "probe_port_reference: no hold path to $::env(PIN)" }

# The launch clock path of an input ends at the reference register's clock
# pin, the last clock pin before the input's external delay in the report
set handle [open $::env(OUT).rpt]
set text [read $handle]
close $handle
set launch [lindex [split $text "\n"] 0]
set external [string first "input external delay" $text]
if {$external < 0} { error "probe_port_reference: the path into $::env(PIN) starts at no input" }
set clock_pins [regexp -all -inline {\S+/CLK} [string range $text 0 $external]]
if {![llength $clock_pins]} { error "probe_port_reference: no reference register on the path" }
set reference [lindex $clock_pins end]
puts [format "RESULT %s slack %.2f ps reference %s" $::env(OUT) [get_property $path slack] $reference]
