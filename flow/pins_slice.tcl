# Slice pin placement

source flow/open.tcl
source flow/pin_slots.tcl

set core [$block getCoreArea]

# Find the link band below the macro columns
set band_top 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set band_top [expr {$band_top - [to_dbu $::env(MACRO_HALO)]}]
set band_bottom [expr {[$core yMin] + [to_dbu 1.0]}]
puts [format "figure link_band_um %.3f %.3f" [to_microns $band_bottom] [to_microns $band_top]]

# Pair the link and feedthrough bits, so that each hop to the neighbour is straight
set width [llength [get_ports {in_data[*]}]]
set west {}
set east {}
for {set bit 0} {$bit < $width} {incr bit} {
  lappend west "in_data\[$bit\]" "ft_in_data\[$bit\]"
  lappend east "ft_out_data\[$bit\]" "out_data\[$bit\]"
}
lappend west in_valid ft_in_valid in_credit ft_credit_out
lappend east ft_out_valid out_valid ft_credit_in {}
lappend east mc_request mc_grant {*}[port_names {mc_group[*]}] \
  err_op_mismatch err_slot_conflict err_repeated_child

# Spread both edges over the same slots, so that paired pins share height and layer
set tracks [free_tracks $block $::env(PIN_LAYERS_EDGE) $band_bottom $band_top]
set slots [spread_slots $tracks [llength $east]]
puts "figure edge_pin_tracks [llength $tracks] for [llength $east] pins"
place_on_edge $west $slots west $::env(PIN_DEPTH)
place_on_edge $east $slots east $::env(PIN_DEPTH)

# Place clock, reset and scan pins on the south edge about the middle
set south [concat clk rst_n scan_en [port_names {scan_in[*]}] [port_names {scan_out[*]}]]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set reach [to_dbu 5.0]
set tracks [free_tracks $block $::env(PIN_LAYERS_SOUTH) [expr {$middle - $reach}] [expr {$middle + $reach}]]
place_on_edge $south [spread_slots $tracks [llength $south]] south

check_pins_placed $block
save_stage
