set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/$block/clock.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set out [build_dir]
set_thread_count $::env(NUM_THREADS)
set slew_limit 320.0
# The setup that flat timing asks of a row-input path beyond the margin (ROW INPUTS below).
set row_flat_offset 32.0

# SLEW ON THE LOWEST SIGNAL LAYER (a session of its own)
# The ECO routes the whole design again, and a net's new route may take thinner layers than the
# one it is judged on: on the top of 4c8d08d two nets of about 165 um came out at 334 to 369 ps
# at SS after the ECO's route, over the 320 ps limit, though their earlier routes were within it.
# This session estimates every signal net as if it ran on M2, the most resistive signal layer,
# and writes the nets that would then come within the slew margin of the limit at SS. It runs in
# a session of its own, so that the main session's parasitics stay those of the extraction.
if {[info exists ::env(ECO_SLEW_SCAN)]} {
  load_stage 6_final SS
  set ::clock_tree_built 1
  read_constraints [sdc_files func]
  set_wire_parasitics
  set_wire_rc -signal -layer [lindex [split $signal_layers -] 0]
  estimate_parasitics -placement
  set handle [open $::env(ECO_SLEW_SCAN) w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0 || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst >= $slew_limit * (1.0 - $slew_margin / 100.0)} {
      puts $handle [list [$net getName] [format %.1f $worst]]
    }
  }
  close $handle
  exit 0
}
set slew_scan $out/reports/6_eco_slew_scan.txt
set main_session [expr {![info exists ::env(ECO_SLEW_FIX)] && ![info exists ::env(ECO_HOLD_PASS)]}]
if {$main_session} {
  file delete $slew_scan
}
if {$main_session && ([catch {exec env ECO_SLEW_SCAN=$slew_scan openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
    [info script] > $out/logs/eco_slew_scan.log 2>@1} message] || ![file exists $slew_scan])} {
  error "eco: the slew scan on the lowest signal layer failed, see $out/logs/eco_slew_scan.log"
}

# TIMING ECO ON THE FINAL DATABASE
# Run after finish, on its database and extracted parasitics, and written back over the final
# database, DEF, netlist, SDC and SPEF. The edits, all found on extracted timing:
# - Where a setup-failing row input shares its hold buffer chain with the skid register, the main
#   register's mux input moves up the chain as far as its own hold margin allows, and so does
#   the skid register's input behind the same chain where its setup is near the offset; chain
#   buffers left without a load come out.
# - Hold buffers come out of a setup-failing path where every endpoint behind them keeps its hold
#   margin at both corners. Repair puts them in on estimated wires, where a row input needed
#   about twice the fast corner's hold that extraction shows, and each costs about three times its
#   fast-corner delay at the slow corner. A row input counts as failing until it has the setup
#   that flat timing asks for (row_flat_offset).
# - An endpoint short of hold at either corner gets buffers ahead of its pin.
# - Nets near the slew limit on the extracted wires, or on the lowest signal layer, get a
#   repeater; repair_design mends the slew and capacitance limits on the extracted wires (the
#   first top's sign-off run found 15 pins over the 320 ps slew limit at SS, all in the crossbar).
# Then the whole design is routed again, the rows refilled and the design extracted again, and a
# driver of a pin still near the slew limit on that extraction goes to a faster Vt, as do the
# logic cells of a row-input path still short of the offset there. Last, endpoints under the hold
# margin on the new extraction get delay buffers, routed incrementally (HOLD AFTER THE ROUTE).
# The first hold round balances the banks' clock pins by the Vt of the H-tree's inverters.
load_stage 6_final {SS FF}
set ::clock_tree_built 1
read_constraints [sdc_files func]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left 1 -right 1
foreach corner [sta::scenes] {
  read_spef -corner $corner $out/6_final.spef
}
set report [open $out/reports/6_eco.rpt [expr {[info exists ::env(ECO_SLEW_FIX)] || [info exists ::env(ECO_HOLD_PASS)] ? "a" : "w"}]]
proc note {text} {
  puts "eco: $text"
  puts $::report $text
}
proc eco_slack_line {} {
  set parts {}
  foreach scene [sta::scenes] {
    foreach {check path_delay} {setup max hold min} {
      lassign [corner_slack $scene $path_delay] worst total
      lappend parts [format "%s %s %.1f ps (tns %.1f)" $check $scene $worst $total]
    }
  }
  return [join $parts ", "]
}
if {[info exists ::env(ECO_SLEW_FIX)]} {
  # SLEW AFTER THE ROUTE (a session of its own)
  # The main session writes the routed outputs and extracts them, and then starts this session on
  # them: outputs written after an extraction lose shapes of the router's (nine M2 shapes were
  # missing from the GDS of the top of 09d514a, whose ECO wrote its Vt swaps in the session that
  # extracted), and no swap here changes a wire, so the SPEF stays that of the written layout. The
  # ECO's own extraction gave the same slews as sign-off's on the top of 4c8d08d. A pin still
  # within 1% of the limit at SS gets its driver at a faster Vt, LVT and then SLVT where the kit
  # update does not bar that cell: the layouts are the same, so no wire changes. A swap is kept only where the driver's output keeps the hold margin or its hold
  # slack from before the swap. A pin still over the limit is reported and left to sign-off.
  set banned [kit_update_banned]
  set over [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $slew_limit * 0.99} {
        dict set over [[[$net getFirstOutput] getInst] getName] [$net getName]
      }
    }
  }
  proc net_worst_slew {name} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    return $worst
  }
  set swaps 0
  set left 0
  dict for {name net_name} $over {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    set output [[$inst getFirstOutput] getMTerm]
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/[$output getName]"]
    set before_slew [net_worst_slew $net_name]
    set before_hold [get_property $pin slack_min]
    set kept $master
    foreach vt {L SL} {
      if {![regexp {^(.*)_(R|L|SL)$} $kept -> base current] || ($current eq "SL") || ($current eq "L" && $vt eq "L")} {
        continue
      }
      set candidate ${base}_$vt
      set new_master [[ord::get_db] findMaster $candidate]
      if {$new_master eq "NULL" || $candidate in $banned} {
        continue
      }
      $inst swapMaster $new_master
      set hold [get_property $pin slack_min]
      if {[string is double -strict $hold] && $hold < $hold_margin && $hold < $before_hold} {
        $inst swapMaster [[ord::get_db] findMaster $kept]
        break
      }
      set kept $candidate
      if {[net_worst_slew $net_name] <= $slew_limit * 0.99} {
        break
      }
    }
    set after_slew [net_worst_slew $net_name]
    if {$kept ne $master} {
      incr swaps
    }
    if {$after_slew > $slew_limit} {
      incr left
    }
    note [format "  %-40s %6.1f -> %6.1f ps, driver %s %s -> %s" $net_name $before_slew $after_slew $name $master $kept]
  }
  note "slew after the route: [dict size $over] drivers within 1% of the limit, $swaps taken to a faster Vt, $left nets still over"

  # ROW INPUTS AFTER THE ROUTE
  # A path from a row input still short of the margin and the flat-timing offset at SS on the
  # extracted wires (the trial of this ECO on the top of 4c8d08d left one, row1_valid to
  # u_ingress0/pending_packets[1]_reg, 1.8 ps short on flat timing) gets the logic cells of its
  # worst path from RVT to LVT, the slowest first, each kept only where the worst hold slack at
  # its output keeps the hold margin, until the path has that setup. Hold buffers, port buffers
  # and clock cells keep their Vt, and no cell goes to SLVT.
  proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
  }
  set row_target [expr {$setup_margin + $row_flat_offset}]
  set row_short {}
  foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $row_target -sort_by_slack] {
    set points {}
    foreach point [get_property $path_end points] {
      lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
    if {![string match row* [lindex $points 0 0]]} {
      continue
    }
    set cells {}
    set previous_arrival ""
    foreach point $points {
      lassign $point name arrival
      if {[regexp {^(.*)/Y$} $name -> inst_name] && $previous_arrival ne ""} {
        lappend cells [list $inst_name [expr {$arrival - $previous_arrival}]]
      }
      set previous_arrival $arrival
    }
    lappend row_short [list [lindex $points end 0] [get_property $path_end slack] [lsort -real -decreasing -index 1 $cells]]
  }
  set row_swaps 0
  set row_left 0
  foreach entry $row_short {
    lassign $entry endpoint before cells
    set end_pin [get_pins [escaped $endpoint]]
    foreach cell $cells {
      if {[get_property $end_pin slack_max] >= $row_target} {
        break
      }
      set name [lindex $cell 0]
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [escaped $name]]
      }
      if {$inst eq "NULL" || [regexp {^(hold|eco_hold_|input|clkbuf|clock)} [file tail $name]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(HB|ICG|DFF|SDF|DLL)} $master] || ![regexp {^(.*)_R$} $master -> base]} {
        continue
      }
      set new_master [[ord::get_db] findMaster ${base}_L]
      if {$new_master eq "NULL" || "${base}_L" in $banned} {
        continue
      }
      set out_pin [get_pins [escaped $name]/Y]
      $inst swapMaster $new_master
      set hold [get_property $out_pin slack_min]
      if {[string is double -strict $hold] && $hold < $hold_margin} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      incr row_swaps
    }
    set after [get_property $end_pin slack_max]
    if {$after < $row_target} {
      incr row_left
    }
    note [format "  %-48s setup %6.1f -> %6.1f ps" $endpoint $before $after]
  }
  note "row inputs after the route: [llength $row_short] endpoints short of [format %.1f $row_target] ps, $row_swaps cells taken to LVT, $row_left still short"
  set swaps [expr {$swaps + $row_swaps}]
  if {$swaps} {
    write_db $out/6_final.odb
    write_def $out/6_final.def
    write_verilog $out/6_final.v
  }
  note "after the slew pass: [eco_slack_line]"
  close $report
  exit 0
}
# NETS AND THEIR PINS
# The nets whose pins change are found by comparing each net's pins before and after the edits.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc changed_nets {pins_before} {
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# BANK CLOCK PINS ON EXTRACTED WIRES
# The tree stage balances the H-tree to the banks on placement estimates, on which their clock
# pins arrived within 2 ps. Each H-tree inverter that serves banks alone is taken to a slower Vt
# where every bank below it arrives early against the latest, largest subtrees first. An SLVT
# inverter of this size is about a fifth slower in LVT and half again in RVT, and the swap keeps
# its footprint and wires, so the extraction stays valid. This is done in the first hold round,
# on the extraction of the ECO's own route, since that route is a new one for every net and moves
# the H-tree's wires too: on the handshake run's top the east banks came about 15 ps before the
# others on the finish stage's route, and about 20 ps after them on the ECO's, so that swaps
# made on the first left them 30 to 38 ps late on the final layout. The hold round then mends
# hold with the swaps in place. Returns the number of swaps.
proc worst_setup {} {
  set worst 1e30
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [lindex [corner_slack $scene max] 0])}]
  }
  return $worst
}

proc balance_bank_pins {} {
  set block_db [ord::get_db_block]
  set spine [$block_db findInst clock_spine]
  if {$spine eq "NULL"} {
    error "eco: no clock_spine buffer"
  }
  set root [[[$spine findITerm A] getNet] getFirstOutput]

  # H-tree nodes above each bank, up to the spine's root
  set bank_nodes [dict create]
  set bank_late [dict create]
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne "dedup_bank"} {
      continue
    }
    set pin [get_pins [$inst getName]/clk_core]
    dict set bank_late [$inst getName] [get_property $pin arrival_max_rise]
    note [format "  %s clock pin at %.1f ps" [$inst getName] [dict get $bank_late [$inst getName]]]
    set net [[$inst findITerm clk_core] getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $driver eq $root} {
        break
      }
      set node [$driver getInst]
      dict lappend bank_nodes [$node getName] [$inst getName]
      set input [$node findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }

  # Vt swaps, largest subtrees first. Swaps on one path add up to more than their single steps,
  # since each slows the slew into the next, so every swap is timed at once and taken back, or
  # tried at the next Vt, where a bank below it would pass the latest by more than 2 ps, or where
  # the worst setup slack would fall below the setup margin (or below its value before, if less).
  set latest [tcl::mathfunc::max {*}[dict values $bank_late]]
  set setup_floor [expr {min([worst_setup], $::setup_margin)}]
  set swaps 0
  foreach {node banks} [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $bank_nodes] {
    set inst [$block_db findInst $node]
    if {![regexp {^(INV\w+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> function]} {
      continue
    }
    set need 1e9
    foreach bank $banks {
      set need [expr {min($need, $latest - [get_property [get_pins $bank/clk_core] arrival_max_rise])}]
    }
    if {$need < 2.0} {
      continue
    }
    set before $need
    foreach vt {R L} {
      $inst swapMaster [[ord::get_db] findMaster ${function}_ASAP7_75t_$vt]
      set over -1e9
      set need 1e9
      foreach bank $banks {
        set arrival [get_property [get_pins $bank/clk_core] arrival_max_rise]
        set over [expr {max($over, $arrival - $latest)}]
        set need [expr {min($need, $latest - $arrival)}]
      }
      if {$over <= 2.0 && [worst_setup] >= $setup_floor} {
        incr swaps
        note [format "  %s to %s, %.1f ps later for %s" $node $vt [expr {$before - $need}] [join $banks ", "]]
        break
      }
      $inst swapMaster [[ord::get_db] findMaster ${function}_ASAP7_75t_SL]
    }
  }
  set after {}
  dict for {name late} $bank_late {
    lappend after [get_property [get_pins $name/clk_core] arrival_max_rise]
  }
  note [format "bank clock pins spread over %.1f ps before and %.1f ps after %d Vt swaps" \
    [expr {$latest - [tcl::mathfunc::min {*}[dict values $bank_late]]}] \
    [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}] $swaps]
  return $swaps
}

if {[info exists ::env(ECO_HOLD_PASS)]} {
  # HOLD AFTER THE ROUTE (a session of its own, one a round)
  # The whole design is routed again below, clock nets included, and in the clean run of 96c4823
  # that moved two endpoints that had kept the 8 ps margin on the earlier extraction to -5.8 and
  # -2.4 ps at FF (a scan link inside the merge and a bank output into the merge), which sign-off
  # then failed. Hold buffers and a further full route did not settle it: on that run's top, the
  # two were mended and the second route left three others (-2.0 to -0.4 ps, row-input registers).
  # So each round here starts from the written and extracted outputs, gives every endpoint under
  # the hold margin at either corner delay buffers ahead of its pin, as many as its shortfall needs
  # at about 12 ps each where its setup slack at SS leaves about 45 ps each, legalizes them with
  # every other cell locked, and routes only the new and split nets (an incremental route, with
  # the retry of flow/lib/eco_route.tcl: status 3 asks the main session to run the round again).
  # A round whose route leaves an endpoint under 0 ps ends with status 6, and the main session
  # runs the next; one that leaves none, or finds nothing to mend, ends with 0. The last session
  # (ECO_HOLD_MEND=0) only checks, and stops the stage on any endpoint under 0 ps. On the top of
  # the clean run of 96c4823 the first round put 132 buffers on 131 endpoints (two under 0 ps, at
  # -5.8 and -2.4 ps) and left hold at FF at +5.4 ps, setup at SS unchanged at +32.1 ps; its
  # route stopped once on DRT-1231 (the scan input of a merge register that the round had not
  # touched) and its second run routed clean.
  set round $::env(ECO_HOLD_PASS)
  set mend $::env(ECO_HOLD_MEND)
  note "hold round $round, before: [eco_slack_line]"
  set swaps 0
  if {$round == 1} {
    set swaps [balance_bank_pins]
    note "hold round $round, after the bank pins' Vt swaps: [eco_slack_line]"
  }
  set block_db [ord::get_db_block]
  set short {}
  set under {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $hold_margin -sort_by_slack] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    lappend short [list $name $slack]
    if {$slack < 0.0} {
      lappend under [format "%s %.1f ps" $name $slack]
    }
  }
  note "hold round $round: [llength $short] endpoints under the margin of $hold_margin ps, [llength $under] under 0 ps"
  set fixes {}
  if {$mend} {
    foreach entry $short {
      lassign $entry pin_name slack
      set pin [get_pins $pin_name]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set count [expr {max(1, int(ceil(($hold_margin - $slack) / 12.0)))}]
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup - 45.0 * $count < $setup_margin} {
        note [format "  %-48s hold %6.1f ps left: setup %.1f ps leaves no room" $pin_name $slack $setup]
        continue
      }
      lappend fixes [list $pin_name $count $slack]
    }
  }
  if {![llength $fixes]} {
    if {$swaps} {
      write_db $out/6_final.odb
      write_def $out/6_final.def
      write_verilog $out/6_final.v
    }
    close $report
    if {[llength $under]} {
      error "eco: endpoints under 0 ps of hold after the route: [join $under {, }]"
    }
    exit 0
  }
  remove_fillers
  global_route -start_incremental
  set places_before {}
  foreach inst [$block_db getInsts] {
    dict set places_before [$inst getName] 1
  }
  set pins_before [net_pins]
  set added 0
  foreach fix $fixes {
    lassign $fix pin_name count slack
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin_name] \
        -buffer_name eco_hold_r${round}_$added -net_name eco_hold_r${round}_net_$added
      incr added
    }
    note [format "  %-48s %6.1f ps, %d buffers" $pin_name $slack $count]
  }
  note "hold round $round: $added buffers on [llength $fixes] endpoints"
  set locked {}
  foreach inst [$block_db getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched [changed_nets $pins_before]
  set access_file $out/reports/6_eco_hold_access_nets.txt
  foreach name [access_nets $access_file] {
    if {$name ni $touched} {
      lappend touched $name
      note "  net $name routed again, as it stopped an earlier route"
    }
  }
  foreach name $touched {
    set net [$block_db findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note "hold round $round: nets routed again: [llength $touched]"
  global_route -end_incremental -congestion_report_file $out/reports/6_eco_hold_congestion.rpt
  if {![eco_detailed_route $out/reports/6_eco_hold_route_drc.rpt $access_file $touched]} {
    close $report
    puts "eco: nets written to $access_file, run the hold round again"
    exit 3
  }
  note "hold round $round: router markers: [route_markers $out/reports/6_eco_hold_route_drc.rpt]"
  if {![design_is_routed]} {
    error "eco: nets are left unrouted after hold round $round"
  }
  set fillers {}
  foreach master $fill_cells {
    foreach vt {R L SL} {
      lappend fillers [regsub {_(R|L|SL)$} $master _$vt]
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  check_supply_pins
  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog $out/6_final.v
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/6_final.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $out/6_final.spef
  }
  note "after hold round $round: [eco_slack_line]"
  close $report
  set worst_hold 1e9
  foreach scene [sta::scenes] {
    set worst_hold [expr {min($worst_hold, [lindex [corner_slack $scene min] 0])}]
  }
  exit [expr {$worst_hold < 0.0 ? 6 : 0}]
}
note "before: [eco_slack_line]"

# EDITS, ROUTING AND OUTPUTS
proc route_and_write {touched} {
  global out fill_cells route_adjustments
  set block_db [ord::get_db_block]

  # The whole design is routed again from a new global route, as in the route stage. On the top
  # built with the slew limit, an incremental route of the changed nets stopped on a pin without
  # an access point (DRT-1231) even with no net changed, and after the stop the second route
  # kept over 300 markers among the crossbar's wires through all its iterations.
  if {[llength $touched]} {
    foreach net [$block_db getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    foreach {layer adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_report_file $out/reports/6_eco_congestion.rpt
    detailed_route -output_drc $out/reports/6_eco_route_drc.rpt -verbose 1
    set markers [route_markers $out/reports/6_eco_route_drc.rpt]
    if {![design_is_routed]} {
      error "eco: nets are left unrouted"
    }
    note "router markers after the ECO: $markers"
  }

  set fillers {}
  foreach master $fill_cells {
    foreach vt {R L SL} {
      lappend fillers [regsub {_(R|L|SL)$} $master _$vt]
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  check_supply_pins

  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog $out/6_final.v
  write_sdc -no_timestamp $out/6_final.sdc
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/6_final.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $out/6_final.spef
  }
}

# SETUP-FAILING PATHS
# Endpoints are taken within the setup margin at SS, because sign-off times the row inputs about
# 2 ps worse than this session does. Path objects do not outlive the next timing query, so each
# path is kept as its slack, its pin names from the start on, and the slack it needs.
# A path from a row input needs row_flat_offset (set above) more. The row budget counts from the register
# nearest the mean clock arrival, which this session and the top's sign-off find among the top's
# own registers, while flat timing, which sees the banks' registers too, finds a bank register
# later: 23.5 ps later at SS on the top of 4c8d08d (u_bank4/u_probe_engine/g_entry[6].key[17]_reg
# at 515.0 ps against 491.5 ps), where the row inputs missed setup by up to 8.4 ps on flat timing
# and passed by 15.0 ps or more here. On the paths that still missed after the ECO's first form
# (the skid registers, -4.6 ps flat against +27.2 ps here) the two differ by 31.8 ps, since the
# flat reference was then a register of the top's output FIFO (521.4 ps against 489.6 ps).
set failing {}
foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 3000 -endpoint_path_count 1 \
    -slack_max [expr {$setup_margin + $row_flat_offset}] -sort_by_slack] {
  set names {}
  foreach pin [lreverse [[$path_end path] pins]] {
    lappend names [get_full_name $pin]
  }
  set slack [get_property $path_end slack]
  set need [expr {[string match row* [lindex $names 0]] ? $row_flat_offset : 0.0}]
  if {$slack >= $setup_margin + $need} {
    continue
  }
  lappend failing [list $slack $names $need]
}
set row_failing [llength [lsearch -all -index 2 -real $failing $row_flat_offset]]
note "endpoints within the setup margin at SS: [llength $failing], of them $row_failing from row inputs within the margin and the flat-timing offset"

# HOLD DELAY PER BRANCH
# A row input feeds the skid register and the main register's mux from the end of one chain of
# hold buffers, which the skid register needs for hold and the mux input does not. On a failing
# path the first pin after such a chain moves up to the earliest chain net at which the worst hold
# slack behind it, less the delay that it bypasses, keeps the hold margin at every corner and edge.
# Slack and arrivals are those of the worst hold path through the pin on the extracted wires, and
# the chain stays whole for the other loads.
proc hold_buffer {name} {
  # Repair names its hold buffers holdN and the port buffers inputN, at the top of the hierarchy.
  if {![regexp {^(hold|eco_hold_|input)\d+$} $name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $name]
  return [expr {$inst ne "NULL" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

# The worst hold path through a load at each corner and edge, as its slack and the arrivals along it.
proc hold_rooms {load} {
  set rooms {}
  foreach scene [sta::scenes] {
    foreach through {-rise_through -fall_through} {
      set path_end [lindex [find_timing_paths -path_delay min -scenes $scene $through [get_pins $load] \
        -sort_by_slack] 0]
      if {$path_end eq ""} {
        continue
      }
      set arrival [dict create]
      foreach point [get_property $path_end points] {
        dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      lappend rooms [list [get_property $path_end slack] $arrival]
    }
  }
  return $rooms
}

# The earliest chain buffer whose input the load can move to with its hold margin kept, as that
# buffer and the hold left, or nothing.
proc move_target {load links rooms} {
  foreach target $links {
    # A move that bypasses a port buffer alone leaves a hold buffer to drive the port buffer's long
    # wire, which costs more setup than it saves.
    set bypassed_links [lrange $links [lsearch $links $target] end]
    if {[lsearch -regexp $bypassed_links {^(eco_)?hold}] < 0} {
      return {}
    }
    # The input of a port buffer that a port drives directly is the port's own net: a load there
    # meets the port with no buffer between, which sign-off's port_buffers check refuses (row0_cfg
    # in the clean run of 96c4823).
    set target_net [[[[ord::get_db_block] findInst $target] findITerm A] getNet]
    if {$target_net ne "NULL" && [$target_net getBTermCount] > 0} {
      continue
    }
    set least 1e9
    foreach room $rooms {
      lassign $room hold arrival
      if {![dict exists $arrival $load] || ![dict exists $arrival $target/A]} {
        return {}
      }
      set bypassed [expr {[dict get $arrival $load] - [dict get $arrival $target/A]}]
      set least [expr {min($least, $hold - $bypassed)}]
    }
    if {$least >= $::hold_margin} {
      return [list $target [llength $bypassed_links] $least]
    }
  }
  return {}
}

# The other register inputs on a moved load's stem (the skid register beside the main register's
# mux) pay for the move: the earlier chain nets now drive the moved load as well, which cost the
# skid branches 18 to 41 ps at SS on the top of 4c8d08d and took them below the offset. Each such
# input whose setup at SS is within the margin, the offset and that cost moves up the chain as
# far as its own hold allows, and the chain buffers left without a load come out after the edits.
set coload_window [expr {$setup_margin + $row_flat_offset + 45.0}]

set moves {}
set moved_loads {}
set kept {}
set coloads 0
foreach entry $failing {
  lassign $entry slack names need
  set links {}
  set load {}
  set previous {}
  set stem NULL
  foreach name $names {
    if {[regexp {^(.*)/(A|Y)$} $name -> inst_name pin_name] && [hold_buffer $inst_name]} {
      if {$pin_name eq "A"} {
        lappend links $inst_name
      }
    } elseif {[llength $links] && $previous eq "[lindex $links end]/Y"} {
      set stem [[[[ord::get_db_block] findInst [lindex $links end]] findITerm Y] getNet]
      set shared [expr {[$stem getITermCount] + [$stem getBTermCount] > 2}]
      if {$shared && [lsearch -regexp $links {^(eco_)?hold}] >= 0} {
        set load $name
        break
      }
      set links {}
    } else {
      set links {}
    }
    set previous $name
  }
  if {$load eq "" || $load in $moved_loads} {
    continue
  }
  set found [move_target $load $links [hold_rooms $load]]
  if {![llength $found]} {
    continue
  }
  lassign $found target bypassed_count least
  lappend moves [list $load $target]
  lappend moved_loads $load
  lappend kept {*}$links
  note [format "  %-40s setup %6.1f ps, to the input of %s, %d buffers bypassed, hold %.1f ps left" \
    $load $slack $target $bypassed_count $least]

  # The other register inputs behind the same stem, directly or through branch hold buffers.
  set branches [list [list $stem {}]]
  while {[llength $branches]} {
    set branches [lassign $branches branch]
    lassign $branch net branch_links
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[hold_buffer [$inst getName]]} {
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net ne "NULL" && [llength $branch_links] < 8} {
          lappend branches [list $out_net [concat $branch_links [list [$inst getName]]]]
        }
        continue
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      # odb escapes the brackets of bus registers' names, and the timing paths' pin names do not.
      set coload_pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$coload_pin eq ""} {
        continue
      }
      set coload [get_full_name $coload_pin]
      if {$coload eq $load || $coload in $moved_loads} {
        continue
      }
      set coload_setup [get_property [get_pins $coload] slack_max]
      if {$coload_setup eq "INF" || $coload_setup >= $coload_window} {
        continue
      }
      set co_links [concat $links $branch_links]
      set found [move_target $coload $co_links [hold_rooms $coload]]
      if {![llength $found]} {
        continue
      }
      lassign $found co_target co_count co_least
      lappend moves [list $coload $co_target]
      lappend moved_loads $coload
      lappend kept {*}$co_links
      incr coloads
      note [format "  %-40s setup %6.1f ps, beside the move, to the input of %s, %d buffers bypassed, hold %.1f ps left" \
        $coload $coload_setup $co_target $co_count $co_least]
    }
  }
}
note "of them inputs beside a moved load: $coloads"
note "loads moved up their hold chains: [llength $moves]"

# Hold buffers on the row inputs, counted from each row port through buffers.
proc row_hold_buffers {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match row* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          if {[regexp {^(eco_)?hold} [$inst getName]]} {
            incr count
          }
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $count
}
note "hold buffers on the row inputs before the ECO: [row_hold_buffers]"

# HOLD BUFFERS OFF SETUP-FAILING PATHS
# For each endpoint that fails setup at SS, the hold buffers on its worst path are taken from the
# start of the path on: a buffer comes out while the worst hold slack at every pin after it, less
# the fast-corner delay of the buffers already taken and its own, stays at the hold margin. A path
# whose load moved above keeps its buffers, because its slack does not count the move.
proc pin_delay_min {a y} {
  set delay 0.0
  foreach edge {rise fall} {
    set at_a [get_property $a arrival_min_$edge]
    set at_y [get_property $y arrival_min_$edge]
    if {$at_a ne "INF" && $at_y ne "INF"} {
      set delay [expr {max($delay, $at_y - $at_a)}]
    }
  }
  return $delay
}

proc pin_delay_max {a y} {
  set delay 0.0
  foreach edge {rise fall} {
    set at_a [get_property $a arrival_max_$edge]
    set at_y [get_property $y arrival_max_$edge]
    if {$at_a ne "INF" && $at_y ne "INF"} {
      set delay [expr {max($delay, $at_y - $at_a)}]
    }
  }
  return $delay
}

# A path that fails setup gives up every buffer that hold allows. A row-input path that fails only
# on the flat-timing offset gives up buffers until their delay at SS covers its shortfall to the
# offset and 5 ps more, so that hold keeps what the setup does not need.
set removals {}
set chains {}
foreach entry $failing {
  lassign $entry slack names need
  set moved 0
  foreach load $moved_loads {
    if {$load in $names} {
      set moved 1
    }
  }
  if {$slack >= $need || $moved} {
    continue
  }
  set chain {}
  foreach name $names {
    if {[regexp {^(hold\d+)/Y$} $name -> inst_name]} {
      lappend chain $inst_name
    }
  }
  set wanted [expr {$slack < 0 ? 1e9 : $need - $slack + 5.0}]
  lappend chains [list $chain $wanted]
}
set endpoint_count [llength $chains]
foreach entry $chains {
  lassign $entry chain wanted
  set links {}
  foreach name $chain {
    set inst [[ord::get_db_block] findInst $name]
    if {$name ni $removals && $name ni $kept && $inst ne "NULL"
        && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend links [list $name [get_pins $name/A] [get_pins $name/Y]]
    }
  }
  # The worst hold slack at or after each buffer's output, seen from the start of the chain.
  set after {}
  set worst 1e9
  foreach link [lreverse $links] {
    set slack [get_property [lindex $link 2] slack_min]
    if {$slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
    set after [linsert $after 0 $worst]
  }
  set taken 0.0
  set gained 0.0
  foreach link $links limit $after {
    if {$gained >= $wanted} {
      break
    }
    lassign $link name a y
    set delay [pin_delay_min $a $y]
    if {$limit - $taken - $delay >= $hold_margin} {
      set taken [expr {$taken + $delay}]
      set gained [expr {$gained + [pin_delay_max $a $y]}]
      lappend removals $name
    }
  }
}
note "hold buffers to take off setup-failing paths: [llength $removals] on $endpoint_count endpoints"

# ENDPOINTS SHORT OF HOLD
# One BUFx2 gives about 12 ps at FF beside its load, and up to 45 ps at SS; the count covers the
# shortfall to the margin, where the endpoint's setup slack at SS leaves room for it.
set hold_fixes {}
set short {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack] {
  lappend short [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
foreach entry $short {
  lassign $entry pin_name slack
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set count [expr {max(1, int(ceil(($hold_margin - $slack) / 12.0)))}]
  set setup [get_property $pin slack_max]
  if {$setup ne "INF" && $setup - 45.0 * $count < $setup_margin} {
    note [format "  %-48s hold %6.1f ps left: setup %.1f ps leaves no room" [get_full_name $pin] $slack $setup]
    continue
  }
  lappend hold_fixes [list [get_full_name $pin] $count $slack]
}
note "endpoints short of hold: [llength $hold_fixes]"

# SLEW ON EXTRACTED WIRES AND ON THE LOWEST LAYER
# repair_design judges slew on estimated wires, which read shorter than the routes. A signal net
# with a pin within the slew margin of the constraints' 320 ps limit at SS, on the extracted wires
# or on the lowest signal layer (the scan above), gets a repeater halfway from its driver to the
# centre of its far loads (those beyond half the longest reach).
proc slew_fix {net worst} {
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] - driver_x driver_y
  set loads {}
  set reach 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend loads [list $iterm $x $y $distance]
    set reach [expr {max($reach, $distance)}]
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load iterm x y distance
    if {$distance >= $reach / 2} {
      lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {![llength $far]} {
    return {}
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $units}]
  set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $units}]
  return [list [$net getName] $far $x $y $worst [expr {double($reach) / $units}]]
}

set slew_fixes {}
set slew_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0 || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst < $slew_limit * (1.0 - $slew_margin / 100.0)} {
    continue
  }
  set fix [slew_fix $net $worst]
  if {[llength $fix]} {
    lappend slew_fixes $fix
    dict set slew_nets [$net getName] 1
  }
}
note "nets within the slew margin on extracted wires: [llength $slew_fixes]"
set scan_handle [open $slew_scan]
set scan_nets [split [string trim [read $scan_handle]] \n]
close $scan_handle
set scanned 0
foreach line $scan_nets {
  if {$line eq ""} {
    continue
  }
  lassign $line name worst
  if {[dict exists $slew_nets $name]} {
    continue
  }
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: the slew scan names $name, which the database lacks"
  }
  set fix [slew_fix $net $worst]
  if {[llength $fix]} {
    lappend slew_fixes $fix
    dict set slew_nets $name 1
    incr scanned
  }
}
note "nets within the slew margin on the lowest signal layer only: $scanned of [llength $scan_nets] scanned"

# EDITS
# The timing above is done before any edit. Fillers come out, the buffers are taken out through
# the database (the loads of each buffer's output move to its input net), and the hold buffers and
# repeaters go in by insert_buffer with explicit names.
remove_fillers
set block_db [ord::get_db_block]
set pins_before [net_pins]
set touched {}
foreach move $moves {
  lassign $move load target
  set iterm [sta::sta_to_db_pin [get_pins $load]]
  set net [[[$block_db findInst $target] findITerm A] getNet]
  lappend touched [[$iterm getNet] getName] [$net getName]
  $iterm disconnect
  $iterm connect $net
}
# Chain buffers that the moves left without a load come out, from the end of each chain back.
set unloaded 0
set pending [lsort -unique $kept]
set progress 1
while {$progress} {
  set progress 0
  foreach name $pending {
    set inst [$block_db findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set out_net [[$inst findITerm Y] getNet]
    if {$out_net ne "NULL" && ([$out_net getITermCount] > 1 || [$out_net getBTermCount] > 0)} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$out_net ne "NULL"} {
      odb::dbNet_destroy $out_net
    }
    lappend touched [$in_net getName]
    incr unloaded
    set progress 1
  }
}
note "chain buffers left without a load and taken out: $unloaded"
foreach name $removals {
  set inst [$block_db findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  if {[$out_net getBTermCount]} {
    error "eco: $name drives a port and is not taken out"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  lappend touched [$in_net getName]
}
set added 0
foreach fix $hold_fixes {
  lassign $fix pin_name count slack
  for {set i 0} {$i < $count} {incr i} {
    lappend touched [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getName]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin_name] \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    lappend touched eco_hold_net_$added
    incr added
  }
  note [format "  %-48s %6.1f ps, %d buffers" $pin_name $slack $count]
}
note "moved [llength $moves] loads, taken out [llength $removals] hold buffers, put in $added"
set repeaters 0
foreach fix $slew_fixes {
  lassign $fix name far x y worst reach
  # Loads that the hold edits above moved to other nets keep their new driver.
  set pins {}
  foreach pin_name $far {
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
    set inst [$block_db findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $name} {
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
      }
      if {[llength $pin] != 1} {
        error "eco: no single pin named $pin_name"
      }
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    continue
  }
  lappend touched $name
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
    -buffer_name eco_slew_$repeaters -net_name eco_slew_net_$repeaters
  # insert_buffer may add a number to the names it is given, so the repeater is found as the new
  # driver of its loads.
  set units [$block_db getDbUnitsPerMicron]
  set repeater [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
  $repeater setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $repeater setPlacementStatus PLACED
  lappend touched [[[$repeater findITerm Y] getNet] getName]
  note [format "  %-40s %6.1f ps over %.0f um, repeater for %d loads" $name $worst $reach [llength $pins]]
  incr repeaters
}
note "repeaters put in: $repeaters"
set before_design [llength [$block_db getInsts]]
# Repair keeps to RVT without the barred cells, as in the earlier stages. The extracted wires leave
# no room under the 320 ps slew limit at SS, where a buffer that repair sized to the limit itself
# failed sign-off, so repair aims 10% inside the slew and capacitance limits.
allow_vt {RVT}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
note "repair_design: [expr {[llength [$block_db getInsts]] - $before_design}] cells added"
detailed_placement
lappend touched {*}[changed_nets $pins_before]
note "nets routed again: [llength [lsort -unique $touched]]"
check_placement -verbose

route_and_write [lsort -unique $touched]

# HOLD AFTER THE ROUTE
# Endpoints under 0 ps on the new extraction are noted here, and mended in the hold rounds below.
set short_after_route {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -slack_max 0.0 -sort_by_slack] {
  lappend short_after_route [format "%s %.1f ps" [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack]]
}
note "hold after the route: [llength $short_after_route] endpoints under 0 ps[expr {[llength $short_after_route] ? ": [join $short_after_route {, }]" : ""}]"

note "after: [eco_slack_line]"
note "hold buffers on the row inputs after the ECO: [row_hold_buffers]"
close $report

write_summary $out/reports/6_eco_summary.rpt 6_eco
write_corner_slack $out/reports/6_eco_summary.rpt
write_clock_report $out/reports/6_eco_clock.rpt $clock_insertion_ps $clock_skew_ps
write_timing $out/reports/6_eco_timing.rpt 20
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/reports/6_eco_hold.rpt

# The slew pass above, in a session of its own on the written outputs. The reports above are those
# of the layout before its swaps, which its lines in 6_eco.rpt give.
if {[catch {exec env ECO_SLEW_FIX=1 openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
    [info script] > $out/logs/eco_slew_fix.log 2>@1} message]} {
  error "eco: the slew pass after the route failed, see $out/logs/eco_slew_fix.log"
}

# The hold rounds (HOLD AFTER THE ROUTE, above), each a session of its own on the written outputs,
# at most three that mend and a last one that checks. A round that stops on a pin without an
# access point (status 3) is run again with the nets that it wrote down, at most three times.
set eco_script [info script]
proc eco_session {variables log} {
  if {[catch {exec env {*}$variables openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
      $::eco_script > $log 2>@1} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      return [lindex $code 2]
    }
    error "eco: the session of $log failed: $message"
  }
  return 0
}
set hold_rounds 3
for {set round 1} {$round <= $hold_rounds + 1} {incr round} {
  set mend [expr {$round <= $hold_rounds}]
  file delete $out/reports/6_eco_hold_access_nets.txt
  for {set attempt 1} {1} {incr attempt} {
    set log $out/logs/eco_hold_$round.log
    puts "eco: hold round $round, run $attempt"
    set status [eco_session [list ECO_HOLD_PASS=$round ECO_HOLD_MEND=$mend] $log]
    if {$status != 3 || $attempt == 3} {
      break
    }
    file rename -force $log $out/logs/eco_hold_${round}_run$attempt.log
  }
  if {$status == 0} {
    break
  }
  if {$status != 6} {
    error "eco: hold round $round failed (status $status), see $log"
  }
}
