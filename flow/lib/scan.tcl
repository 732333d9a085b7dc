# The constant driver of a scan output, with its tie cell once that drives nothing else
proc remove_tie_driver {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      set tie [[lindex [$net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
    }
  }
}

# SCAN REPLACEMENT
# Each DFFHQNx<n> becomes SDFHx<n> of its Vt under the same name, with SE on the scan enable.
# Both have only QN, so the function is unchanged. Flops that match a pattern in exclude keep
# their master (synchronizer first stages, reset synchronizers).
proc scan_replace {exclude {enable_port scan_en}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set replaced 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      incr kept
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $enable_net
    incr replaced
  }
  global_connect
  puts "scan: $replaced flops replaced by SDFH, $kept excluded"
  return $replaced
}

# CHAIN ORDER
# Points are taken in a U that starts and ends at the edge holding the chain's input pin: out from
# that edge through one half of the die, row band by row band with the direction alternating in
# each band, and back through the other half. Each point is {x y item}, and the items come back
# in that order.
proc u_order {points in_port {band 5.4}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set band_dbu [expr {int($band * $dbu)}]
  set pin [[$block findBTerm $in_port] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gaps [list [expr {$pin_x - [$die xMin]}] west [expr {[$die xMax] - $pin_x}] east \
    [expr {$pin_y - [$die yMin]}] south [expr {[$die yMax] - $pin_y}] north]
  set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  if {$edge in {west east}} {
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  } else {
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  }

  set outward {}
  set inward {}
  foreach point $points {
    lassign $point x y item
    switch $edge {
      west { set along $y; set depth [expr {$x - [$die xMin]}] }
      east { set along $y; set depth [expr {[$die xMax] - $x}] }
      south { set along $x; set depth [expr {$y - [$die yMin]}] }
      north { set along $x; set depth [expr {[$die yMax] - $y}] }
    }
    set row [expr {int($depth / $band_dbu)}]
    set key [expr {$row % 2 ? $along : -$along}]
    if {$along < $middle} {
      lappend outward [list $row $key $item]
    } else {
      lappend inward [list [expr {-$row}] $key $item]
    }
  }
  set order {}
  foreach entry [concat [lsort -integer -index 0 [lsort -real -index 1 $outward]] \
      [lsort -integer -index 0 [lsort -real -index 1 $inward]]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# CHAIN STITCHING
# Flops are stitched in U order. Each QN feeds the next SI, so the shifted data inverts at every
# stage. The scan output port, tied low in the RTL, is driven instead by an AND gate beside the
# port, of the chain's last QN and scan_en: out of shift the port stays low as in the RTL, and is
# known after reset even where the last flop of the chain has no reset.
proc scan_stitch {flops in_port out_port index {enable_port scan_en}} {
  set block [ord::get_db_block]
  set points {}
  foreach inst $flops {
    lappend points [list {*}[$inst getLocation] $inst]
  }
  set order [u_order $points $in_port]

  set previous [[$block findBTerm $in_port] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out [$block findBTerm $out_port]
  set port_net [$out getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      remove_tie_driver [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_end_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm B] connect [[$block findBTerm $enable_port] getNet]
  [$buffer findITerm Y] connect $port_net
  set core [$block getCoreArea]
  set box [$out getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
  puts "scan: chain $in_port -> $out_port stitched through [llength $order] flops"
  return [llength $order]
}

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The next element of a chain seen from a net: the scan flop whose SI it reaches, directly or
# through buffers that repair put in, or the chain's end buffer. Returns {kind inst buffers}.
proc scan_next {net} {
  set nets [list $net]
  set buffers {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst $buffers]
      } elseif {[string match scan_end_* [$inst getName]]} {
        return [list end $inst $buffers]
      } elseif {[string match BUF* $master]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  error "chain breaks after net [$net getName]"
}

# CHAIN ORDER AFTER THE CLOCK TREE
# A shift path between flops on different leaves of the tree sees their skew as a hold miss, and
# the stitch by location alone crossed between gated and free branches at almost every flop. The
# chain is walked from its input port and stitched again leaf by leaf: the leaves in U order of
# their centroids, the flops of each leaf in U order, so that most shift paths stay on one leaf.
# Buffers that repair put between two links and that drive nothing afterwards are removed.
proc scan_restitch {in_port} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $in_port] getNet]
  set chain {}
  set link_buffers {}
  set net $start
  while 1 {
    lassign [scan_next $net] kind inst buffers
    if {![llength $chain]} {
      if {[llength $buffers]} {
        set start [[[lindex $buffers end] findITerm Y] getNet]
      }
    } else {
      lappend link_buffers {*}$buffers
    }
    if {$kind eq "end"} {
      set end_buffer $inst
      break
    }
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }

  set leaves [dict create]
  foreach inst $chain {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $inst
  }
  set points {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    set flop_points {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend flop_points [list $x $y $inst]
    }
    set count [llength $members]
    lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [u_order $flop_points $in_port]]
  }
  set order {}
  foreach group [u_order $points $in_port] {
    lappend order {*}$group
  }

  foreach inst $chain {
    [$inst findITerm SI] disconnect
  }
  [$end_buffer findITerm A] disconnect
  set previous $start
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [$end_buffer findITerm A] connect $previous
  set removed 0
  foreach buffer [lreverse $link_buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [$output getBTermCount] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
  if {$removed} {
    puts "scan: $removed buffers left driving nothing were removed"
  }
  puts "scan: chain $in_port stitched again through [llength $order] flops on [dict size $leaves] clock leaves"
  return [llength $order]
}
