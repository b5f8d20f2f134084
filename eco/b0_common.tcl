# Procedures that both levels' spare-cell changes share. The caller sets
# block, dbu, spare_gate_limit and the dictionary tap_names, role to net name
# or names, before sourcing this file.

set used_gates {}
set used_flops {}
set touched [dict create]

# The net of a tap, by role and, for a list, by index
proc tap {role {index ""}} {
  set name [dict get $::tap_names $role]
  if {$index ne ""} {
    set name [lindex $name $index]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "tap $role $index: no net $name in the design"
  }
  return $net
}

# Check that every tap names a net of the design
proc check_taps {} {
  foreach role [dict keys $::tap_names] {
    set count [llength [dict get $::tap_names $role]]
    for {set index 0} {$index < $count} {incr index} {
      tap $role [expr {$count > 1 ? $index : ""}]
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {inst_a inst_b} {
  lassign [inst_center $inst_a] xa ya
  lassign [inst_center $inst_b] xb yb
  return [expr {double(abs($xa - $xb) + abs($ya - $yb)) / $::dbu}]
}

# Of a net and its copies behind buffers and inverters, take the one with
# the given parity of inversions (0 for the net's value, 1 for its
# complement) whose driver stands nearest to a cell. Port buffers are left
# out, since they are held as they are.
proc nearest_copy_of {net parity near} {
  set best {}
  set best_distance 0
  set front [list $net 0]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach {current inversions} $front {
      if {$inversions % 2 == $parity} {
        set distance [distance_um [[driver_of $current] getInst] $near]
        if {$best eq "" || $distance < $best_distance} {
          set best $current
          set best_distance $distance
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL" || [$inst isDoNotTouch]} {
          continue
        }
        if {[regexp {^(INV|CKINV)} $master]} {
          lappend next [$out getNet] [expr {$inversions + 1}]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend next [$out getNet] $inversions
        }
      }
    }
    set front $next
  }
  if {$best eq ""} {
    error "no copy of [$net getName] with $parity inversions within 8 cells"
  }
  return $best
}

# Find an instance by its name without the database's escapes
proc find_plain {name} {
  set inst [$::block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  foreach inst [$::block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  return NULL
}

# The net that carries a register's value, its QN through an odd number of
# inversions, nearest to a cell
proc register_value_near {name near} {
  set register [find_plain $name]
  if {$register eq "NULL"} {
    error "no register $name"
  }
  set qn [$register findITerm QN]
  if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
    error "register $name has no QN net"
  }
  return [nearest_copy_of [$qn getNet] 1 $near]
}

proc tap_cells {nets} {
  return [lmap net $nets {[driver_of $net] getInst}]
}

# Collect the free spare cells by cluster: every input on the cluster's tie
# net and no output connected
proc collect_spares {} {
  set spares [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> cluster index]} {
      continue
    }
    set low [$::block findNet "spare_${cluster}_low"]
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
        set free 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set master [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""]
    dict lappend spares $cluster $master $inst
  }
  return $spares
}

# Take the free spare of a master nearest to the cells that it will tap
proc take_spare {master clusters near} {
  set best ""
  set best_distance 0
  foreach cluster $clusters {
    if {![dict exists $::spares $cluster]} {
      continue
    }
    foreach {kind inst} [dict get $::spares $cluster] {
      if {$kind ne $master || [lsearch -exact [concat $::used_gates $::used_flops] $inst] >= 0} {
        continue
      }
      set distance 0.0
      foreach other $near {
        set distance [expr {$distance + [distance_um $inst $other]}]
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no free $master spare left in clusters $clusters"
  }
  if {[[$best getMaster] isSequential]} {
    lappend ::used_flops $best
  } else {
    lappend ::used_gates $best
  }
  return $best
}

# Connect one pin, past the dont_touch that spares carry
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set keep_flag [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  $inst setDoNotTouch $keep_flag
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already; the change is made on A0's database once"
  }
  return [odb::dbNet_create $::block $name]
}

# Count the spare cells against the limit, report each spare's distance to
# the existing cells on its nets, and list the touched nets in
# b0_touched_nets for the routing
proc finish_change {} {
  set gate_count [llength $::used_gates]
  puts "figure b0_spare_gates $gate_count"
  puts "figure b0_spare_flops [llength $::used_flops]"
  if {$gate_count > $::spare_gate_limit} {
    error "the change takes $gate_count spare gates, over the limit of $::spare_gate_limit"
  }
  set new_cells [concat $::used_gates $::used_flops]
  foreach inst $new_cells {
    set master [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [lsearch -exact $new_cells $cell] >= 0} {
          continue
        }
        if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
          continue
        }
        puts [format "b0 distance %s %s %s %s %s/%s %.1f um" [$inst getName] $master \
          [[$iterm getMTerm] getName] [$net getName] [$cell getName] [[$other getMTerm] getName] \
          [distance_um $inst $cell]]
      }
    }
  }
  set ::b0_touched_nets [lsort [dict keys $::touched]]
  puts "figure b0_touched_nets [llength $::b0_touched_nets]"
  foreach name $::b0_touched_nets {
    puts "b0 touched $name"
  }
}
