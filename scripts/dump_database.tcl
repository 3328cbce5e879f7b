# ------------------------------------------------------------------------------
# dump_database.tcl    Placement, connectivity and guides as text
# ------------------------------------------------------------------------------
# DUMP_DB names the database and DUMP_OUT the file prefix. Two builds are the
# same where both files match. Object handles are left out, since they
# change from session to session.

foreach variable {DUMP_DB DUMP_OUT} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}
read_db $::env(DUMP_DB)
set block [ord::get_db_block]

# Instances
set handle [open $::env(DUMP_OUT).place w]
set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}
puts $handle [join [lsort $lines] \n]
close $handle

# Nets with their pins, rule and guides
set handle [open $::env(DUMP_OUT).nets w]
set lines {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides "[[$guide getLayer] getName]:[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
  }
  lappend lines "[$net getName] [$net getSigType] $rule | [lsort $pins] | [lsort $guides]"
}
puts $handle [join [lsort $lines] \n]
close $handle
puts "Dumped [llength [$block getInsts]] instances and [llength $lines] nets of $::env(DUMP_DB)"
