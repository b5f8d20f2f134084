# Engine power grid

source flow/open.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 columns and M6 rows in the strips and channels, and M7 columns over
# everything, whose straps are the top's supply pins
set pitch $::env(GRID_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $::env(GRID_TOP_PITCH) -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts wider than pdngen's default, which breaks the via
# spacing rule that sign-off's deck checks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Slices, whose M6 straps the M7 columns cross. The core grid's straps stop
# a halo short of each slice, so that the top's M6 rows in the channels, whose
# offsets differ from the slices', leave the slices' edge pins room for the
# router's first wire and via. With no halo the M6 rows ended 80 nm from the
# west column's east edge and 220 violations stayed at its pins.
set halo $::env(SLICE_GRID_HALO)
define_pdn_grid -name slices -macro -cells reduce_slice -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
