# Loop margin for repair

# Have repair keep the slack that the late change in the slot loop will need,
# through laypnr's own path margin, which the report stage does not read. The
# setting gives the margin in placement and, where it has a second value,
# behind the clock tree.
if {[info exists ::env(LOOP_THROUGH)] && $::env(LOOP_THROUGH) ne ""} {
  lassign $::env(LOOP_MARGIN) placed_margin tree_margin
  if {$tree_margin eq ""} {
    set tree_margin $placed_margin
  }
  set loop_margin [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $tree_margin : $placed_margin}]
  foreach pattern $::env(LOOP_THROUGH) {
    set_path_margin -setup -through [get_pins $pattern] $loop_margin
  }
  puts "repair keeps $loop_margin ps more on paths through $::env(LOOP_THROUGH)"
}
