set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/$block/clock.tcl
source flow/$block/eco.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set_thread_count $::env(NUM_THREADS)

# KIT UPDATE ECO
# Runs on a copy of the signed-off final database and writes its own folder, so that the frozen
# build stays as it is. Timing starts from the final routes extracted with the updated rules by
# the kit-update measurement (kit_update.tcl). Extraction in this session would take the router's
# patches off every wire that the ECO keeps, so it runs only once the outputs are written.
set start [build_dir]
set out [build_dir]_eco
set pass [expr {[info exists ::env(KIT_ECO_PASS)] ? $::env(KIT_ECO_PASS) : "eco"}]
set updated_rules [file dirname $start]/kit_update/rcx_patterns.rules
set start_spef $start/kit_update/updated.spef
foreach file [list $start/6_final.odb $updated_rules $start_spef] {
  if {![file exists $file]} {
    error "kit_eco: $file is missing"
  }
}
file mkdir $out/reports

read_db [expr {$pass ne "eco" ? "$out/6_final.odb" : "$start/6_final.odb"}]
read_corner_libs {SS FF}
set ::clock_tree_built 1
read_constraints [sdc_files func]
set_wire_parasitics {*}$kit_update_scale
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left 1 -right 1

# Parasitics of the signed-off routes with the updated rules, or in the Vt pass those of the ECO's
foreach corner [sta::scenes] {
  read_spef -corner $corner [expr {$pass ne "eco" ? "$out/6_final.spef" : $start_spef}]
}

# REPORT
set report [open $out/reports/6_kit_eco.rpt [expr {$pass ne "eco" ? "a" : "w"}]]
proc note {text} {
  puts "kit_eco: $text"
  puts $::report $text
}
proc slack_line {} {
  lassign [corner_slack SS max] setup setup_total
  lassign [corner_slack FF min] hold hold_total
  return [format "setup SS %.1f ps (tns %.1f), hold FF %.1f ps (tns %.1f)" $setup $setup_total $hold $hold_total]
}
# Status 5 asks make for the hold pass (below), where the block sets eco_hold_pass and the
# extracted hold slack at FF is under the margin.
proc hold_pass_status {} {
  if {[info exists ::eco_hold_pass] && [lindex [corner_slack FF min] 0] < $::hold_margin} {
    puts "kit_eco: hold short of the margin on extracted timing, the hold pass follows"
    return 5
  }
  return 0
}
proc banned_line {banned} {
  set total 0
  set parts {}
  dict for {cell count} [count_banned $banned] {
    incr total $count
    lappend parts "$cell $count"
  }
  return [expr {$total ? "$total ([join $parts {, }])" : 0}]
}
proc write_reports {} {
  global out clock_insertion_ps clock_skew_ps
  write_summary $out/reports/6_kit_eco_summary.rpt 6_kit_eco
  write_corner_slack $out/reports/6_kit_eco_summary.rpt
  write_clock_report $out/reports/6_kit_eco_clock.rpt $clock_insertion_ps $clock_skew_ps
  write_timing $out/reports/6_kit_eco_timing.rpt 20
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/reports/6_kit_eco_hold.rpt
}

# Each cell's master and place, and each net's pins, to find what a pass changed.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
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

# VT PASS ON EXTRACTED TIMING
# Repair times the nets that it touches on placement estimates, which on the top's crossbar lines
# into the banks read about a quarter less wire capacitance than extraction (19.8 fF against
# 27.3 fF on one of them). A block that sets eco_vt_rounds has the stage stop with status 4 while
# its extracted setup slack is short of the margin, and make then runs this pass, a session of
# its own on the written outputs (KIT_ECO_PASS=vt, KIT_ECO_ROUND). It takes the cells of the paths
# within the setup margin one Vt faster, which keeps every footprint and wire, and extracts
# again. Registers stay as they are, and so does a cell with little hold slack. So do the clock
# tree's cells (output net of type CLOCK): one Vt faster there moves every register below them
# earlier, so the paths that those registers capture lose what the launch gained. On the top of
# 3516edf the second round, which took three of the top's clock inverters faster, left setup at
# -5.0 ps from +3.5 ps. Each round needs a new session, since outputs written after an extraction
# lose shapes of the router's (seven M2 shapes were missing from a GDS so written).
#
# FLAT PASS
# The top's own timing reads the banks through their timing views, which may still differ from
# flat timing on the crossbar lines into the banks. On the ECO build of the release 1.0 run, with
# views that carried no derate, those lines read at least +11.7 ps at SS here and -40.3 ps on flat
# timing. The views carry the bank's derates since (scripts/derate_liberty.py), and the pass
# stays as the ECO's check against flat timing. A block that sets eco_flat_rounds has make time the ECO
# top over the ECO banks flat after the passes above (scripts/flat_timing.tcl, func at SS, on the
# outputs' own extraction) and write the output pins of the top's cells on the paths within the
# setup margin; this pass (KIT_ECO_PASS=flat, KIT_ECO_ROUND, FLAT_SETUP_PINS) takes those cells one
# Vt faster under the same rules as the Vt pass, and make times flat again.
if {$pass in {vt flat}} {
  set round $::env(KIT_ECO_ROUND)
  set banned [kit_update_banned]
  set pins {}
  if {$pass eq "vt"} {
    note "Vt round $round on extracted timing, before: [slack_line]"
    if {[lindex [corner_slack SS max] 0] >= $setup_margin} {
      close $report
      exit 0
    }
    # Path objects do not outlive the next timing query, so the pins are named first.
    foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $setup_margin] {
      foreach pin [[$path_end path] pins] {
        lappend pins [get_full_name $pin]
      }
    }
  } else {
    set pins_file $::env(FLAT_SETUP_PINS)
    set handle [open $pins_file]
    set pins [split [string trim [read $handle]] \n]
    close $handle
    note "flat round $round: [llength $pins] output pins on flat setup paths within the margin ($pins_file), before: [slack_line]"
    set missing {}
    foreach name $pins {
      if {[llength [get_pins -quiet $name]] != 1} {
        lappend missing $name
      }
    }
    if {[llength $missing]} {
      error "kit_eco: [llength $missing] pins of the flat paths are not in the database, first [lindex $missing 0]"
    }
  }
  set block_db [ord::get_db_block]
  set faster {R L L SL}
  set swaps {}
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]
        || ([$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK")} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]
        || ![regexp {^(.*)_(R|L)$} $master -> function vt]} {
      continue
    }
    set twin ${function}_[dict get $faster $vt]
    if {$twin in $banned || [[ord::get_db] findMaster $twin] eq "NULL"
        || [get_property $pin slack_min] < 2 * $hold_margin} {
      continue
    }
    dict set swaps [$inst getName] $twin
  }
  dict for {name twin} $swaps {
    [$block_db findInst $name] swapMaster [[ord::get_db] findMaster $twin]
    note "  resized $name to $twin"
  }
  note "[expr {$pass eq "vt" ? "Vt" : "flat"}] round $round: [dict size $swaps] cells one Vt faster"

  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog $out/6_final.v
  extract_parasitics -ext_model_file $updated_rules
  write_spef $out/6_final.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $out/6_final.spef
  }
  note "after [expr {$pass eq "vt" ? "Vt" : "flat"}] round $round: [slack_line]"
  set short [expr {[lindex [corner_slack SS max] 0] < $setup_margin}]
  close $report
  write_reports
  if {$pass eq "vt" && $short && [dict size $swaps] && $round < $eco_vt_rounds} {
    exit 4
  }
  exit [hold_pass_status]
}

# RESPACE PASS
# The clock trunk and H-tree carry a non-default rule of three times the minimum width (96 nm) and
# twice the minimum spacing (64 nm) on M6 and M7 (flow/dedup_top/clock.tcl), and the router holds
# other nets to that rule's spacing. The LEF's spacing table asks 72 nm from a wire wider than 33
# nm, and sign-off holds the nets to the LEF, so a route on the track 64 nm from such a wire fails
# it. Raising the rule's spacing for the route did not help: the router applies it only to the
# rule's own nets, and routed the same jog again. A block lists in eco_respace the nets whose ECO
# routes took such a track, each with boxes (layer, x0 y0 x1 y1 in um) over that track, which keep
# the rule's 64 nm from the clock wire. This pass (KIT_ECO_PASS=respace, after the hold passes)
# obstructs the boxes, routes the listed nets again from the start, and removes the obstructions.
# No cell moves. The pass fails if a listed net is missing or unrouted, or if the shapes of any net
# with a non-default rule changed.
if {$pass eq "respace"} {
  if {![info exists eco_respace] || ![llength $eco_respace]} {
    puts "kit_eco: no nets listed for the respace pass"
    close $report
    exit 0
  }
  note "respace pass on extracted timing, before: [slack_line]"
  set block_db [ord::get_db_block]
  set dbu [$block_db getDbUnitsPerMicron]
  # Each wire's shapes as a sorted list of layer and box, since the router writes every wire
  # again and their encoding changes with the order of the paths.
  proc wire_shapes {wire} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    set shapes {}
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          set layer [[$shape getTechLayer] getName]
        } elseif {[$shape getTechVia] ne "NULL"} {
          set layer [[$shape getTechVia] getName]
        } else {
          set layer [[$shape getVia] getName]
        }
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    return [lsort -unique $shapes]
  }
  set held [dict create]
  foreach net [$block_db getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      dict set held [$net getName] [wire_shapes [$net getWire]]
    }
  }
  set tech [ord::get_db_tech]
  global_route -start_incremental
  set obstructions {}
  set touched {}
  foreach {name boxes} $eco_respace {
    # The database keeps a bus bit's brackets escaped in the net's name.
    set net [$block_db findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "kit_eco: respace net $name is missing or unrouted"
    }
    foreach {layer x0 y0 x1 y1} $boxes {
      set routing_layer [$tech findLayer $layer]
      if {$routing_layer eq "NULL"} {
        error "kit_eco: no layer $layer"
      }
      lappend obstructions [odb::dbObstruction_create $block_db $routing_layer \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      note [format "  %-24s %s obstructed at %.3f %.3f %.3f %.3f um" $name $layer $x0 $y0 $x1 $y1]
    }
    odb::dbWire_destroy [$net getWire]
    lappend touched [$net getName]
  }
  note "respace pass: nets routed again: [llength $touched]"
  global_route -end_incremental -congestion_report_file $out/reports/6_kit_eco_respace_congestion.rpt
  set access_file $out/reports/6_kit_eco_respace_access_nets.txt
  if {![eco_detailed_route $out/reports/6_kit_eco_respace_route_drc.rpt $access_file $touched]} {
    error "kit_eco: the respace route stopped on a pin without an access point"
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set markers [route_markers $out/reports/6_kit_eco_respace_route_drc.rpt]
  note "respace pass: router markers: $markers"
  if {$markers} {
    error "kit_eco: the respace route left $markers markers"
  }
  if {![design_is_routed]} {
    error "kit_eco: nets are left unrouted after the respace pass"
  }
  set changed {}
  dict for {name shapes} $held {
    set wire [[$block_db findNet $name] getWire]
    if {$wire eq "NULL" || [wire_shapes $wire] ne $shapes} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    error "kit_eco: the respace route changed the wires of [join $changed {, }]"
  }
  note "respace pass: wires of the [dict size $held] nets with a non-default rule unchanged"
  check_placement -verbose
  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog $out/6_final.v
  extract_parasitics -ext_model_file $updated_rules
  write_spef $out/6_final.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $out/6_final.spef
  }
  note "after the respace pass: [slack_line]"
  close $report
  write_reports
  exit 0
}

# HOLD PASS ON EXTRACTED TIMING
# Hold repair in the main pass times the nets that it did not touch on their signed-off wires
# and the new ones on placement estimates, and the top's first ECO then came out of its route
# with six endpoints short of hold at FF on extracted wires, the output FIFO's data registers of
# the merge at -4.2 to -0.3 ps, after repair had left every endpoint at 8.2 ps or more. A block
# that sets eco_hold_pass has the stage stop with status 5 while the extracted hold slack at FF
# is under the margin, and make then runs this pass, a session of its own on the written outputs
# (KIT_ECO_PASS=hold). Each endpoint short of the margin gets delay buffers ahead of its pin, as
# many as its shortfall needs at about 12 ps each where its setup slack at SS leaves about 45 ps
# each, with the other cells locked; only the new and split nets are routed again.
if {$pass eq "hold"} {
  note "hold pass on extracted timing, before: [slack_line]"
  set block_db [ord::get_db_block]
  # Path objects do not outlive the next timing query, so the endpoints are named first. All of
  # them: with the first 200 only, the top of the clean run of 96c4823 went from -16.6 ps (tns
  # -1135.2 ps) at FF to -17.9 ps (tns -132.0 ps) on endpoints that the pass had not reached.
  set short {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $hold_margin -sort_by_slack] {
    lappend short [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  set fixes {}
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
    lappend fixes [list [get_full_name $pin] $count $slack]
  }
  remove_fillers
  global_route -start_incremental
  set places_before [cell_places]
  set pins_before [net_pins]
  set added 0
  foreach fix $fixes {
    lassign $fix pin_name count slack
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin_name] \
        -buffer_name kit_eco_hold_$added -net_name kit_eco_hold_net_$added
      incr added
    }
    note [format "  %-48s %6.1f ps, %d buffers" $pin_name $slack $count]
  }
  note "hold pass: $added buffers on [llength $fixes] endpoints"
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
  set touched {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend touched $name
    }
  }
  # Nets on which an earlier run of this pass met a pin without an access point (DRT-1231) are
  # routed again from the start as well (flow/lib/eco_route.tcl); the pass stops with status 3 on
  # such a pin, and make runs it again. In the clean run of 96c4823 the top's hold pass stopped
  # so, on u_merge/g_bank[5].g_entry[1].stored[64]_reg/SI, a net that the pass had not touched.
  set access_file $out/reports/6_kit_eco_hold_access_nets.txt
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
  note "hold pass: nets routed again: [llength $touched]"
  global_route -end_incremental -congestion_report_file $out/reports/6_kit_eco_hold_congestion.rpt
  if {![eco_detailed_route $out/reports/6_kit_eco_hold_route_drc.rpt $access_file $touched]} {
    close $report
    puts "kit_eco: nets written to $access_file, run the hold pass again"
    exit 3
  }
  note "hold pass: router markers: [route_markers $out/reports/6_kit_eco_hold_route_drc.rpt]"
  if {![design_is_routed]} {
    error "kit_eco: nets are left unrouted after the hold pass"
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
  extract_parasitics -ext_model_file $updated_rules
  write_spef $out/6_final.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $out/6_final.spef
  }
  note "after the hold pass: [slack_line]"
  close $report
  write_reports
  # The pass's own route can move other endpoints (the router also moves neighbouring wires,
  # clock wires among them), so status 5 asks make for another pass while hold at FF is under 0.
  exit [expr {[lindex [corner_slack FF min] 0] < 0.0 ? 5 : 0}]
}
note "kit-update ECO of $start/6_final.odb, functional mode, extraction rules $updated_rules"
set banned [kit_update_banned]
set banned_cells [get_lib_cells [lmap name $banned {string cat */ $name}]]
note "banned instances before: [banned_line $banned]"
note "before: [slack_line]"

# STARTING POINT
# Each cell's master and place, macros included, and each net's pins (cell_places and net_pins
# above), to find what the ECO changed.
set block_db [ord::get_db_block]
set cells_before [dict get [cell_summary] cells]
set places_before [cell_places]
set pins_before [net_pins]

# The incremental route starts ahead of every edit, so that it sees each net that changes.
remove_fillers
global_route -start_incremental

# CLOCK BALANCE
# A block whose registers are clocked after the insertion of hardened blocks (one that sets
# eco_balance_groups) follows the blocks' new views. Its shared clock cells are made later by what
# the middle of the views' shortest and longest clock tree paths at SS gained over the views that
# the block was built with. Each group of cells is tried one Vt slower, which keeps footprints and
# wires, and the group whose step at the reference cells' outputs comes nearest is kept.
proc view_insertion {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set paths {}
  foreach side {min max} {
    set pattern [format {%s_clock_tree_path.*?cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      error "kit_eco: no ${side}_clock_tree_path in $file"
    }
    lappend paths $value
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}
proc mean_arrival {cells} {
  set arrivals {}
  foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
if {[info exists eco_balance_groups]} {
  set insertion_before [view_insertion [string map {CORNER SS} $eco_balance_view_before]]
  set insertion_after [view_insertion [string map {CORNER SS} [lindex $extra_libs 0]]]
  set shift [expr {$insertion_after - $insertion_before}]
  set reference [get_cells $eco_balance_reference]
  set start_arrival [mean_arrival $reference]
  note [format "bank insertion at SS %.1f ps in the views built with, %.1f ps now, %+.1f ps" \
    $insertion_before $insertion_after $shift]
  set slower {SL L L R}
  set best ""
  set best_miss [expr {abs($shift)}]
  foreach group $eco_balance_groups {
    set insts {}
    foreach cell [get_cells -quiet $group] {
      set inst [sta::sta_to_db_inst $cell]
      if {[regexp {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName]]} {
        lappend insts $inst
      }
    }
    if {![llength $insts]} {
      continue
    }
    foreach inst $insts {
      set name [[$inst getMaster] getName]
      regexp {^(.*)_(SL|L)$} $name -> function vt
      $inst swapMaster [[ord::get_db] findMaster ${function}_[dict get $slower $vt]]
    }
    set step [expr {[mean_arrival $reference] - $start_arrival}]
    foreach inst $insts {
      set name [[$inst getMaster] getName]
      regexp {^(.*)_(L|R)$} $name -> function vt
      $inst swapMaster [[ord::get_db] findMaster ${function}_[dict get {L SL R L} $vt]]
    }
    note [format "  %s, %d cells one Vt slower: %+.1f ps" $group [llength $insts] $step]
    if {abs($shift - $step) < $best_miss} {
      set best [list $group $insts $step]
      set best_miss [expr {abs($shift - $step)}]
    }
  }
  if {$best eq ""} {
    note "clock cells left as they are"
  } else {
    lassign $best group insts step
    foreach inst $insts {
      set name [[$inst getMaster] getName]
      regexp {^(.*)_(SL|L)$} $name -> function vt
      $inst swapMaster [[ord::get_db] findMaster ${function}_[dict get $slower $vt]]
    }
    note [format "clock cells %s one Vt slower, %+.1f ps at the reference, %.1f ps from the banks' shift" \
      $group [expr {[mean_arrival $reference] - $start_arrival}] $best_miss]
  }
}

# SWAPS
# A banned cell takes an allowed master of its function with the same pin names: the same cell
# in LVT, which has its footprint, else the next SLVT drive up, else the same cell in RVT.
proc pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}
proc allowed_twin {name banned} {
  regexp {^(.*)x([0-9p]+(?:f|DC)?)_ASAP7_75t_(R|L|SL)$} $name -> family drive vt
  set candidates [list ${family}x${drive}_ASAP7_75t_L]
  set stronger {}
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_SL] {
    if {[regexp {^(.*)x([0-9p]+(?:f|DC)?)_ASAP7_75t_SL$} [get_name $cell] -> other_family other]
        && $other_family eq $family && [drive_strength $other] > [drive_strength $drive]} {
      lappend stronger [list [drive_strength $other] [get_name $cell]]
    }
  }
  foreach entry [lsort -real -index 0 -unique $stronger] {
    lappend candidates [lindex $entry 1]
  }
  lappend candidates ${family}x${drive}_ASAP7_75t_R
  set pins [pin_names [[ord::get_db] findMaster $name]]
  foreach candidate $candidates {
    set master [[ord::get_db] findMaster $candidate]
    if {$candidate ni $banned && $master ne "NULL" && [pin_names $master] eq $pins} {
      return $master
    }
  }
  return NULL
}

# AOI and OAI cells with more than four inputs have no allowed master in any Vt. AOI221 is
# !(A1 A2 + B1 B2 + C) and AOI211 is !(A1 A2 + B + C), so AOI211 with an AND2 of B1 and B2 on
# B gives the same output for all 32 input values (checked on the Liberty functions). Both new
# cells take the old one's Vt, LVT for an SLVT one, where AND2x2 is banned.
proc split_aoi221 {inst index} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set name [$inst getName]
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt
  set vt [string map {SL L} $vt]
  set prefix [regsub {[^/]*$} $name {}]
  set nets [dict create]
  foreach pin {A1 A2 B1 B2 C Y} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst

  set and_gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_$vt] ${prefix}kit_eco_and$index]
  set aoi [odb::dbInst_create $block [$db findMaster AOI211x1_ASAP7_75t_$vt] ${prefix}kit_eco_aoi$index]
  set middle [odb::dbNet_create $block ${prefix}kit_eco_net$index]
  [$and_gate findITerm A] connect [dict get $nets B1]
  [$and_gate findITerm B] connect [dict get $nets B2]
  [$and_gate findITerm Y] connect $middle
  foreach pin {A1 A2 C Y} {
    [$aoi findITerm $pin] connect [dict get $nets $pin]
  }
  [$aoi findITerm B] connect $middle
  foreach gate [list $and_gate $aoi] {
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
  }
  return "[$and_gate getName] [$aoi getName]"
}

set swapped 0
set split 0
foreach inst [$block_db getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $banned} {
    continue
  }
  if {[regexp {^AOI221x} $name]} {
    set inst_name [$inst getName]
    set gates [split_aoi221 $inst $split]
    note "  $inst_name $name split into $gates"
    incr split
    continue
  }
  set master [allowed_twin $name $banned]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "kit_eco: no allowed master for [$inst getName] ($name)"
  }
  note "  [$inst getName] $name to [$master getName]"
  incr swapped
}
note "banned cells swapped: $swapped, split: $split"

# PARASITICS FOR REPAIR
# Edits through odb leave the estimator's state stale, and repair then stops (EST-0104), so every
# net is estimated from placement and the existing ones are read from the SPEF again. The nets of
# a split cell keep their SPEF wires, whose ends at the old cell's pins are dropped with warnings
# (STA-1648, STA-1650), until they are routed again. The estimate follows the incremental route's
# start: the other way round, repair builds new nets from the stored guides and stops on a net
# that they do not join (RSZ-0074).
estimate_parasitics -placement
foreach corner [sta::scenes] {
  read_spef -corner $corner $start_spef
}

# REPAIR
# As in the flow: slew and capacitance inside the limits by the flow's margins with the scan
# ports free, setup in Vt steps, and hold with the kit's delay cells, scan paths included. The
# banned cells stay out of every step.
set test_ports [get_ports -quiet {scan_en test_mode}]
set count [llength [$block_db getInsts]]
allow_vt {RVT}
set_dont_use $banned_cells
unset_case_analysis $test_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 $test_ports
note "repair_design: [expr {[llength [$block_db getInsts]] - $count}] cells added"

# Buffers stay in: taking one out merges the global routes of its two nets, and the routes read
# back from the database do not reach every pin (GRT-0703).
foreach step {{RVT} {RVT LVT} {RVT LVT SLVT}} {
  allow_vt $step
  set_dont_use $banned_cells
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 8 -skip_buffer_removal
}

allow_vt {RVT}
set_dont_use $banned_cells
set delay_cells [get_lib_cells */HB*_ASAP7_75t_R]
unset_dont_use $delay_cells
unset_case_analysis $test_ports
set count [llength [$block_db getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_case_analysis 0 $test_ports
set_dont_use $delay_cells
note "hold repair: [expr {[llength [$block_db getInsts]] - $count}] cells added"

# A block that sets eco_setup_after_hold repairs setup once more after hold, by sizing and Vt
# alone, since on the top the hold pass left the crossbar's lines into the banks short of setup.
if {[info exists eco_setup_after_hold]} {
  note "after hold repair: [slack_line]"
  foreach step {{RVT} {RVT LVT} {RVT LVT SLVT}} {
    allow_vt $step
    set_dont_use $banned_cells
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 8 -skip_buffer_removal \
      -skip_buffering -skip_gate_cloning
  }
}
note "after repair, new nets estimated: [slack_line]"

# RESIZED CELLS IN PLACE
# Every cell of the signed-off database keeps its place, resized ones included, so that the frozen
# placement holds and the ECO moves nothing that it did not add. The legalizer would shift a
# resized cell whose new size overlaps a neighbour or leaves less than the placement padding (one
# site each side, as the flow places) beside one; on the top of 3516edf it moved two such cells.
# Such a cell takes its old size back, one Vt faster where the kit allows it, and keeps its place.
proc padded_box {inst pad} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]]
}
proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc faster_vt_master {name banned} {
  set faster [dict get {R L L SL SL {}} [regsub {.*_} $name {}]]
  if {$faster eq ""} {
    return ""
  }
  set twin [regsub {_(R|L|SL)$} $name "_$faster"]
  if {[lsearch -exact $banned $twin] >= 0 || [[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}
set site [[[lindex [$block_db getRows] 0] getSite] getWidth]
set core [$block_db getCoreArea]
set resized_now {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name]
      && [lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized_now $inst
  }
}
if {[llength $resized_now]} {
  # The other cells of the signed-off database, each with its padded box, by row.
  set row_height [[[lindex [$block_db getRows] 0] getSite] getHeight]
  set by_row [dict create]
  foreach inst [$block_db getInsts] {
    if {![dict exists $places_before [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [padded_box $inst [expr {[$inst isBlock] ? 0 : $site}]]
    set last [expr {([lindex $box 3] - 1) / $row_height}]
    for {set row [expr {[lindex $box 1] / $row_height}]} {$row <= $last} {incr row} {
      dict lappend by_row $row [list $inst $box]
    }
  }
  foreach inst $resized_now {
    set name [$inst getName]
    set box [padded_box $inst $site]
    set fits [expr {[lindex $box 0] + $site >= [$core xMin] && [lindex $box 2] - $site <= [$core xMax]}]
    set row [expr {[lindex $box 1] / $row_height}]
    foreach entry [expr {[dict exists $by_row $row] ? [dict get $by_row $row] : {}}] {
      lassign $entry other other_box
      if {$other ne $inst && [boxes_overlap $box $other_box]} {
        set fits 0
        break
      }
    }
    if {$fits} {
      continue
    }
    set was [lindex [dict get $places_before $name] 0]
    set now [[$inst getMaster] getName]
    set twin [faster_vt_master $was $banned]
    set master [expr {$twin ne "" ? $twin : $was}]
    $inst swapMaster [[ord::get_db] findMaster $master]
    note "  $name $now does not fit in place: $master instead"
  }
  note "after keeping resized cells in place: [slack_line]"
}

# PLACEMENT
# Every cell of the signed-off database is locked while the new ones are legalized, so that only
# those move.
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

# CHANGES
set places_after [cell_places]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    lappend added $name
    continue
  }
  set was [dict get $places_before $name]
  if {[lindex $was 0] ne [lindex $place 0]} {
    lappend resized $name
  }
  if {[lrange $was 1 end] ne [lrange $place 1 end]} {
    lappend moved $name
  }
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    lappend removed $name
  }
}
set changed [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
set limit [expr {int($eco_max_changed * $cells_before)}]
note [format "changes: %d added, %d removed, %d resized, %d moved, %d in all (%.2f%% of %d cells, limit %d)" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] $changed \
  [expr {100.0 * $changed / $cells_before}] $cells_before $limit]
foreach {label names} [list removed $removed moved $moved resized $resized] {
  foreach name $names {
    note "  $label $name"
  }
}
if {$changed > $limit} {
  error "kit_eco: $changed changes, over the limit of $limit"
}

# Every net whose pins changed is routed again, and so is every net on a resized or moved cell.
# A cell that kept its place and only changed Vt keeps its layout's pin shapes, and its nets keep
# their wires.
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
foreach name [concat $resized $moved] {
  set masters [list [lindex [dict get $places_before $name] 0] [lindex [dict get $places_after $name] 0]]
  if {$name ni $moved && [llength [lsort -unique [lmap master $masters {regsub {_(R|L|SL)$} $master {}}]]] == 1} {
    continue
  }
  foreach iterm [[$block_db findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]
note "nets routed again: [llength $touched]"

# ROUTING
# Nets on which an earlier run of this stage met a pin without an access point are routed again
# from the start as well (see below).
set access_file $out/reports/6_kit_eco_access_nets.txt
if {[file exists $access_file]} {
  set handle [open $access_file]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name ne "" && [$block_db findNet $name] ne "NULL"} {
      lappend touched $name
      note "  net $name routed again, as it stopped an earlier route"
    }
  }
  close $handle
  set touched [lsort -unique $touched]
}
foreach name $touched {
  set net [$block_db findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# As in the global-route stage, an overrun inside the incremental router (GRT-0228) is followed by
# a route of the whole design.
if {[catch {global_route -end_incremental -congestion_report_file $out/reports/6_kit_eco_congestion.rpt} message]} {
  note "incremental route stopped ($message), routing again from the start"
  global_route -congestion_report_file $out/reports/6_kit_eco_congestion.rpt
}

# The router can stop on a pin without an access point on a net that the ECO left alone
# (DRT-1231). The net is written down and the stage stops with status 3, and its next run destroys
# that net's wire with the others before its first route. A second detailed route in the same
# session started from the first one's partial routes: on the top it found 11,818 markers after
# its first pass, where the first route had 1,310 at 90%.
proc pin_net {block pin} {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out/reports/6_kit_eco_route_drc.rpt -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set nets {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set net [pin_net $block_db $pin]
    if {$net ne "NULL" && [$net getName] ni $touched} {
      lappend nets [$net getName]
      note "route stopped at $pin, net [$net getName] to be routed again"
    }
  }
  if {![llength $nets]} {
    error "kit_eco: detailed route failed: $message"
  }
  set handle [open $access_file a]
  puts $handle [join [lsort -unique $nets] \n]
  close $handle
  close $report
  puts "kit_eco: nets written to $access_file, run the stage again"
  exit 3
}
note "nets routed again, with those that stopped the router: [llength $touched]"
if {![design_is_routed]} {
  error "kit_eco: nets are left unrouted"
}
note "router markers: [route_markers $out/reports/6_kit_eco_route_drc.rpt]"

# FILL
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

# NAMES
# Verilog keeps nets and instances in one name space, so a net named like an instance is renamed.
foreach net [$block_db getNets] {
  set name [$net getName]
  if {[$block_db findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "kit_eco: net $name renamed ${name}_net"
  }
}

# OUTPUTS
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_sdc -no_timestamp $out/6_final.sdc
extract_parasitics -ext_model_file $updated_rules
write_spef $out/6_final.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $out/6_final.spef
}
note "after: [slack_line]"
note "banned instances after: [banned_line $banned]"
close $report
write_reports

if {[info exists eco_vt_rounds] && [lindex [corner_slack SS max] 0] < $setup_margin} {
  puts "kit_eco: setup short of the margin on extracted timing, the Vt pass follows"
  exit 4
}
exit [hold_pass_status]
