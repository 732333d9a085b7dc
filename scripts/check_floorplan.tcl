set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

proc pass {message} {
  puts "pass: $message"
}

proc near {value target tolerance} {
  expr {abs($value - $target) <= $tolerance}
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc box_text {box} {
  format "(%.2f %.2f %.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc layer_number {name} {
  if {![regexp {^M(\d)$} $name -> number]} {
    error "layer $name is not a routing layer"
  }
  return $number
}

# A pin's edge: the die side its shapes touch, or "inside".
proc pin_edge {bterm} {
  set die [$::block getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] == 1} {
    return [lindex $edges 0]
  }
  return inside
}

proc pin_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  return [lindex [$bpin getBoxes] 0]
}

proc signal_pins {} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {SIGNAL CLOCK}} {
      lappend found $bterm
    }
  }
  return $found
}

# The next scan elements on a net: SI pins of scan flops, a hardened block's scan input, or the
# chain's output port. Buffers, inverters and lockup latches pass the chain on, and so does the
# AND gate that ends each chain, from its A pin (its B pin is scan_en).
proc scan_successors {net out_port {seen {}}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_port} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDF} [$master getName]] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && $pin eq "scan_in"} {
      lappend found [list block $inst]
    } elseif {([regexp {^(BUF|HB|INV|DLL|DHL)} [$master getName]] \
        || ([regexp {^AND2x} [$master getName]] && $pin eq "A")) && [$inst getName] ni $seen} {
      lappend seen [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_successors [$output getNet] $out_port $seen]
        }
      }
    }
  }
  return $found
}

# Follows one chain from its input port. Returns its flops and hardened blocks in order, or an error.
proc trace_chain {in_port out_port} {
  set bterm [$::block findBTerm $in_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "$in_port is missing or unconnected"
  }
  set net [$bterm getNet]
  set flops {}
  set blocks {}
  set visited {}
  while 1 {
    set next [scan_successors $net $out_port]
    if {[llength $next] == 0} {
      error "$in_port -> $out_port breaks after [llength $flops] flops at net [$net getName]"
    }
    if {[llength $next] > 1} {
      error "$in_port -> $out_port forks at net [$net getName]"
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      return [list $flops $blocks]
    }
    set name [$object getName]
    if {[dict exists $visited $name]} {
      error "$in_port -> $out_port loops at $name"
    }
    dict set visited $name 1
    if {$kind eq "flop"} {
      lappend flops $object
      set output [$object findITerm QN]
    } else {
      lappend blocks $object
      set output [$object findITerm scan_out]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "$in_port -> $out_port ends at $name, whose scan output is unconnected"
    }
    set net [$output getNet]
  }
}

# The port that drives a net through buffers, or "".
proc driving_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            return [driving_port [$input getNet]]
          }
        }
      }
    }
  }
  return ""
}

if {[catch {
  # DATABASE
  # A miss, a missing file and a value that cannot be read all end in exit 1.
  foreach name {BLOCK ODB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "set $name in the environment (BLOCK dedup_bank or dedup_top, ODB a placed database)"
    }
  }
  set block_name $::env(BLOCK)
  if {$block_name ni {dedup_bank dedup_top}} {
    error "BLOCK is $block_name, not dedup_bank or dedup_top"
  }
  if {![file exists $::env(ODB)]} {
    error "no database at $::env(ODB)"
  }
  read_db $::env(ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $block_name} {
    error "$::env(ODB) does not hold $block_name"
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts "check: $block_name from $::env(ODB)"

  # FLOW SETTINGS
  # The block's setup file is plain Tcl; it is read in an interpreter of its own.
  set setup_file flow/$block_name/setup.tcl
  if {![file exists $setup_file]} {
    error "no flow settings at $setup_file"
  }
  set setup [interp create]
  $setup eval [list source $setup_file]
  proc setting {name} {
    if {![$::setup eval [list info exists $name]]} {
      error "$::setup_file does not set $name"
    }
    return [$::setup eval [list set $name]]
  }

  # Routing layers: M2-M6 in the bank, M2-M7 at the top
  set routing_target [dict get {dedup_bank {2 6} dedup_top {2 7}} $block_name]
  lassign $routing_target lowest highest
  foreach kind {signal clock} {
    set value [setting ${kind}_layers]
    if {![regexp {^M(\d)-M(\d)$} $value -> set_low set_high]} {
      error "${kind}_layers is $value, not of the form M2-M6"
    }
    if {$set_low >= $lowest && $set_high <= $highest && ($kind eq "clock" || ($set_low == $lowest && $set_high == $highest))} {
      pass "flow routes $kind nets on $value"
    } else {
      fail "flow routes $kind nets on $value, the plan signals on M$lowest-M$highest"
    }
  }

  # PLACEMENT
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced} {
    fail "$unplaced instances are not placed"
  } else {
    pass "every instance is placed"
  }

  # UTILIZATION
  # Standard cells with taps, without fill and decap, plus macros, over the core area.
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
  set core_area [expr {[$core dx] * double([$core dy])}]
  set utilization [expr {100.0 * $used / $core_area}]
  set core_width [microns [$core dx]]
  set core_height [microns [$core dy]]

  if {$block_name eq "dedup_bank"} {
    # The planned 54% is that of the repaired bank. Timing repair adds about 12% to the cell area,
    # so before it the figure reads up to 4 points lower. The check holds 50% to 57%, the upper
    # tolerance being about one step of IN_FLIGHT_PROBES.
    if {[setting core_utilization] != 0.54} {
      fail "flow sizes the core for [setting core_utilization] utilization, the plan for 0.54"
    }
    if {$utilization >= 50.0 && $utilization <= 57.0} {
      pass [format "utilization %.1f%% (54, held to 50-57)" $utilization]
    } else {
      fail [format "utilization %.1f%%, outside 50-57 (planned 54)" $utilization]
    }

    # CORE SHAPE
    # Row and site snapping move the aspect by well under 1%. A core under 88 um tall cannot hold
    # the 84 um key macros with their keep-out.
    set aspect [expr {$core_width / $core_height}]
    if {[setting core_aspect] != 1.5} {
      fail "flow shapes the core at [setting core_aspect]:1, the plan at 1.5:1"
    }
    if {[near $aspect 1.5 0.015]} {
      pass [format "core %.2f x %.2f um, aspect %.3f:1" $core_width $core_height $aspect]
    } else {
      fail [format "core %.2f x %.2f um, aspect %.3f:1, not 1.5:1" $core_width $core_height $aspect]
    }
    if {$core_height < 88.0} {
      fail [format "core height %.2f um is under 88 um" $core_height]
    }
  } else {
    puts [format "info: utilization %.1f%% (no target at the top)" $utilization]

    # DIE SHAPE
    set die_aspect [expr {[$die dx] / double([$die dy])}]
    if {[setting die_aspect] != 2.0} {
      fail "flow shapes the die at [setting die_aspect]:1, the plan at 2:1"
    }
    if {[near $die_aspect 2.0 0.02]} {
      pass [format "die %.2f x %.2f um, aspect %.3f:1" [microns [$die dx]] [microns [$die dy]] $die_aspect]
    } else {
      fail [format "die %.2f x %.2f um, aspect %.3f:1, not 2:1" [microns [$die dx]] [microns [$die dy]] $die_aspect]
    }
  }

  # MACROS
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "[$inst getName] [box_text $box] is not inside the core [box_text $core]"
    }
  }

  # Keep-outs: no row, and once cells are legalized no standard cell, within the halo of a macro.
  # Global placement alone leaves cells off the rows, so only the rows are judged then.
  set halo [expr {int(round([setting [expr {$block_name eq "dedup_bank" ? "macro_halo" : "bank_halo"}]] * $dbu))}]
  if {$halo < 2 * $dbu} {
    fail "flow keeps cells [microns $halo] um from the macros, the plan 2 um"
  }
  set row_starts {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set row_starts $y [list $x [$row getSpacing]]
  }
  set legal 1
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set x [[$cell getBBox] xMin]
    set y [[$cell getBBox] yMin]
    if {![dict exists $row_starts $y] || ($x - [lindex [dict get $row_starts $y] 0]) % [lindex [dict get $row_starts $y] 1]} {
      set legal 0
      break
    }
  }
  set intruders 0
  set row_faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set near_rows 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
        incr near_rows
      }
    }
    if {$near_rows} {
      fail "$near_rows rows reach into the [microns $halo] um keep-out of [$inst getName]"
      incr row_faults
    }
    if {!$legal} {
      continue
    }
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
        incr intruders
        if {$intruders <= 5} {
          fail "[$cell getName] lies within [microns $halo] um of [$inst getName]"
        }
      }
    }
  }
  if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in macro keep-outs"
  }
  if {!$intruders && !$row_faults} {
    pass "no row[expr {$legal ? " and no standard cell" : ""}] within [microns $halo] um of a macro[expr {$legal ? "" : " (cells not yet legalized)"}]"
  }

  if {$block_name eq "dedup_bank"} {
    # Key macros flush with the short edges, read pins in the north half; meta macros in the
    # south corners, pins toward the centre, 10 um clear of the key macros' pin faces.
    set key {}
    set meta {}
    foreach inst $macros {
      switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend key $inst }
        fakeram7_256x34 { lappend meta $inst }
        default { fail "unexpected macro [$inst getName] ([[$inst getMaster] getName])" }
      }
    }
    if {[llength $key] != 2 || [llength $meta] != 2} {
      error "expected 2 fakeram_256x128 and 2 fakeram7_256x34, found [llength $key] and [llength $meta]"
    }
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set by_side {}
    foreach inst [concat $key $meta] {
      set box [$inst getBBox]
      set side [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
      dict lappend by_side [[$inst getMaster] getName],$side $inst
    }
    foreach kind {fakeram_256x128 fakeram7_256x34} {
      foreach side {west east} {
        if {![dict exists $by_side $kind,$side] || [llength [dict get $by_side $kind,$side]] != 1} {
          error "expected one $kind in the $side half"
        }
      }
    }
    set tolerance [expr {$dbu / 10}]

    foreach side {west east} planned {R180 MX} {
      set inst [dict get $by_side fakeram_256x128,$side]
      set box [$inst getBBox]
      set orient [$inst getOrient]
      if {$orient eq $planned} {
        pass "key macro [$inst getName] in the $side is $orient"
      } else {
        fail "key macro [$inst getName] in the $side is $orient, planned $planned"
      }
      set gap [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
      if {$gap > $tolerance} {
        fail "key macro [$inst getName] stands [microns $gap] um off the $side core edge"
      }

      # Read data pins above the macro's middle, and every signal pin on the face toward the centre
      set read_y {}
      set face_x {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          continue
        }
        lappend face_x $x
        if {[string match rd_out* [[$iterm getMTerm] getName]]} {
          lappend read_y $y
        }
      }
      if {![llength $read_y]} {
        error "no read pin found on [$inst getName]"
      }
      set lowest_read [tcl::mathfunc::min {*}$read_y]
      if {$lowest_read > ([$box yMin] + [$box yMax]) / 2} {
        pass "read pins of [$inst getName] lie in its north half"
      } else {
        fail "read pins of [$inst getName] reach down to [microns $lowest_read] um, below its middle"
      }
      set face [expr {$side eq "west" ? [tcl::mathfunc::min {*}$face_x] - [$box xMax] : [$box xMin] - [tcl::mathfunc::max {*}$face_x]}]
      if {$face < -$dbu} {
        fail "pins of [$inst getName] do not face the centre"
      }
    }

    foreach side {west east} planned {{R180 MY} {R0 MX}} {
      set inst [dict get $by_side fakeram7_256x34,$side]
      set box [$inst getBBox]
      set orient [$inst getOrient]
      if {$orient in $planned} {
        pass "meta macro [$inst getName] in the $side is $orient, pins toward the centre"
      } else {
        fail "meta macro [$inst getName] in the $side is $orient, pins away from the centre"
      }
      if {[$box yMin] - [$core yMin] > $tolerance} {
        fail "meta macro [$inst getName] stands [microns [expr {[$box yMin] - [$core yMin]}]] um off the south core edge"
      }
      set key_box [[dict get $by_side fakeram_256x128,$side] getBBox]
      set clear [expr {$side eq "west" ? [$box xMin] - [$key_box xMax] : [$key_box xMin] - [$box xMax]}]
      if {$clear >= 10 * $dbu - $tolerance} {
        pass [format "meta macro %s is %.2f um clear of the key macro" [$inst getName] [microns $clear]]
      } else {
        fail [format "meta macro %s is %.2f um clear of the key macro, under 10 um" [$inst getName] [microns $clear]]
      }
    }
  } else {
    # Eight banks in two rows facing the spine: south row R0, north row MX, 12 um channels.
    set banks {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "dedup_bank"} {
        lappend banks $inst
      } else {
        fail "unexpected macro [$inst getName] ([[$inst getMaster] getName])"
      }
    }
    if {[llength $banks] != 8} {
      error "expected 8 dedup_bank instances, found [llength $banks]"
    }
    set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set rows {south {} north {}}
    foreach inst $banks {
      set box [$inst getBBox]
      dict lappend rows [expr {([$box yMin] + [$box yMax]) / 2 < $die_middle ? "south" : "north"}] $inst
    }
    if {[setting bank_channel] > 12.0} {
      fail "flow sets bank channels of [setting bank_channel] um, over 12 um"
    }
    foreach row {south north} planned {R0 MX} {
      set members [dict get $rows $row]
      if {[llength $members] != 4} {
        fail "the $row row holds [llength $members] banks, not 4"
        continue
      }
      set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
      foreach inst $ordered {
        if {[$inst getOrient] ne $planned} {
          fail "bank [$inst getName] in the $row row is [$inst getOrient], planned $planned"
        }
      }
      for {set i 1} {$i < 4} {incr i} {
        set west_box [[lindex $ordered [expr {$i - 1}]] getBBox]
        set east_box [[lindex $ordered $i] getBBox]
        set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
        if {$channel < 0 || $channel > 12.0 + 0.01} {
          fail [format "channel of %.2f um between %s and %s" $channel [[lindex $ordered [expr {$i - 1}]] getName] [[lindex $ordered $i] getName]]
        }
      }
      pass "$row row: [join [lmap inst $ordered {$inst getName}] {, }] placed $planned"
    }
    set spine_low [tcl::mathfunc::max {*}[lmap inst [dict get $rows south] {[$inst getBBox] yMax}]]
    set spine_high [tcl::mathfunc::min {*}[lmap inst [dict get $rows north] {[$inst getBBox] yMin}]]
    puts [format "info: spine %.2f um tall" [microns [expr {$spine_high - $spine_low}]]]
  }

  # PINS
  set misplaced 0
  set layers {}
  foreach bterm [signal_pins] {
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
      fail "pin $name has no shape"
      incr misplaced
      continue
    }
    set box [pin_box $bterm]
    set layer [[$box getTechLayer] getName]
    dict incr layers $layer
    set number [layer_number $layer]
    if {$number < $lowest || $number > $highest} {
      fail "pin $name is on $layer, outside M$lowest-M$highest"
      incr misplaced
    }
    set edge [pin_edge $bterm]
    if {$block_name eq "dedup_bank"} {
      set wanted north
    } elseif {[string match row* $name]} {
      set wanted west
    } elseif {[string match fab_* $name] || $name eq "clk_fabric"} {
      set wanted east
    } elseif {$name eq "clk_core"} {
      set wanted south
    } else {
      continue
    }
    if {$edge ne $wanted} {
      fail "pin $name is on the $edge edge, planned $wanted"
      incr misplaced
    }
  }
  if {$block_name eq "dedup_bank"} {
    set clock_box [pin_box [$block findBTerm clk_core]]
    set offset [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]
    if {abs($offset) > 2 * $dbu} {
      fail [format "clk_core lies %.2f um from the middle of the north edge" [microns $offset]]
      incr misplaced
    }
  } else {
    set clock_box [pin_box [$block findBTerm clk_core]]
    if {[$clock_box xMax] - [$die xMin] > 10 * $dbu} {
      fail [format "clk_core lies %.2f um from the southwest corner, over 10 um" [microns [expr {[$clock_box xMax] - [$die xMin]}]]]
      incr misplaced
    }
    foreach bterm [signal_pins] {
      if {[string match row* [$bterm getName]]} {
        set box [pin_box $bterm]
        if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
          fail "pin [$bterm getName] lies outside the spine's span"
          incr misplaced
        }
      }
    }
  }
  if {!$misplaced} {
    pass "[llength [signal_pins]] signal pins on their planned edges, layers [join [lmap {layer count} $layers {format "%s %d" $layer $count}] {, }]"
  }

  # SIGNAL WIRES
  # Only a routed database has any, and none may leave the planned layers.
  set high_wires 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
          && [layer_number [[$decoder getLayer] getName]] > $highest} {
        incr high_wires
        break
      }
    }
  }
  if {$high_wires} {
    fail "$high_wires signal nets are routed above M$highest"
  }

  # SCAN CHAINS
  # Each scan_in bit reaches the scan_out bit of the same index through SI and QN pins, a bank's
  # own chain counting as one element. Every scan flop lies on exactly one chain, and its SE pin
  # is driven from scan_en.
  set pairs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^scan_in(\[\d+\])?$} $name -> index]} {
      dict set pairs $name scan_out$index
    }
  }
  if {![dict size $pairs]} {
    error "$block_name has no scan_in port"
  }
  foreach chain [setting scan_chains] {
    lassign $chain in_port out_port
    if {![dict exists $pairs $in_port] || [dict get $pairs $in_port] ne $out_port} {
      fail "flow stitches a chain $in_port -> $out_port that the ports do not pair"
    }
  }
  set on_chain {}
  dict for {in_port out_port} $pairs {
    if {[catch {trace_chain $in_port $out_port} chain]} {
      fail "scan chain $chain"
      continue
    }
    lassign $chain flops blocks
    foreach inst $flops {
      dict incr on_chain [$inst getName]
    }
    set through "[llength $flops] flops"
    if {[llength $blocks]} {
      append through " and [join [lmap inst $blocks {$inst getName}] {, }]"
    }
    pass "scan chain $in_port -> $out_port through $through"
  }
  set off_chain 0
  set wrong_enable 0
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
      if {![dict exists $on_chain [$inst getName]]} {
        incr off_chain
        if {$off_chain <= 5} {
          fail "scan flop [$inst getName] is on no chain"
        }
      }
      set enable [$inst findITerm SE]
      if {[$enable getNet] eq "NULL" || [driving_port [$enable getNet]] ne "scan_en"} {
        incr wrong_enable
      }
    } elseif {[regexp {^DFF[HL]Q} $master]} {
      set excluded 0
      foreach pattern [setting scan_exclude] {
        if {[string match $pattern [$inst getName]]} {
          set excluded 1
        }
      }
      if {!$excluded} {
        incr plain
      }
    }
  }
  if {$off_chain > 5} {
    fail "[expr {$off_chain - 5}] more scan flops are on no chain"
  }
  if {$wrong_enable} {
    fail "$wrong_enable scan flops have SE driven from elsewhere than scan_en"
  }
  if {$plain} {
    fail "$plain flops without an asynchronous reset are not scan flops"
  }
  if {!$off_chain && !$wrong_enable && !$plain} {
    pass "[dict size $on_chain] scan flops, every one on a chain and enabled by scan_en"
  }
} error]} {
  puts "FAIL: $error"
  exit 1
}

if {$failures} {
  puts "floorplan check of $block_name: $failures failures"
  exit 1
}
puts "floorplan check of $block_name: passed"
exit 0
