# ------------------------------------------------------------------------------
# guides.tcl    Partial placement blockage over the south centre
# ------------------------------------------------------------------------------
# Sourced after load_design and before global_placement.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Global placement fills the south centre to its target density and leaves the
# south corners empty, which no pin or macro pin pulls at. The clock tree and
# hold buffers then take the centre above 80%. A blockage over 20% of the
# centre's sites pushes part of its cells outward. It is soft, so detailed
# placement and the buffers of later stages ignore it, and only global
# placement sees it.
set centre_density 80

# Both parts of the south centre of the floorplan regions
#   x0 (um)  y0 (um)  x1 (um)  y1 (um)
set centre {
     62.600   32.148  214.960   77.652
    112.160    2.160  214.960   32.148
}

foreach {x0 y0 x1 y1} $centre {
  set blockage [odb::dbBlockage_create $block {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
  $blockage setSoft
  $blockage setMaxDensity $centre_density
  puts [format "guide: blockage %8.3f %8.3f %8.3f %8.3f at %d%% density" $x0 $y0 $x1 $y1 $centre_density]
}
