# Hold buffer paths

set mode $::env(HOLD_MODE)
puts "hold paths of $::env(HOLD_TOP), mode $mode"

# Read the corner's libraries and the netlists, the slice's first at the top
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(HOLD_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(HOLD_TOP)

# Annotate the level's wires, then each slice copy's from the slice's own extraction
read_spef $::env(HOLD_SPEF)
if {$::env(HOLD_SLICE_SPEF) ne ""} {
  set slices [get_cells -filter "ref_name == $::env(HOLD_SLICE)"]
  if {![llength $slices]} {
    error "no instance of $::env(HOLD_SLICE) in $::env(HOLD_TOP)"
  }
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(HOLD_SLICE_SPEF)
  }
  puts "annotated [llength $slices] copies of $::env(HOLD_SLICE)"
}

# Read the mode's constraints behind the built trees
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 2

# Map each hold buffer's output pin to its name
set handle [open $::env(HOLD_BUFFERS)]
set names [split [string trim [read $handle]] \n]
close $handle
set output [dict create]
foreach name $names {
  set pin [get_pins -quiet $name/Y]
  if {$pin eq ""} {
    error "hold buffer $name has no output pin Y"
  }
  dict set output $pin $name
}
puts "mapped [dict size $output] hold buffers"

# Note the ends, the capture clock and the launching pin of one path. Query
# nothing else while path ends are held, because the next search frees them.
proc path_record {path_end pins} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set launch_pin $start
  if {![$start is_top_level_port]} {
    set launch_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
  }
  return [list [expr {[$path_end slack] * 1e12}] $start $end $launch_pin \
    [expr {[$path_end target_clk_delay] * 1e12}]]
}

# Take the worst hold path of every endpoint, and give it to each hold buffer on it
set started [clock seconds]
set best [dict create]
set path_ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
foreach path_end $path_ends {
  set pins [[$path_end path] pins]
  set record {}
  foreach pin $pins {
    if {![dict exists $output $pin]} {
      continue
    }
    if {$record eq ""} {
      set record [path_record $path_end $pins]
    }
    set name [dict get $output $pin]
    if {![dict exists $best $name] || [lindex $record 0] < [lindex [dict get $best $name] 0]} {
      dict set best $name $record
    }
  }
}
puts "[llength $path_ends] endpoint paths carry [dict size $best] hold buffers, in [expr {[clock seconds] - $started}] s"
unset path_ends

# Check each buffer's path against the worst slack through its output, and
# search the worst path through it where the endpoint's own path is another
set started [clock seconds]
set searched 0
set worse 0
set unmatched 0
set untimed 0
set count 0
foreach name $names {
  set pin [get_pins $name/Y]
  set worst [get_property $pin slack_min]
  if {![string is double -strict $worst] || $worst > 1e6} {
    dict set best $name {}
    incr untimed
    continue
  }
  if {[dict exists $best $name] && abs([lindex [dict get $best $name] 0] - $worst) < 0.01} {
    continue
  }
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] min]
  if {$path eq "NULL" || [$path start_path] eq "NULL"} {
    error "no worst path through $name/Y, whose hold slack is $worst ps"
  }
  set start [[$path start_path] pin]
  if {[$start is_top_level_port]} {
    set from [get_ports [get_full_name $start]]
  } else {
    set from [$start instance]
  }
  set found {}
  foreach path_end [find_timing_paths -from $from -through $pin -path_delay min -group_path_count 1] {
    set record [path_record $path_end [[$path_end path] pins]]
    if {$found eq "" || [lindex $record 0] < [lindex $found 0]} {
      set found $record
    }
  }
  # Search again from any start where that missed the pin's worst path, as
  # a path between clk and pclk can be
  if {$found eq "" || [lindex $found 0] - $worst >= 0.01} {
    foreach path_end [find_timing_paths -through $pin -path_delay min -group_path_count 1] {
      set record [path_record $path_end [[$path_end path] pins]]
      if {$found eq "" || [lindex $record 0] < [lindex $found 0]} {
        set found $record
      }
    }
  }
  if {$found eq ""} {
    error "no hold path from [get_full_name $start] through $name/Y"
  }
  # A path worse than the pin's own slack stands: the pin's figure missed an
  # arc, as where a buffer drives two pins of one cell. A better one means
  # that the search missed the pin's worst path.
  if {[lindex $found 0] - $worst >= 0.01} {
    puts [format "path through %s/Y found with %.2f ps of hold slack, its pin %.2f ps: taken as its path" \
      $name [lindex $found 0] $worst]
    incr unmatched
  }
  if {$worst - [lindex $found 0] >= 0.01} {
    puts [format "path through %s/Y has %.2f ps of hold slack, under its pin's %.2f ps" $name [lindex $found 0] $worst]
    incr worse
  }
  dict set best $name $found
  incr searched
  if {[incr count] % 500 == 0} {
    puts "searched $count paths through single buffers"
  }
}
puts "searched $searched paths through single buffers, $worse of them worse than their pin, $unmatched unmatched, $untimed buffers untimed, in [expr {[clock seconds] - $started}] s"

# List the pins that a buffer's chain of hold buffers drives, by kind
proc chain_loads {pin output} {
  set kinds {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set load [$pins next]
    if {![$load is_load]} {
      continue
    }
    if {[$load is_top_level_port]} {
      lappend kinds port
      continue
    }
    if {![$load is_leaf]} {
      continue
    }
    set cell [$load instance]
    set next [get_pins -quiet [get_full_name $cell]/Y]
    if {$next ne "" && [dict exists $output $next]} {
      lappend kinds {*}[chain_loads $next $output]
    } elseif {[string match fakeregfile* [get_property $cell ref_name]]} {
      lappend kinds RAM
    } else {
      lappend kinds [get_property $load lib_pin_name]
    }
  }
  $pins finish
  return [lsort -unique $kinds]
}

# Write one line a buffer: its path's ends, slack and clock arrivals in ps,
# and what its chain drives
set handle [open $::env(HOLD_OUT).part w]
puts $handle "# generated by scripts/hold_paths.tcl, mode $mode"
puts $handle [join {buffer mode slack_ps start start_cell end end_cell launch_ps capture_ps loads} \t]
foreach name $names {
  set record [dict get $best $name]
  set loads [join [chain_loads [get_pins $name/Y] $output] ,]
  if {$record eq ""} {
    puts $handle [join [list $name $mode untimed - - - - - - $loads] \t]
    continue
  }
  lassign $record slack start end launch_pin capture
  set cells {}
  foreach pin [list $start $end] {
    if {[$pin is_top_level_port]} {
      lappend cells port
    } else {
      lappend cells [get_property [$pin instance] ref_name]
    }
  }
  set launch [get_property $launch_pin arrival_min_rise]
  puts $handle [join [list $name $mode [format %.3f $slack] [get_full_name $start] [lindex $cells 0] \
    [get_full_name $end] [lindex $cells 1] [format %.3f $launch] [format %.3f $capture] $loads] \t]
}
close $handle
file rename -force $::env(HOLD_OUT).part $::env(HOLD_OUT)
puts "hold paths wrote $::env(HOLD_OUT)"
