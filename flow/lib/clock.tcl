# CLOCK GATES
# Each ICG takes its LVT twin of the same drive, as the clock buffers are LVT.
proc clock_gates_to_lvt {} {
  set db [ord::get_db]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(ICGx\w+)_ASAP7_75t_(R|SL)$} [[$inst getMaster] getName] -> cell vt]} {
      $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_L]
      incr count
    }
  }
  puts "clock: $count clock gates swapped to LVT"
}

# MACRO CLOCK PINS
# The tree builder puts macros on a macro tree of their own, clocked apart from their flops. The
# clock pins of the listed masters are taken off before the tree is built and returned as a list
# of instance, pin and net.
proc unhook_macro_clocks {masters} {
  set hooks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend hooks [list $inst [[$iterm getMTerm] getName] $net]
        $iterm disconnect
      }
    }
  }
  puts "clock: [llength $hooks] macro clock pins taken off the tree"
  return $hooks
}

# A clock net is free running when only buffers and inverters lie between it and a clock port.
proc free_running {net} {
  while 1 {
    if {[$net getBTermCount] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net in {"" NULL}} {
      return 0
    }
  }
}

# Each macro clock pin gets a leaf buffer of its own beside it, driven from a free-running net of
# the register tree, so the macro is never behind a clock gate and no long wire loads a register
# leaf. The nets driven by clock buffers are ranked by their arrival plus a rough cost of the new
# buffer and its wire, against the registers' median latency, and the best few are tried with
# placement parasitics. Needs propagated clocks.
proc hang_macro_clocks {hooks {tries 6}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    lappend latencies [get_property $pin arrival_max_rise]
  }
  set latencies [lsort -real $latencies]
  set target [lindex $latencies [expr {[llength $latencies] / 2}]]

  set sources {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![free_running $net]} {
      continue
    }
    set buffer [$driver getInst]
    set arrival [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
    lappend sources [list {*}[$buffer getLocation] $arrival $net [$buffer getMaster]]
  }

  set index 0
  foreach hook $hooks {
    lassign $hook inst pin_name original
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked {}
    foreach source $sources {
      lassign $source source_x source_y arrival net master
      set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($dbu)}]
      lappend ranked [list [expr {abs($arrival + 30.0 + 0.4 * $distance - $target)}] $net $master $distance]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]]
    if {![llength $ranked]} {
      error "no free-running net of the tree for [$inst getName]/$pin_name"
    }

    set leaf_buffer [odb::dbInst_create $block [lindex $ranked 0 2] clkbuf_macro_$index]
    set leaf_net [odb::dbNet_create $block clknet_macro_$index]
    $leaf_net setSigType CLOCK
    [$leaf_buffer findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    $leaf_buffer setLocation [expr {max($x, [[$block getCoreArea] xMin])}] $y
    $leaf_buffer setPlacementStatus PLACED
    set input [$leaf_buffer findITerm A]
    set sta_pin [get_pins [$inst getName]/$pin_name]
    set best ""
    set best_error 1e30
    foreach candidate $ranked {
      lassign $candidate estimate parent master distance
      $input connect $parent
      estimate_parasitics -placement
      set arrival [get_property $sta_pin arrival_max_rise]
      if {abs($arrival - $target) < $best_error} {
        set best_error [expr {abs($arrival - $target)}]
        set best [list $parent $arrival $distance]
      }
      $input disconnect
    }
    lassign $best parent arrival distance
    $input connect $parent
    puts [format "clock: %s/%s on its own leaf buffer from %s, %.1f um away, at %.1f ps for a target of %.1f ps" \
      [$inst getName] $pin_name [$parent getName] $distance $arrival $target]
    incr index
  }
  global_connect
}

# The clock gate nearest above a clock net, or "" for a free-running net
proc clock_gate_above {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# GATED BRANCHES
# The tree builder leaves the registers behind a clock gate well ahead of the free-running ones,
# because it balances the gate's input and not its registers. Every gate whose registers arrive
# on average more than the tolerance before the median free-running register gets one buffer
# ahead of its clock pin, and the step repeats until no gate is early. Needs propagated clocks.
proc balance_gated_branches {buffer_master tolerance {rounds 8}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set early 0
    foreach clock [all_clocks] {
      if {![llength [get_property $clock sources]]} {
        continue
      }
      set free {}
      set gated [dict create]
      foreach pin [all_registers -clock [get_property $clock name] -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set gate [clock_gate_above [$iterm getNet]]
        if {$gate eq ""} {
          lappend free $arrival
        } else {
          dict lappend gated $gate $arrival
        }
      }
      if {![llength $free]} {
        continue
      }
      set free [lsort -real $free]
      set target [lindex $free [expr {[llength $free] / 2}]]
      set clock_early 0
      dict for {gate arrivals} $gated {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {$mean > $target - $tolerance} {
          continue
        }
        set clock_pin [$gate findITerm CLK]
        set parent [$clock_pin getNet]
        set buffer [odb::dbInst_create $block $master clkbuf_gate_$added]
        set net [odb::dbNet_create $block clknet_gate_$added]
        $net setSigType CLOCK
        $clock_pin disconnect
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $clock_pin connect $net
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        incr added
        incr clock_early
      }
      puts [format "clock: round %d, %s, median free register at %.1f ps, %d of %d gates early" \
        $round [get_property $clock name] $target $clock_early [dict size $gated]]
      incr early $clock_early
    }
    if {$early == 0} {
      break
    }
  }
  global_connect
  puts "clock: $added buffers ahead of clock gates"
}

# INSERTION AND SKEW
# Latency from the clock port to every register and macro clock pin, one corner at a time, against
# the block's budgets. The figures are the rising edge of report_clock_latency.
proc write_clock_report {file insertion_ps skew_ps} {
  set out [open $file w]
  foreach scene [sta::scenes] {
    sta::redirect_string_begin
    report_clock_latency -scenes $scene -include_internal_latency -digits 1
    set text [sta::redirect_string_end]
    if {![regexp {rise -> rise.*?\n\s*(\S+)\s+(\S+)\s+latency\n\s*(\S+)\s+skew} $text -> earliest latest skew]} {
      close $out
      error "no clock latency at $scene:\n$text"
    }
    puts $out [format "%-3s insertion %6.1f ps, budget %d ps" $scene $latest $insertion_ps]
    puts $out [format "%-3s earliest  %6.1f ps" $scene $earliest]
    puts $out [format "%-3s skew      %6.1f ps, budget %d ps" $scene $skew $skew_ps]
  }
  puts $out ""
  close $out
  foreach scene [sta::scenes] {
    report_clock_latency -scenes $scene -include_internal_latency -digits 1 >> $file
    report_clock_skew -setup -scenes $scene -digits 1 >> $file
    report_clock_skew -hold -scenes $scene -digits 1 >> $file
  }
  puts [read [set handle [open $file]]]
  close $handle
}

# HOLD MENDING
# repair_timing -hold leaves a few endpoints that it reports it cannot repair (RSZ-0064), such as
# a port's capture flop. Each endpoint still short of the margin (ps) at any corner gets one
# buffer ahead of its pin in a round, and the rounds repeat until none is left. Returns the
# buffers added.
proc mend_hold {buffer_master estimate {margin 0} {rounds 4}} {
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[get_property $pin direction] eq "input" && $name ni $endpoints} {
        lappend endpoints $name
      }
    }
    if {![llength $endpoints]} {
      break
    }
    foreach name $endpoints {
      insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $name] \
        -buffer_name hold_mend_$added -net_name hold_mend_$added
      incr added
    }
    puts "hold: round $round, one buffer ahead of each of [llength $endpoints] endpoints"
    estimate_parasitics $estimate
  }
  return $added
}

# LEAF BALANCE
# The tree builder leaves its leaves spread over about 45 ps at SS in the bank, with the macros'
# own leaves and the gated branches earliest. Every leaf net whose sinks arrive on average more
# than the tolerance before the target (a high percentile of all sinks, so that insertion does
# not grow) gets a small buffer ahead of its driver's clock input. The buffer drives one pin, so
# it costs little power. A copy of the driver after it, tried first, put strong buffers side by
# side and raised the bank's IR drop from 0.62% to 0.84%. Rounds repeat until no leaf is early.
# Held nets (a script's own trunk) are left alone. Needs propagated clocks. Returns the buffers
# added.
set clock_leaf_delays 0
proc balance_leaves {buffer_master tolerance {percentile 0.9} {core_target ""} {rounds 4}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set added 0
  set targets [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set early 0
    foreach clock [all_clocks] {
      if {![llength [get_property $clock sources]]} {
        continue
      }
      set leaves [dict create]
      set arrivals {}
      # Macros are no registers to the timer, so their clock pins are added by hand.
      set sinks [all_registers -clock [get_property $clock name] -clock_pins]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && ![string match dedup_* [[$inst getMaster] getName]]} {
          lappend sinks {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
        }
      }
      foreach pin $sinks {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        set sink_master [[[$iterm getInst] getMaster] getName]
        if {[string match ICG* $sink_master] || [string match dedup_* $sink_master]} {
          continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "INF" || $arrival eq "-INF"} {
          continue
        }
        lappend arrivals $arrival
        dict lappend leaves [[$iterm getNet] getName] $arrival
      }
      if {[llength $arrivals] < 2} {
        continue
      }
      # The target is set in the first round, before any leaf has moved, unless clk_core has
      # one given.
      set clock_name [get_property $clock name]
      if {$clock_name eq "clk_core" && $core_target ne ""} {
        dict set targets $clock_name $core_target
      }
      if {![dict exists $targets $clock_name]} {
        set arrivals [lsort -real $arrivals]
        dict set targets $clock_name [lindex $arrivals [expr {int($percentile * ([llength $arrivals] - 1))}]]
      }
      set target [dict get $targets $clock_name]
      set clock_early 0
      dict for {name values} $leaves {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$mean > $target - $tolerance} {
          continue
        }
        set net [$block findNet $name]
        if {[$net isDoNotTouch]} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set driver_inst [$driver getInst]
        set driver_master [[$driver_inst getMaster] getName]
        if {[string match ICG* $driver_master]} {
          set input [$driver_inst findITerm CLK]
        } elseif {[regexp {^BUF} $driver_master]} {
          set input [$driver_inst findITerm A]
        } else {
          continue
        }
        set parent [$input getNet]
        # A second call numbers on after the first one's buffers.
        while {[$block findInst clkbuf_leaf_delay_$::clock_leaf_delays] ne "NULL"} {
          incr ::clock_leaf_delays
        }
        set buffer [odb::dbInst_create $block $master clkbuf_leaf_delay_$::clock_leaf_delays]
        set net [odb::dbNet_create $block clknet_leaf_delay_$::clock_leaf_delays]
        $net setSigType CLOCK
        $input disconnect
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $input connect $net
        $buffer setLocation {*}[$driver_inst getLocation]
        $buffer setPlacementStatus PLACED
        incr added
        incr clock_early
      }
      puts [format "clock: leaf round %d, %s, target %.1f ps, %d of %d leaves early" \
        $round [get_property $clock name] $target $clock_early [dict size $leaves]]
      incr early $clock_early
    }
    if {$early == 0} {
      break
    }
  }
  global_connect
  puts "clock: $added buffers ahead of early leaves"
  return $added
}

# LEAF SIZES
# Each leaf buffer of clk_core whose registers arrive on average more than the tolerance before
# the target (given, or a percentile of the leaves' mean arrivals) is taken one drive down the list, and one that is late
# by more than the tolerance one drive up, in rounds until none moves. A drive step moves a leaf by
# a few ps, where a delay buffer ahead of it moves it by about 30. A leaf that would step back the
# way it came stays where it is, since its step is wider than the tolerance band. Macro clock pins
# count with the registers. Needs propagated clocks. Returns the number of swaps.
proc balance_leaf_sizes {masters tolerance {percentile 0.5} {target ""} {rounds 8}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swaps 0
  set direction [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [dict create]
    set sinks [all_registers -clock clk_core -clock_pins]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend sinks {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
      }
    }
    foreach pin $sinks {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "INF" || $arrival eq "-INF"} {
        continue
      }
      dict lappend leaves $inst $arrival
    }
    set means [dict create]
    dict for {inst values} $leaves {
      dict set means $inst [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    if {$target eq ""} {
      set sorted [lsort -real [dict values $means]]
      set target [lindex $sorted [expr {int($percentile * ([llength $sorted] - 1))}]]
    }
    set moved 0
    dict for {inst mean} $means {
      set index [lsearch -exact $masters [[$inst getMaster] getName]]
      if {$mean < $target - $tolerance && $index > 0} {
        set step -1
      } elseif {$mean > $target + $tolerance && $index < [llength $masters] - 1} {
        set step 1
      } else {
        continue
      }
      if {[dict exists $direction $inst] && [dict get $direction $inst] != $step} {
        continue
      }
      dict set direction $inst $step
      $inst swapMaster [$db findMaster [lindex $masters [expr {$index + $step}]]]
      incr moved
    }
    puts [format "clock: size round %d, target %.1f ps, %d of %d leaves resized" $round $target $moved [dict size $means]]
    incr swaps $moved
    if {$moved == 0} {
      break
    }
  }
  return $swaps
}

# LEAF VT TRIM
# On the routed and extracted block, each clk_core leaf buffer whose registers arrive on average
# more than the tolerance before the target (a percentile of the leaves' means) takes the next
# slower Vt of the same drive: SLVT to LVT, LVT to RVT. The twins share their layout and pins, so
# the routing and the parasitics stand. A step is kept only if the hold slack at every data pin
# of the leaf's registers and the setup slack at their outputs stay at or above the margin (ps)
# at every corner loaded, and, given a slew limit, the clock slew at the registers at TT (where
# sign-off judges it) stays within it; it is undone otherwise. Leaves that drive a macro or a clock gate are
# left alone. Rounds repeat until no leaf moves. Needs propagated clocks and the extraction read.
# Returns a list of {instance old_master new_master mean_before}.
# The worst clock slew (rise or fall, late) at the given pins at one corner, in ps.
proc clock_pin_slew {pins corner} {
  set worst 0.0
  foreach pin $pins {
    sta::redirect_string_begin
    report_slews -corner $corner $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
      error "clock: no slew at [get_full_name $pin] at $corner: $text"
    }
    set worst [expr {max($worst, $rise, $fall)}]
  }
  return $worst
}

proc trim_leaf_vt {tolerance percentile margin {late_tolerance ""} {slew_limit ""} {rounds 3}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set steps {}
  set refused [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set leaves [dict create]
    set registers [dict create]
    set clock_pins [dict create]
    set held [dict create]
    foreach pin [all_registers -clock clk_core -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set sink [$iterm getInst]
      if {[string match ICG* [[$sink getMaster] getName]]} {
        dict set held $inst 1
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "INF" || $arrival eq "-INF"} {
        continue
      }
      dict lappend leaves $inst $arrival
      dict lappend registers $inst [get_cells -of_objects $pin]
      dict lappend clock_pins $inst $pin
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL"} {
              dict set held [$driver getInst] 1
            }
          }
        }
      }
    }
    set means [dict create]
    dict for {inst values} $leaves {
      if {![dict exists $held $inst] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        dict set means $inst [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      }
    }
    if {![dict size $means]} {
      error "clock: no clk_core leaf buffers to trim"
    }
    if {$round == 0} {
      set sorted [lsort -real [dict values $means]]
      set target [lindex $sorted [expr {int($percentile * ([llength $sorted] - 1))}]]
    }
    set moved 0
    dict for {inst mean} $means {
      set old [[$inst getMaster] getName]
      if {$mean >= $target - $tolerance || [dict exists $refused $inst]} {
        continue
      }
      if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $old -> cell vt]} {
        continue
      }
      set new ${cell}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]
      $inst swapMaster [$db findMaster $new]
      set worst INF
      foreach cell [dict get $registers $inst] {
        foreach pin [get_pins -of_objects $cell] {
          if {[get_property $pin is_clock]} {
            continue
          }
          set property [expr {[get_property $pin direction] eq "input" ? "slack_min" : "slack_max"}]
          set slack [get_property $pin $property]
          if {[string is double -strict $slack] && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
          }
        }
      }
      if {$worst ne "INF" && $worst < $margin} {
        $inst swapMaster [$db findMaster $old]
        dict set refused $inst 1
        puts [format "clock: %s stays %s, %s would leave %.1f ps" [$inst getName] $old $new $worst]
        continue
      }
      if {$slew_limit ne ""} {
        set slew [clock_pin_slew [dict get $clock_pins $inst] TT]
        if {$slew > $slew_limit} {
          $inst swapMaster [$db findMaster $old]
          dict set refused $inst 1
          puts [format "clock: %s stays %s, %s would slew %.1f ps at TT" [$inst getName] $old $new $slew]
          continue
        }
      }
      lappend steps [list [$inst getName] $old $new $mean]
      incr moved
    }
    puts [format "clock: trim round %d, target %.1f ps, %d of %d leaves one Vt slower" \
      $round $target $moved [dict size $means]]
    # Late clock gates: a gate whose registers arrive on average more than the late tolerance
    # after the target takes the next faster Vt, with the buffers above it that drive it alone,
    # except where the kit update bans the faster twin.
    if {$late_tolerance ne ""} {
      incr moved [trim_late_gates $target $late_tolerance $margin refused steps]
    }
    if {$moved == 0} {
      break
    }
  }
  return $steps
}

# The registers behind a clock gate, through buffers and inverters, as STA cells.
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
        set cell [get_cells -quiet [$inst getName]]
        if {![llength $cell]} {
          error "clock: no timing cell for [$inst getName]"
        }
        lappend registers $cell
      }
    }
  }
  return $registers
}

proc trim_late_gates {target tolerance margin refused_name steps_name} {
  upvar $refused_name refused $steps_name steps
  set db [ord::get_db]
  set moved 0
  # No cell takes a master that the kit update bans (the smallest SLVT drive of each family).
  set banned [kit_update_banned]
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [dict exists $refused $gate]} {
      continue
    }
    set registers [gated_registers $gate]
    set arrivals {}
    foreach cell $registers {
      foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
          lappend arrivals $arrival
        }
      }
    }
    if {![llength $arrivals]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$mean <= $target + $tolerance} {
      continue
    }
    # The gate and each buffer above it whose output drives the chain alone.
    set chain [list $gate]
    set below $gate
    while {1} {
      set input [expr {[string match ICG* [[$below getMaster] getName]] ? [$below findITerm CLK] : [$below findITerm A]}]
      set net [$input getNet]
      if {$net eq "NULL" || [$net getITermCount] != 2} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set below [$driver getInst]
      lappend chain $below
    }
    set swapped {}
    foreach inst $chain {
      set old [[$inst getMaster] getName]
      if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $old -> cell vt]} {
        set new ${cell}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "SL"}]
        if {$new in $banned} {
          continue
        }
        $inst swapMaster [$db findMaster $new]
        lappend swapped [list $inst $old $new]
      }
    }
    if {![llength $swapped]} {
      dict set refused $gate 1
      continue
    }
    set worst INF
    foreach cell $registers {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
          continue
        }
        set property [expr {[get_property $pin direction] eq "input" ? "slack_max" : "slack_min"}]
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && ($worst eq "INF" || $slack < $worst)} {
          set worst $slack
        }
      }
    }
    if {$worst ne "INF" && $worst < $margin} {
      foreach step $swapped {
        [lindex $step 0] swapMaster [$db findMaster [lindex $step 1]]
      }
      dict set refused $gate 1
      puts [format "clock: gate %s stays, a faster Vt would leave %.1f ps" [$gate getName] $worst]
      continue
    }
    foreach step $swapped {
      lappend steps [list [[lindex $step 0] getName] [lindex $step 1] [lindex $step 2] $mean]
    }
    puts [format "clock: gate %s, registers at %.1f ps, %d cells one Vt faster" [$gate getName] $mean [llength $swapped]]
    incr moved
  }
  return $moved
}

# The late arrivals of clk_core at the register clock pins: min, 5th, 50th and 95th percentile
# and max, in ps, as one line.
proc clock_arrival_summary {} {
  set arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "clock: no clk_core arrivals at the register clock pins"
  }
  set arrivals [lsort -real $arrivals]
  set last [expr {[llength $arrivals] - 1}]
  set figures {}
  foreach {label fraction} {min 0 p5 0.05 p50 0.5 p95 0.95 max 1} {
    lappend figures [format "%s %.1f" $label [lindex $arrivals [expr {int(round($fraction * $last))}]]]
  }
  return "[join $figures {, }] ps over [llength $arrivals] register clock pins"
}
