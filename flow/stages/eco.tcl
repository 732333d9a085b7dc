set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/$block/clock.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set out [build_dir]
set_thread_count $::env(NUM_THREADS)

# TIMING ECO ON THE FINAL DATABASE
# Run after finish, on its database and extracted parasitics, and written back over the final
# database, DEF, netlist, SDC and SPEF. The edits, all found on extracted timing:
# - Where a setup-failing row input shares its hold buffer chain with the skid register, the main
#   register's mux input moves up the chain as far as its own hold margin allows.
# - Hold buffers come out of a setup-failing path where every endpoint behind them keeps its hold
#   margin at both corners. Repair puts them in on estimated wires, where a row input needed
#   about twice the fast corner's hold that extraction shows, and each costs about three times its
#   fast-corner delay at the slow corner.
# - An endpoint short of hold at either corner gets buffers ahead of its pin.
# - repair_design mends the slew and capacitance limits on the extracted wires (the first top's
#   sign-off run found 15 pins over the 320 ps slew limit at SS, all in the crossbar).
# Then the changed nets are routed again, the rows refilled and the design extracted again.
load_stage 6_final {SS FF}
set ::clock_tree_built 1
read_constraints [sdc_files func]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left 1 -right 1
foreach corner [sta::scenes] {
  read_spef -corner $corner $out/6_final.spef
}
set report [open $out/reports/6_eco.rpt w]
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
note "before: [eco_slack_line]"

# SETUP-FAILING PATHS
# Endpoints are taken within the setup margin at SS, because sign-off times the row inputs about
# 2 ps worse than this session does. Path objects do not outlive the next timing query, so each
# path is kept as its slack and its pin names from the start on.
set failing {}
foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack] {
  set names {}
  foreach pin [lreverse [[$path_end path] pins]] {
    lappend names [get_full_name $pin]
  }
  lappend failing [list [get_property $path_end slack] $names]
}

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

set moves {}
set moved_loads {}
set kept {}
foreach entry $failing {
  lassign $entry slack names
  set links {}
  set load {}
  set previous {}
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
  if {![llength $rooms]} {
    continue
  }
  foreach target $links {
    # A move that bypasses a port buffer alone leaves a hold buffer to drive the port buffer's long
    # wire, which costs more setup than it saves.
    set bypassed_links [lrange $links [lsearch $links $target] end]
    if {[lsearch -regexp $bypassed_links {^(eco_)?hold}] < 0} {
      break
    }
    set least 1e9
    foreach room $rooms {
      lassign $room hold arrival
      set bypassed [expr {[dict get $arrival $load] - [dict get $arrival $target/A]}]
      set least [expr {min($least, $hold - $bypassed)}]
    }
    if {$least >= $hold_margin} {
      lappend moves [list $load $target]
      lappend moved_loads $load
      lappend kept {*}$links
      note [format "  %-40s setup %6.1f ps, to the input of %s, %d buffers bypassed, hold %.1f ps left" \
        $load $slack $target [llength $bypassed_links] $least]
      break
    }
  }
}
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

set removals {}
set chains {}
foreach entry $failing {
  lassign $entry slack names
  set moved 0
  foreach load $moved_loads {
    if {$load in $names} {
      set moved 1
    }
  }
  if {$slack >= 0 || $moved} {
    continue
  }
  set chain {}
  foreach name $names {
    if {[regexp {^(hold\d+)/Y$} $name -> inst_name]} {
      lappend chain $inst_name
    }
  }
  lappend chains $chain
}
set endpoint_count [llength $chains]
foreach chain $chains {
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
  foreach link $links limit $after {
    lassign $link name a y
    set delay [pin_delay_min $a $y]
    if {$limit - $taken - $delay >= $hold_margin} {
      set taken [expr {$taken + $delay}]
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

# EDITS
# The timing above is done before any edit. Fillers come out, the buffers are taken out through
# the database (the loads of each buffer's output move to its input net), and the hold buffers go
# in by insert_buffer with explicit names. Every net whose pins change is routed again, found by
# comparing each net's pins before and after the edits.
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
remove_fillers
global_route -start_incremental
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
set before_design [llength [$block_db getInsts]]
# Repair keeps to RVT without the barred cells, as in the earlier stages. The extracted wires leave
# no room under the 320 ps slew limit at SS, where a buffer that repair sized to the limit itself
# failed sign-off, so repair aims 10% inside the slew and capacitance limits.
allow_vt {RVT}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
note "repair_design: [expr {[llength [$block_db getInsts]] - $before_design}] cells added"
detailed_placement
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
note "nets routed again: [llength [lsort -unique $touched]]"
check_placement -verbose

# ROUTING
foreach name [lsort -unique $touched] {
  set net [$block_db findNet $name]
  if {$net ne "NULL"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
# As in the global-route stage, an overrun inside the incremental router (GRT-0228) is followed by
# a route of the whole design.
if {[catch {global_route -end_incremental -congestion_report_file $out/reports/6_eco_congestion.rpt} message]} {
  note "incremental route stopped ($message), routing again from the start"
  global_route -congestion_report_file $out/reports/6_eco_congestion.rpt
}
detailed_route -output_drc $out/reports/6_eco_route_drc.rpt -verbose 1
set markers [route_markers $out/reports/6_eco_route_drc.rpt]
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
note "router markers after the ECO: $markers"

# FILL AND OUTPUTS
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
note "after: [eco_slack_line]"
note "hold buffers on the row inputs after the ECO: [row_hold_buffers]"
close $report

write_summary $out/reports/6_eco_summary.rpt 6_eco
write_corner_slack $out/reports/6_eco_summary.rpt
write_clock_report $out/reports/6_eco_clock.rpt $clock_insertion_ps $clock_skew_ps
write_timing $out/reports/6_eco_timing.rpt 20
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/reports/6_eco_hold.rpt
