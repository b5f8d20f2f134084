# NO_FREE_SLOT source from spare cells
#
# ERR_STATUS.NO_FREE_SLOT is set for every slot conflict that a slice
# reports. The source is taken from the top's registered slice events:
# slice_error[k] and bit 0 of slice_cause[k], which is 0 for SLOT_CONFLICT
# alone of the slice causes (5 to 7). The new term is an OR into the pending
# register's D, gated by the same reset:
#
#   D = reset_n & (no_free_slot | (~handover & pending))
#     = D_A0 | (reset_n & no_free_slot)
#
# with three AOI22 and a NAND3 for the six-way OR and an AO21 for the set.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_gate_limit 30
set slices 6

# Find the taps in A0's routed netlist by the registers behind them, since
# their nets' names follow the top's synthesis: the true value of each
# slice_error register, and at the pending register the old D and the
# unit's reset, active low
source eco/b0_common.tcl
set pending [find_plain "u_regs.u_event.pending_no_free_slot\$_DFF_P_"]
if {$pending eq "NULL"} {
  error "no register u_regs.u_event.pending_no_free_slot"
}
set pending_d_net [[$pending findITerm D] getNet]
set error_nets {}
for {set k 0} {$k < $slices} {incr k} {
  lappend error_nets [[register_value_near "slice_error\[$k\]\$_DFF_P_" $pending] getName]
}

# Registers in a net's fan-in cone, through up to eight cells
proc registers_behind {net {depth 0}} {
  set driver [driver_of $net]
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list [string map {\\ {}} [$inst getName]]]
  }
  if {$depth >= 8} {
    return {}
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[registers_behind [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return [lsort -unique $found]
}

# The unit's reset is the input of the D gate whose cone holds the core
# reset stage
set reset_inputs {}
foreach iterm [[[driver_of $pending_d_net] getInst] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
      "u_reset.regs_stage\$_DFF_P_" in [registers_behind [$iterm getNet]]} {
    lappend reset_inputs [[$iterm getNet] getName]
  }
}
if {[llength $reset_inputs] != 1} {
  error "expected one input of the pending register's D gate behind u_reset.regs_stage, found [llength $reset_inputs]"
}

set tap_names [dict create error $error_nets pending_d [$pending_d_net getName] reset_n [lindex $reset_inputs 0]]
puts "b0: taps $tap_names"
check_taps

# Follow a net back through buffers and inverters to a register's QN, and
# give the register's name, without the escapes of the database, and the
# number of inversions on the way
proc register_behind {net} {
  set inversions 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      if {[[$driver getMTerm] getName] ne "QN"} {
        error "net [$net getName] comes from pin [[$driver getMTerm] getName] of [$inst getName]"
      }
      return [list [string map {\\ {}} [$inst getName]] $inversions]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      error "net [$net getName] is driven by $master [$inst getName], not a buffer or an inverter"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no register within 16 cells behind [$net getName]"
}

# Each error tap is slice_error[k] through an odd number of inversions: its
# register holds the true value and its QN the complement
for {set k 0} {$k < $slices} {incr k} {
  lassign [register_behind [tap error $k]] register inversions
  if {$register ne "slice_error\[$k\]\$_DFF_P_" || $inversions % 2 != 1} {
    error "error tap [[tap error $k] getName] is $register through $inversions inversions, not the true slice_error\[$k\]"
  }
}

# The pending register, its D and the reset at the D's gate
if {[[$pending findITerm D] getNet] ne [tap pending_d]} {
  error "the pending register's D is [[[$pending findITerm D] getNet] getName], not [[tap pending_d] getName]"
}
set pending_gate [[driver_of [tap pending_d]] getInst]
set gate_inputs [lmap iterm [$pending_gate getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
}]
if {[lsearch -exact $gate_inputs [tap reset_n]] < 0} {
  error "the pending register's D gate [$pending_gate getName] does not take [[tap reset_n] getName]"
}
# Of a net and its copies behind buffers and pairs of inverters, take the
# one whose driver stands nearest to a cell. The cause registers stand by
# their slices, up to 145 um from the event registers, and a new branch from
# a register's own QN ran along a slice's edge on M6 and broke its
# end-of-line spacing, while buffered copies of each QN reach the event logic.
proc nearest_copy {net near} {
  set best $net
  set best_distance [distance_um [[driver_of $net] getInst] $near]
  set front [list $net 0]
  for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
    set next {}
    foreach {current inversions} $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
          set parity [expr {$inversions + 1}]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set parity $inversions
        } else {
          continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || [$inst isDoNotTouch]} {
          continue
        }
        lappend next $out $parity
        set distance [distance_um $inst $near]
        if {$parity % 2 == 0 && $distance < $best_distance} {
          set best $out
          set best_distance $distance
        }
      }
    }
    set front $next
  }
  return $best
}

# Each cause register's QN is the complement of bit 0: the register holds
# the bit, as its D, a NAND2 of the slice's inverted op-mismatch and its slot
# conflict (mismatch | ~conflict), shows in A0's netlist
set cause_n {}
for {set k 0} {$k < $slices} {incr k} {
  set found {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "slice_cause\[[expr {3 * $k}]\]\$_" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one register of slice_cause\[[expr {3 * $k}]\], found [llength $found]"
  }
  set qn [[lindex $found 0] findITerm QN]
  if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
    error "cause register [[lindex $found 0] getName] has no QN net"
  }
  lappend cause_n [nearest_copy [$qn getNet] $pending]
}

puts "b0: pending register D gate [$pending_gate getName] ([[$pending_gate getMaster] getName]) takes [lmap net $gate_inputs {$net getName}]"

set spares [collect_spares]
set clusters [dict keys $spares]

# Two slices' conflicts to each AOI22: low when either slice has one. Every
# gate is taken beside the pending register, so that the long wires from the
# taps are driven by the design's own buffers and inverters: an AOI22xp5 by
# the taps, 60 um from the OR, drove its wire with a 466 ps slew and took the
# path from 34.9 ps of slack to 10.3 ps.
#
# A tap whose driver stands far from its gate reaches it through a spare
# buffer on the way: a cause register's copy 136 um away gave its wire a slew
# of 337 ps, over the 320 ps limit, at the spare and at its own load.
set repeater_distance 60

# Take the free spare of a master that stands most nearly halfway between two cells
proc take_spare_between {master first second} {
  set best ""
  dict for {cluster cells} $::spares {
    foreach {kind inst} $cells {
      if {$kind ne $master || $inst in $::used_gates} {
        continue
      }
      set far [expr {max([distance_um $inst $first], [distance_um $inst $second])}]
      if {$best eq "" || $far < $best_far} {
        set best $inst
        set best_far $far
      }
    }
  }
  if {$best eq ""} {
    error "no free $master spare left"
  }
  lappend ::used_gates $best
  return $best
}

proc reach {net gate} {
  set driver [[driver_of $net] getInst]
  if {[distance_um $driver $gate] <= $::repeater_distance} {
    return $net
  }
  set buffer [take_spare_between BUFx2 $driver $gate]
  attach $buffer A $net
  set out [new_net b0_repeat_[$buffer getName]]
  attach $buffer Y $out
  puts [format "b0: %s repeats %s, %.1f um from its driver and %.1f um from %s" [$buffer getName] [$net getName] \
    [distance_um $buffer $driver] [distance_um $buffer $gate] [$gate getName]]
  return $out
}

set pair_nets {}
for {set pair 0} {$pair < $slices / 2} {incr pair} {
  set a [expr {2 * $pair}]
  set b [expr {2 * $pair + 1}]
  set aoi [take_spare AOI22xp5 $clusters [list $pending $pending_gate]]
  attach $aoi A1 [reach [nearest_copy [tap error $a] $pending] $aoi]
  attach $aoi A2 [reach [lindex $cause_n $a] $aoi]
  attach $aoi B1 [reach [nearest_copy [tap error $b] $pending] $aoi]
  attach $aoi B2 [reach [lindex $cause_n $b] $aoi]
  set net [new_net b0_conflict_pair_n_$pair]
  attach $aoi Y $net
  lappend pair_nets $net
}

# The six-way OR
set any [take_spare NAND3xp33 $clusters [list $pending_gate]]
foreach pin {A B C} net $pair_nets {
  attach $any $pin $net
}
set no_free_slot [new_net b0_no_free_slot]
attach $any Y $no_free_slot

# Set the pending register
set set_gate [take_spare AO21x1 $clusters [list $pending $pending_gate]]
attach $set_gate A1 $no_free_slot
attach $set_gate A2 [tap reset_n]
attach $set_gate B [tap pending_d]
set pending_next [new_net b0_pending_no_free_slot_d]
attach $set_gate Y $pending_next
attach $pending D $pending_next
puts "b0: pending register [$pending getName] set by [$set_gate getName]"

finish_change
