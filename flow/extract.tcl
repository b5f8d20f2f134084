# Routed extraction

# Read the routed layout as DEF with its views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give each cut layer the platform's via resistance. The technology LEF has
# none, and set_layer_rc keeps its values for estimates only.
set file [open $::env(RC_TCL)]
set vias 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "no cut layer $via in the technology"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $file
if {!$vias} {
  error "no via resistance in $::env(RC_TCL)"
}
puts "figure via_layers_with_resistance $vias"

# Extract with the platform's rules, which hold one corner
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "stage extraction wrote $::env(EXTRACT_SPEF)"
