# Engine pin placement

source flow/open.tcl
source flow/pin_slots.tcl

set core [$block getCoreArea]
set margin [to_dbu 1.0]

# Collect each channel's and port's pins, channel 0 at the south
set ingress {}
set egress {}
for {set channel 0} {$channel < 4} {incr channel} {
  lappend ingress ingress${channel}_valid ingress${channel}_ready \
    {*}[port_names "ingress${channel}_header\[*\]"] {*}[port_names "ingress${channel}_payload\[*\]"]
  lappend egress egress${channel}_valid egress${channel}_ready \
    {*}[port_names "egress${channel}_header\[*\]"] {*}[port_names "egress${channel}_payload\[*\]"]
}

# Place ingress along the west edge
set tracks [free_tracks $block $::env(PIN_LAYERS_EDGE) [expr {[$core yMin] + $margin}] [expr {[$core yMax] - $margin}]]
place_on_edge $ingress [spread_slots $tracks [llength $ingress]] west
puts "figure west_pins [llength $ingress] on [llength $tracks] tracks"

# Place egress along the east edge below the keep-out
set keep_out_bottom [expr {[[$block getDieArea] yMax] - [to_dbu $::env(KEEP_OUT)]}]
set tracks [free_tracks $block $::env(PIN_LAYERS_EDGE) [expr {[$core yMin] + $margin}] [expr {$keep_out_bottom - $margin}]]
place_on_edge $egress [spread_slots $tracks [llength $egress]] east
puts "figure east_pins [llength $egress] on [llength $tracks] tracks"

# Place APB, interrupt, clocks, resets and scan along the south edge, APB to the west
set south [concat [port_names {apb_*}] irq presetn pclk clk rst_n scan_en \
  [port_names {scan_in[*]}] [port_names {scan_out[*]}]]
set width [expr {[$core xMax] - [$core xMin]}]
set tracks [free_tracks $block $::env(PIN_LAYERS_SOUTH) \
  [expr {[$core xMin] + $width / 5}] [expr {[$core xMax] - $width / 5}]]
place_on_edge $south [spread_slots $tracks [llength $south]] south
puts "figure south_pins [llength $south] on [llength $tracks] tracks"

check_pins_placed $block
save_stage
