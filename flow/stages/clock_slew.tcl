set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/$block/clock.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set out [build_dir]
set_thread_count $::env(NUM_THREADS)

# CLOCK SLEW AT TT ON THE EXTRACTED TREE
# After the leaf trim, on the final database and its extraction. Sign-off holds the clock slew at
# the register clock pins to 60 ps at TT, and the kit update's wire capacitance adds up to about
# 8% (leaf_trim.tcl), so a register clock pin may reach at most 60 / 1.08 ps at TT here. The tree
# stage sizes a leaf by its mean arrival on placement estimates; a leaf whose cluster holds one
# register far from the rest can then be too weak for that register's wire. On the power-up run's
# top, u_ingress1/main_cfg_reg stood 58 um from its BUFx5 leaf, which the leaf sizing had taken
# down for its five near registers, and read 61.6 ps at TT on the flow's extraction and on
# sign-off's (runs/power_up_run.rst).
# Each leaf driver with a register over the limit takes the next larger drive of its own kind and
# Vt until all its registers are within it less route_allowance, timed on the same extraction (the
# nets keep their names and wires until they are routed again). On the power-up run's top the
# new route of a resized leaf read 0.8 ps more than the timing before it (55.3 to 56.1 ps at TT). The new sizes are legalized with every other cell locked, and the nets on
# their pins are routed again incrementally, with the retry of flow/lib/eco_route.tcl (status 3
# asks the Makefile to run the stage again). Outputs are written before the extraction, which
# then writes the SPEF; a stage that finds no pin over the limit writes nothing.
set slew_limit [expr {60.0 / 1.08}]
set route_allowance 2.0
set ladders {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  CKINVDC {CKINVDCx5p33 CKINVDCx6p67 CKINVDCx8 CKINVDCx9p33 CKINVDCx10 CKINVDCx11 CKINVDCx12 CKINVDCx14 CKINVDCx16 CKINVDCx20}
}

load_stage 6_final {SS TT FF}
set ::clock_tree_built 1
read_constraints [sdc_files func]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left 1 -right 1
foreach corner [sta::scenes] {
  read_spef -corner $corner $out/6_final.spef
}
set report [open $out/reports/6_clock_slew.rpt w]
proc note {text} {
  puts "clock_slew: $text"
  puts $::report $text
}
proc slack_line {} {
  set parts {}
  foreach scene [sta::scenes] {
    foreach {check path_delay} {setup max hold min} {
      lassign [corner_slack $scene $path_delay] worst total
      lappend parts [format "%s %s %.1f ps" $check $scene $worst]
    }
  }
  return [join $parts ", "]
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

proc changed_nets {pins_before} {
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# The clock pins of the registers and clock gates. A hardened block's clock pin is not a register's
# (sign-off judges its slew against the block's own Liberty limit).
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The registers of each leaf driver, and the drivers with a register over the limit.
set block_db [ord::get_db_block]
set leaves [dict create]
set worst_before 0.0
foreach pin [register_clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  dict lappend leaves [[$driver getInst] getName] $pin
  set worst_before [expr {max($worst_before, [clock_pin_slew [list $pin] TT])}]
}
set over {}
dict for {name pins} $leaves {
  set worst [clock_pin_slew $pins TT]
  if {$worst > $slew_limit} {
    lappend over [list $name $worst]
  }
}
note [format "limit %.1f ps at TT; worst register clock pin %.1f ps; leaf drivers over the limit: %d" \
  $slew_limit $worst_before [llength $over]]
if {![llength $over]} {
  close $report
  exit 0
}
note "before: [slack_line]"

# SIZES
remove_fillers
global_route -start_incremental
set pins_before [net_pins]
set resized {}
foreach entry $over {
  lassign $entry name worst
  set inst [$block_db findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+)(x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> kind drive vt] || ![dict exists $ladders $kind]} {
    error "clock_slew: $name ($master) drives a register over the limit and has no larger size here"
  }
  set ladder [dict get $ladders $kind]
  set at [lsearch -exact $ladder $kind$drive]
  set pins [dict get $leaves $name]
  set chosen ""
  foreach size [lrange $ladder [expr {$at + 1}] end] {
    replace_cell $name ${size}_ASAP7_75t_$vt
    set after [clock_pin_slew $pins TT]
    if {$after <= $slew_limit - $route_allowance} {
      set chosen ${size}_ASAP7_75t_$vt
      break
    }
  }
  if {$chosen eq ""} {
    error [format "clock_slew: %s still drives a register at %.1f ps at its largest size" $name $after]
  }
  lappend resized $inst
  note [format "  %-44s %-22s -> %-22s %.1f -> %.1f ps at TT" $name $master $chosen $worst $after]
}
note "after the sizes, on the same extraction: [slack_line]"

# LEGALIZATION AND ROUTE
set locked {}
foreach inst [$block_db getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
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
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $touched} {
      lappend touched [$net getName]
    }
  }
}
set access_file $out/reports/6_clock_slew_access_nets.txt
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
note "nets routed again: [join [lsort $touched] {, }]"
global_route -end_incremental -congestion_report_file $out/reports/6_clock_slew_congestion.rpt
if {![eco_detailed_route $out/reports/6_clock_slew_route_drc.rpt $access_file $touched]} {
  close $report
  puts "clock_slew: nets written to $access_file, run the stage again"
  exit 3
}
note "router markers: [route_markers $out/reports/6_clock_slew_route_drc.rpt]"
if {![design_is_routed]} {
  error "clock_slew: nets are left unrouted"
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
set worst_after 0.0
foreach pin [register_clock_pins] {
  set worst_after [expr {max($worst_after, [clock_pin_slew [list $pin] TT])}]
}
note [format "after the route, on the new extraction: worst register clock pin %.1f ps at TT" $worst_after]
note "after the route: [slack_line]"
write_summary $out/reports/6_clock_slew_summary.rpt 6_clock_slew
write_corner_slack $out/reports/6_clock_slew_summary.rpt
write_clock_report $out/reports/6_final_clock.rpt $clock_insertion_ps $clock_skew_ps
close $report
if {$worst_after > $slew_limit} {
  error [format "clock_slew: a register clock pin reads %.1f ps at TT after the route" $worst_after]
}
