# Scan chain order by clock leaf

source flow/open.tcl

set site [[lindex [$block getRows] 0] getSite]
set band [expr {$::env(SCAN_LEAF_BAND) * [$site getHeight]}]

# Follow a net through buffers and delay cells that are its single load, as
# the repair before the tree may have put one behind a scan_in port
proc through_buffers {net} {
  while 1 {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# Find where the path to a scan_out port leaves the last flop's QN net: the
# input of the first buffer on the way, or the port itself, as the repair
# before the tree may have removed or added buffers there
proc tail_entry {block port} {
  set tail [$block findBTerm "scan_out\[$port\]"]
  if {$tail eq "NULL" || [$tail getNet] eq "NULL"} {
    return {}
  }
  set entry [list bterm $tail]
  set net [$tail getNet]
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return [expr {$driver ne "" && [string match SDFH* [[$driver getMaster] getName]] ? $entry : {}}]
    }
    set entry [list iterm [$driver findITerm A]]
    set net [[$driver findITerm A] getNet]
  }
}

# Find the scan inputs that a net reaches directly or through buffers, delay
# cells and inverters, with the cells passed on the way. Repair can put an
# inverter pair between a flop and the next one's scan input.
proc scan_loads {net} {
  set found {}
  set passed {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lassign [scan_loads [[$inst findITerm Y] getNet]] more cells
      if {[llength $more]} {
        lappend found {*}$more
        lappend passed $inst {*}$cells
      }
    }
  }
  return [list $found $passed]
}

# Follow a chain from its scan_in port through SI and QN to its scan_out
# buffer, and note the buffers between its flops
proc chain_flops {block port} {
  set head [$block findBTerm "scan_in\[$port\]"]
  if {$head eq "NULL" || [$head getNet] eq "NULL"} {
    error "no net on scan_in\[$port\]"
  }
  set net [through_buffers [$head getNet]]
  set flops {}
  set buffers {}
  while 1 {
    lassign [scan_loads $net] next passed
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "chain $port forks at net [$net getName] into [llength $next] scan inputs"
    }
    lappend buffers {*}$passed
    set flop [lindex $next 0]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $port ends at [$flop getName], whose QN has no net"
    }
  }
  if {[tail_entry $block $port] eq ""} {
    error "chain $port ends at [[lindex $flops end] getName], whose QN does not lead to scan_out\[$port\]"
  }
  if {[[lindex [tail_entry $block $port] 1] getNet] ne $net} {
    error "chain $port ends at [[lindex $flops end] getName], but scan_out\[$port\] is fed from net [[[lindex [tail_entry $block $port] 1] getNet] getName]"
  }
  return [list $flops $buffers]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order a leaf's flops on a short path that enters nearest the chain's last
# point and leaves nearest the next leaf: nearest neighbour from the entry,
# then exchanges of path segments while they shorten it
proc order_leaf {flops from to} {
  set points [lmap flop $flops {centre $flop}]
  set count [llength $flops]
  if {$count == 1} {
    return $flops
  }
  set entry [nearest $points $from {}]
  set exit [nearest $points $to [list $entry]]
  set path [list $entry]
  set last [lindex $points $entry]
  set left [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact [lsequence $count] $entry] $exit]
  while {[llength $left]} {
    set next [nearest $points $last {} $left]
    lappend path $next
    set last [lindex $points $next]
    set left [lsearch -all -inline -not -exact $left $next]
  }
  lappend path $exit

  # Reverse any inner segment whose ends join shorter the other way
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set a [lindex $points [lindex $path $i]]
        set b [lindex $points [lindex $path [expr {$i + 1}]]]
        set c [lindex $points [lindex $path [expr {$j - 1}]]]
        set d [lindex $points [lindex $path $j]]
        if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] [expr {$j - 1}]]] \
            [lrange $path $j end]]
          set improved 1
        }
      }
    }
  }
  return [lmap index $path {lindex $flops $index}]
}

# Index of the point nearest a place, among the indexes given or all but the ones excluded
proc nearest {points place excluded {among {}}} {
  if {![llength $among]} {
    set among [lsearch -all -inline -not -regexp [lsequence [llength $points]] "^([join [concat $excluded -1] |])\$"]
  }
  set best {}
  foreach index $among {
    set gap [distance $place [lindex $points $index]]
    if {$best eq "" || $gap < $best_gap} {
      set best $index
      set best_gap $gap
    }
  }
  return $best
}

proc lsequence {count} {
  set values {}
  for {set index 0} {$index < $count} {incr index} {
    lappend values $index
  }
  return $values
}

# Order the leaves up the west half of the chain's strip and down the east
# half, in serpentine bands by their flops' centroid, so that the chain still
# starts and ends near the south edge
proc order_leaves {leaves band} {
  set xs {}
  dict for {leaf flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      lassign [centre $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $flops]
    dict set centroids $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend xs [expr {$sum_x / $count}]
  }
  set x_mid [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set up {}
  set down {}
  dict for {leaf point} $centroids {
    lassign $point x y
    set row [expr {$y / $band}]
    if {$x < $x_mid} {
      lappend up [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
    } else {
      lappend down [list $row [expr {$row % 2 ? $x : -$x}] $leaf]
    }
  }
  set up [lsort -integer -index 0 [lsort -integer -index 1 $up]]
  set down [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $down]]
  return [lmap item [concat $up $down] {list [lindex $item 2] [dict get $centroids [lindex $item 2]]}]
}

# Tell whether a net reaches an output port through single-input cells
proc drives_port {net depth} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  if {$depth > 3} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {[[$inst getMaster] isSequential] || [llength $inputs] != 1 || [llength $outputs] != 1} {
      continue
    }
    set next [[lindex $outputs 0] getNet]
    if {$next ne "NULL" && [drives_port $next [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# Reorder each chain over the same flops, by leaf
set total_before 0
set total_after 0
set link_master [expr {$::env(SCAN_LINK_BUFFER) eq "" ? "" : [$db findMaster $::env(SCAN_LINK_BUFFER)]}]
set link_reach [expr {round($::env(SCAN_LINK_REACH) * [$block getDbUnitsPerMicron])}]
set link_buffers 0
foreach port $::env(SCAN_CHAIN_PORTS) {
  lassign [chain_flops $block $port] flops chain_buffers
  set head [$block findBTerm "scan_in\[$port\]"]
  lassign [tail_entry $block $port] tail_kind tail_pin

  # Group the chain's flops by the net on their clock pin. The chain's last
  # flop stays last, so that scan_out keeps its driver: with a functional
  # register moved to the chain's end, the equivalence check of the top
  # found a difference that the netlist does not have (record r21).
  set last [lindex $flops end]
  set leaves [dict create]
  foreach flop [lrange $flops 0 end-1] {
    set clock_net [[$flop findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "scan flop [$flop getName] has no clock net"
    }
    dict lappend leaves [$clock_net getName] $flop
  }

  # Lay the new order: leaves in bands, each leaf's flops by nearest neighbour
  lassign [$head getFirstPinLocation] found x y
  set from [list $x $y]
  set order {}
  set tail [$block findBTerm "scan_out\[$port\]"]
  lassign [centre $last] x y
  set leaf_order [order_leaves $leaves $band]
  lappend leaf_order [list {} [list $x $y]]
  for {set index 0} {$index < [llength $leaf_order] - 1} {incr index} {
    set leaf [lindex $leaf_order $index 0]
    set flops_here [order_leaf [dict get $leaves $leaf] $from [lindex $leaf_order [expr {$index + 1}] 1]]
    lappend order {*}$flops_here
    set from [centre [lindex $flops_here end]]
  }
  lappend order $last
  if {[llength $order] != [llength $flops]} {
    error "chain $port has [llength $flops] flops and its new order [llength $order]"
  }

  # Measure the links' length before and after
  set before 0
  set after 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    incr before [distance [centre [lindex $flops [expr {$index - 1}]]] [centre [lindex $flops $index]]]
    incr after [distance [centre [lindex $order [expr {$index - 1}]]] [centre [lindex $order $index]]]
  }
  incr total_before $before
  incr total_after $after

  # Count the links that cross from one leaf to another
  set crossings 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet] ne [[[lindex $order $index] findITerm CLK] getNet]} {
      incr crossings
    }
  }

  # Stitch the new order from scan_in through SI and QN to the scan_out
  # buffer. An output register's link that reaches further than
  # SCAN_LINK_REACH leaves through a buffer of its own beside it, so that
  # the link's wire stays off the register's path to its port.
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  $tail_pin disconnect
  set previous [through_buffers [$head getNet]]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    set next [lindex $order [expr {[lsearch -exact $order $flop] + 1}]]
    if {$link_master ne "" && $next ne "" && [drives_port $previous 0]
        && [distance [centre $flop] [centre $next]] > $link_reach} {
      set buffer [odb::dbInst_create $block $link_master "scan_link_buffer_$link_buffers"]
      $buffer setLocation {*}[$flop getLocation]
      $buffer setPlacementStatus PLACED
      set link [odb::dbNet_create $block "scan_link_$link_buffers"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $link
      set previous $link
      incr link_buffers
    }
  }
  $tail_pin connect $previous
  if {$tail_kind eq "iterm"} {
    set buffer [$tail_pin getInst]
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
  }

  # Remove the buffers that served the old links alone and now drive
  # nothing; those that also drive logic stay
  set removed 0
  foreach cell [lreverse $chain_buffers] {
    set output [[$cell findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
      continue
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    incr removed
  }

  puts [format "figure scan_order %s %d flops %d leaves %d leaf crossings %.1f um before %.1f um after %d buffers removed" \
    $port [llength $order] [dict size $leaves] $crossings [to_microns $before] [to_microns $after] $removed]
}
puts [format "figure scan_link_length_um %.1f %.1f" [to_microns $total_before] [to_microns $total_after]]
puts "figure scan_link_buffers $link_buffers"

# Legalize the moved scan_out buffers
detailed_placement
check_placement

# Fail on scan flops that no chain reached
set unstitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr unstitched
  }
}
if {$unstitched} {
  error "$unstitched scan flops are on no chain"
}

save_stage
