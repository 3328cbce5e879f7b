# ------------------------------------------------------------------------------
# link_views.tcl    Hand-off views linked as the chip would
# ------------------------------------------------------------------------------
# VIEWS names the view folder and CORNER one of ss, tt and ff.
source flow/settings.tcl

set views  $::env(VIEWS)
set corner $::env(CORNER)
foreach file [list $views/fbc.v $views/fbc.lef $views/fbc_$corner.lib] {
  if {![file readable $file]} {
    puts "FAIL link $corner: cannot read $file"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Kit and block views
# ------------------------------------------------------------------------------
foreach lef [kit_lefs] {
  read_lef $lef
}
read_lef $views/fbc.lef
foreach lib [corner_libs [string toupper $corner]] {
  read_liberty $lib
}
read_liberty $views/fbc_$corner.lib

# The netlist links against the kit's cells and macros alone
read_verilog $views/fbc.v
link_design fbc

# ------------------------------------------------------------------------------
# Pins of the three views
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set netlist_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend netlist_pins [$bterm getName]
  }
}

set master [[ord::get_db] findMaster fbc]
if {$master eq "NULL"} {
  puts "FAIL link $corner: the abstract holds no macro fbc"
  exit 1
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}

set lib_cell [get_lib_cells fbc_$corner/fbc]
if {$lib_cell eq ""} {
  puts "FAIL link $corner: fbc_$corner.lib holds no cell fbc"
  exit 1
}
# The Liberty lists each bus and its bits, and only the bits pair with ports
set lib_names {}
foreach port [get_lib_pins -of_objects $lib_cell] {
  if {[get_property $port direction] in {input output bidirect}} {
    lappend lib_names [get_name $port]
  }
}
set buses {}
foreach name $lib_names {
  if {[regexp {^(.*)\[\d+\]$} $name - bus]} {
    dict set buses $bus 1
  }
}
set lib_pins [lmap name $lib_names {expr {[dict exists $buses $name] ? [continue] : $name}}]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
proc missing {from in} {
  set lookup {}
  foreach name $in {
    dict set lookup $name 1
  }
  return [lmap name $from {expr {[dict exists $lookup $name] ? [continue] : $name}}]
}

set failures 0
foreach {name pins} [list abstract $lef_pins liberty $lib_pins] {
  set absent [missing $netlist_pins $pins]
  set extra  [missing $pins $netlist_pins]
  if {[llength $absent] || [llength $extra]} {
    puts "FAIL link $corner: $name lacks [llength $absent] netlist ports ([lrange $absent 0 4]) and adds [llength $extra] ([lrange $extra 0 4])"
    incr failures
  }
}
set instances [llength [$block getInsts]]
puts [format "link %s: fbc.v linked with %d instances; %d ports, %d abstract pins, %d Liberty pins" \
  $corner $instances [llength $netlist_pins] [llength $lef_pins] [llength $lib_pins]]
if {$failures} {
  exit 1
}
puts "PASS link $corner"
