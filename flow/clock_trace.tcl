# Clock and register tracing

# Follow a pin's net back to the instance or port that drives it
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [list pin $other]
    }
  }
  return {}
}

# Pass back through buffers, inverters and clock gates to the clock port or a
# register. Repair can string scan_en's buffers 40 deep across the top, so
# the trace goes up to 100 cells back.
proc source_of {iterm {depth 0}} {
  set found [driver_of $iterm]
  if {[lindex $found 0] ne "pin" || $depth > 100} {
    return $found
  }
  set driver [lindex $found 1]
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    return [list register $inst]
  }
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      lappend inputs $pin
    }
  }
  if {[string match ICG* [$master getName]]} {
    return [source_of [$inst findITerm CLK] [expr {$depth + 1}]]
  }
  if {[llength $inputs] == 1} {
    return [source_of [lindex $inputs 0] [expr {$depth + 1}]]
  }
  return [list logic $inst]
}

# Name the clock port that reaches a register
proc clock_of {inst} {
  set found [source_of [$inst findITerm CLK]]
  if {[lindex $found 0] eq "port"} {
    return [lindex $found 1]
  }
  return {}
}

# Find the flops of the design and the clock port of each
proc find_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      dict set flops $inst [clock_of $inst]
    }
  }
  return $flops
}

# Follow an output pin's net forward through buffers and inverters to the pins it reaches
proc loads_of {iterm {depth 0}} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 8} {
    return {}
  }
  set found {}
  foreach other [$net getITerms] {
    if {![$other isInputSignal]} {
      continue
    }
    set inst [$other getInst]
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {![[$inst getMaster] isSequential] && [llength $inputs] == 1 && [llength $outputs] == 1} {
      lappend found {*}[loads_of [lindex $outputs 0] [expr {$depth + 1}]]
    } else {
      lappend found $other
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend found port
  }
  return $found
}
