# ------------------------------------------------------------------------------
# pdn.tcl    Power grid from M1 rails to M9 supply pins
# ------------------------------------------------------------------------------
source flow/settings.tcl
source flow/load.tcl

set out $::env(BUILD_DIR)
read_corners
read_db $out/2_floorplan.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M1 rails are doubled on M2 as in the kit's own grid. M5 and M6 run over the
# logic and the macros alike; M7 to M9 carry power only, with the block's supply
# pins on every M9 strap.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64  -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.0   -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.0   -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart and V8 cuts too densely for the layout
# deck, so both arrays get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro. The core M5 straps pass
# over them, and rails stop at the macro halo.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------
set_parasitics
check_supplies

write_db $out/3_pdn.odb
