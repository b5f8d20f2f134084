# Repeated-child drop from spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_gate_limit 30

# Name the taps in A0's netlist
source eco/b0_slice_taps.tcl

source eco/b0_common.tcl

# Check every tap by name and by the cells around it
check_taps
foreach name [dict get $tap_names view_state_n] {
  set master [[[driver_of [$block findNet $name]] getInst] getMaster]
  if {![$master isSequential]} {
    error "view state tap $name is not driven by a register"
  }
}
set keep_driver [[driver_of [tap keep]] getInst]
set keep_inputs [lmap iterm [$keep_driver getITerms] {
  expr {[$iterm isInputSignal] ? [[$iterm getNet] getName] : [continue]}
}]
foreach role {tag_equal type_equal not_filling} {
  if {[lsearch -exact $keep_inputs [[tap $role] getName]] < 0} {
    error "keep driver [$keep_driver getName] does not take $role"
  }
}
set mismatch_and [[driver_of [tap mismatch_d]] getInst]
set mismatch_pin ""
foreach iterm [$mismatch_and getITerms] {
  if {[$iterm getNet] eq [tap mismatch_type]} {
    set mismatch_pin $iterm
  }
}
if {$mismatch_pin eq ""} {
  error "OP_MISMATCH gate [$mismatch_and getName] does not take [[tap mismatch_type] getName]"
}

# Find the tag compare's inputs at the driver of tag_equal, the AO32 that
# synthesis made and the A0 flow holds
set tag_driver [[driver_of [tap tag_equal]] getInst]
if {![string match AO32* [[$tag_driver getMaster] getName]]} {
  error "tag_equal driver [$tag_driver getName] is [[$tag_driver getMaster] getName], not an AO32"
}
set tag_inputs [dict create]
foreach pin {A1 A2 A3 B1 B2} {
  dict set tag_inputs $pin [[$tag_driver findITerm $pin] getNet]
}

# Find the port buffer of err_repeated_child and the tie at its input
set port [$block findBTerm err_repeated_child]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no port err_repeated_child"
}
set port_buffer [[driver_of [$port getNet]] getInst]
set port_input [$port_buffer findITerm A]
if {$port_input eq "NULL"} {
  error "port driver [$port_buffer getName] has no input A"
}
set port_tie [[driver_of [$port_input getNet]] getInst]
if {![string match TIELO* [[$port_tie getMaster] getName]]} {
  error "err_repeated_child is not tied low in A0: [$port_buffer getName] is driven by [$port_tie getName]"
}

# Find the free spare cells, and the loop cluster by its AOI33 cells
set spares [collect_spares]
set select_gates [dict create]
dict for {cluster cells} $spares {
  foreach {master inst} $cells {
    if {$master eq "AOI33xp33"} {
      dict incr select_gates $cluster
    }
  }
}
set loop_cluster ""
dict for {cluster count} $select_gates {
  if {$count >= 8 && ($loop_cluster eq "" || $count > [dict get $select_gates $loop_cluster])} {
    set loop_cluster $cluster
  }
}
if {$loop_cluster eq ""} {
  error "no loop cluster: no cluster holds eight free AOI33xp33 spares"
}
puts "b0: loop cluster spare_$loop_cluster"

# Select the child's mask bit, two terms to an AOI33 and one half of the bit to a NAND4
set halves {}
for {set half 0} {$half < 2} {incr half} {
  set half_net [new_net b0_mask_half_$half]
  set nand [take_spare NAND4xp25 $loop_cluster [list $tag_driver]]
  attach $nand Y $half_net
  foreach low_value {0 1 2 3} nand_pin {A B C D} {
    set high_a [expr {2 * $half}]
    set high_b [expr {2 * $half + 1}]
    set terms [list \
      [tap child_low $low_value] [tap child_high $high_a] [tap view_mask [expr {4 * $high_a + $low_value}]] \
      [tap child_low $low_value] [tap child_high $high_b] [tap view_mask [expr {4 * $high_b + $low_value}]]]
    set aoi [take_spare AOI33xp33 $loop_cluster [tap_cells [lrange $terms 2 2]]]
    foreach pin {A1 A2 A3 B1 B2 B3} net $terms {
      attach $aoi $pin $net
    }
    set pair_net [new_net b0_mask_pair_[expr {4 * $half + $low_value}]]
    attach $aoi Y $pair_net
    attach $nand $nand_pin $pair_net
  }
  lappend halves $half_net
}

# Build the kept value for an equal tag from the slot state, the mask bit and the type
set held [take_spare NAND2x1 $loop_cluster [tap_cells [list [tap view_state_n 0] [tap view_state_n 1]]]]
attach $held A [tap view_state_n 0]
attach $held B [tap view_state_n 1]
set held_net [new_net b0_slot_held]
attach $held Y $held_net

set type_miss [take_spare NOR2x1 $loop_cluster [tap_cells [list [tap not_filling] [tap type_equal]]]]
attach $type_miss A [tap not_filling]
attach $type_miss B [tap type_equal]
set type_miss_net [new_net b0_filling_type_differs]
attach $type_miss Y $type_miss_net

set keep_if_tag [take_spare OAI31xp33 $loop_cluster [list $keep_driver]]
attach $keep_if_tag A1 [lindex $halves 0]
attach $keep_if_tag A2 [lindex $halves 1]
attach $keep_if_tag A3 $type_miss_net
attach $keep_if_tag B $held_net
set keep_if_tag_net [new_net b0_keep_if_tag]
attach $keep_if_tag Y $keep_if_tag_net

# Take the tag complement from the compare's own inputs, in an AOI33 whose
# second product takes B2 twice
set tag_differs [take_spare AOI33xp33 $loop_cluster [list $tag_driver]]
foreach pin {A1 A2 A3 B1 B2 B3} input {A1 A2 A3 B1 B2 B2} {
  attach $tag_differs $pin [dict get $tag_inputs $input]
}
set tag_differs_net [new_net b0_tag_differs]
attach $tag_differs Y $tag_differs_net

# Build the new keep as a multiplexer on tag_equal, and move the old keep's loads to it
set keep_loads {}
foreach iterm [[tap keep] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend keep_loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}
set keep_load_cells [lsort -unique [lmap load $keep_loads {[lindex $load 0] getName}]]
if {[llength $keep_load_cells] != 3} {
  error "keep [[tap keep] getName] has [llength $keep_load_cells] load cells, expected 3: $keep_load_cells"
}
set keep_mux [take_spare AO22x1 $loop_cluster [lmap load $keep_loads {lindex $load 0}]]
attach $keep_mux A1 [tap tag_equal]
attach $keep_mux A2 $keep_if_tag_net
attach $keep_mux B1 $tag_differs_net
attach $keep_mux B2 [tap not_filling]
set keep_net [new_net b0_keep]
attach $keep_mux Y $keep_net
foreach load $keep_loads {
  attach {*}$load $keep_net
}

# Hold OP_MISMATCH off when the mask bit is set: the gate's type input
# becomes ~type_equal & ~mask_bit, or its complement where the gate takes
# the compare itself
set mismatch_type [take_spare NOR3xp33 $loop_cluster [list $mismatch_and]]
attach $mismatch_type A [tap type_equal]
attach $mismatch_type B [lindex $halves 0]
attach $mismatch_type C [lindex $halves 1]
set mismatch_type_net [new_net b0_mismatch_type]
attach $mismatch_type Y $mismatch_type_net
switch $mismatch_type_sense {
  complement {}
  true {
    set mismatch_invert [take_spare INVx1 $loop_cluster [list $mismatch_and]]
    attach $mismatch_invert A $mismatch_type_net
    set mismatch_type_net [new_net b0_mismatch_type_or_mask]
    attach $mismatch_invert Y $mismatch_type_net
  }
  default {
    error "mismatch_type_sense is $mismatch_type_sense, not true or complement"
  }
}
attach $mismatch_and [[$mismatch_pin getMTerm] getName] $mismatch_type_net

# Build the error register's D, low for a repeated child at beat 0 out of reset
set repeat_first [take_spare AND3x1 $loop_cluster [tap_cells [list [tap tag_equal] [tap first]]]]
attach $repeat_first A [tap tag_equal]
attach $repeat_first B $held_net
attach $repeat_first C [tap first]
set repeat_first_net [new_net b0_repeat_first]
attach $repeat_first Y $repeat_first_net

set error_d [take_spare OAI211xp5 $loop_cluster [list $repeat_first]]
attach $error_d A1 [lindex $halves 0]
attach $error_d A2 [lindex $halves 1]
attach $error_d B $repeat_first_net
set reset_n [register_value_near "reset_n\$_DFF_P_" $error_d]
puts "b0: reset tap [$reset_n getName], [format %.1f [distance_um [[driver_of $reset_n] getInst] $error_d]] um from the D gate"
attach $error_d C $reset_n
set error_d_net [new_net b0_repeat_d]
attach $error_d Y $error_d_net

# Take the spare flop nearest to its D gate, from any cluster
set flop [take_spare SDFHx1 [dict keys $spares] [list $error_d]]

# Find the nearest scan register on an ungated leaf of the core clock
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [[driver_of $net] getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set neighbour ""
set neighbour_distance 0
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set scan_net [[$inst findITerm SI] getNet]
  if {$clock_net eq "NULL" || $scan_net eq "NULL"} {
    continue
  }
  set distance [distance_um $inst $flop]
  if {$neighbour ne "" && $distance >= $neighbour_distance} {
    continue
  }
  set clock_name [$clock_net getName]
  if {![dict exists $roots $clock_name]} {
    dict set roots $clock_name [clock_root $clock_net]
  }
  if {[dict get $roots $clock_name] eq "clk"} {
    set neighbour $inst
    set neighbour_distance $distance
  }
}
if {$neighbour eq ""} {
  error "no scan register on an ungated leaf of clk"
}
set clock_leaf [[$neighbour findITerm CLK] getNet]
set scan_enable [[$neighbour findITerm SE] getNet]
set scan_before [[$neighbour findITerm SI] getNet]
puts [format "b0: error register %s beside %s, leaf %s, scan enable %s" \
  [$flop getName] [$neighbour getName] [$clock_leaf getName] [$scan_enable getName]]

# Clock the error register on that leaf, and stitch it into the chain ahead of the neighbour
set error_net [new_net b0_err_repeated_child]
attach $flop D $error_d_net
attach $flop CLK $clock_leaf
attach $flop SE $scan_enable
attach $flop SI $scan_before
attach $flop QN $error_net
attach $neighbour SI $error_net

# Drive the port buffer from a buffer beside the error register
set out_buffer [take_spare BUFx2 $loop_cluster [list $flop]]
attach $out_buffer A $error_net
set out_net [new_net b0_err_repeated_child_out]
attach $out_buffer Y $out_net
attach $port_buffer A $out_net

finish_change
