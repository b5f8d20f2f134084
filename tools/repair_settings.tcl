# Repair settings behind the clock tree

# Turn off laypnr's buffering of nets that switching neighbours could flip.
# No sign-off limit asks for it, and at a top level it adds thousands of
# buffers on the slices' inputs and crowds the routing.
set_signoff_parts -noise_cures 0
puts "repair leaves nets that neighbours could flip as they are"

# Have hold repair keep more slack on the paths from the input ports, with
# laypnr's own path margin. Routing took about 9 ps of hold from the
# feedthrough's input paths after repair, where sign-off then missed by 1 ps.
set port_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_en]
set_path_margin -hold -from [get_ports $port_inputs] $::env(PORT_HOLD_MARGIN)
puts "hold repair keeps $::env(PORT_HOLD_MARGIN) ps more on paths from [llength $port_inputs] input ports"
