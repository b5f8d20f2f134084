# Loop margin for repair

# Have repair keep the slack that the late change in the slot loop will need,
# through laypnr's own path margin, which the report stage does not read.
if {[info exists ::env(LOOP_THROUGH)] && $::env(LOOP_THROUGH) ne ""} {
  foreach pattern $::env(LOOP_THROUGH) {
    set_path_margin -setup -through [get_pins $pattern] $::env(LOOP_MARGIN)
  }
  puts "repair keeps $::env(LOOP_MARGIN) ps more on paths through $::env(LOOP_THROUGH)"
}
