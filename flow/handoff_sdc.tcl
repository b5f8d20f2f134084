# Hand-off constraints of one mode and corner

set level $::env(TOP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
puts "handoff constraints of $level, mode $mode, corner $corner"

# Read one corner alone, as sign-off times it, because the sign-off helper
# picks each reference register from the corners that are loaded
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design -no_black_boxes $level]} {
  error "a cell of $::env(HANDOFF_NETLIST) is in no Liberty file read"
}
read_spef $::env(HANDOFF_SPEF)

# Read the level's own constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_DESIGN_SDC)
set_propagated_clock [all_clocks]

# Write them back out resolved
set part $::env(HANDOFF_SDC).part
write_sdc -no_timestamp -digits 4 $part

# Refuse a port delay that still counts from the clock's ideal edge, which
# would mean that the helper found no tree
set handle [open $part]
set body [read $handle]
close $handle
set delays 0
set unreferenced 0
foreach line [split $body \n] {
  if {[regexp {^set_(input|output)_delay } $line]} {
    incr delays
    if {[string first " -reference_pin " $line] < 0} {
      incr unreferenced
    }
  }
}
if {!$delays || $unreferenced} {
  error "$part has $delays port delays, $unreferenced of them without a reference pin"
}
puts "figure port_delays $delays"
set references {}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $body] {
  dict incr references $pin
}
dict for {pin count} $references {
  puts "reference pin $pin for $count port delays"
}

# Title the file for the chip team
set mode_names [dict create func functional shift "scan shift"]
set handle [open $::env(HANDOFF_SDC) w]
puts $handle "# $level, [dict get $mode_names $mode] mode, for timing at the $corner corner"
puts $handle "# Written by write_sdc from the routed netlist and extraction, with the port"
puts $handle "# delays counted from the register nearest the mean clock arrival."
puts -nonewline $handle $body
close $handle
file delete $part
puts "handoff wrote $::env(HANDOFF_SDC)"
