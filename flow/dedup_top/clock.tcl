# CLOCK TREE
# clk_core has a trunk and H-tree of its own, placed by script, with the tree builder making only
# the local trees below its taps. clk_fabric has a stock tree at the east end.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_repeater INVx13_ASAP7_75t_SL
set clock_pin_buffer BUFx16f_ASAP7_75t_SL
set clock_tap_inverter INVx8_ASAP7_75t_SL
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_hung_macros {}
set clock_max_span 90.0       ;# um between trunk and H-tree repeaters
set spine_tree_offset 8.0     ;# um from the bank H-tree's axis to the spine tree's
# The banks' registers sit 14.7 ps (late, derated) below their latest on flat timing of the top
# placed over the routed bank of 50df869. The bank's views written at the top's clock slew
# (65 ps) give a longest path 12.8 ps longer than those written at an ideal slew, at which the
# top aimed with no offset and met the banks' median within 4 ps.
set spine_bank_offset_ps 14.0
set clock_pin_load 20.0       ;# fF on a bank clock pin above which it gets its own buffer
set clock_pin_skew_ps 25      ;# between the eight bank clock pins
set clock_insertion_ps 595    ;# to every sink, the banks' own insertion included
set clock_gate_buffer BUFx2_ASAP7_75t_L
set clock_gate_tolerance_ps 10
set clock_leaf_tolerance_ps 10   ;# leaves this far before the 90th percentile get a stage more
set clock_second_tolerance_ps 10 ;# the same once the drives are set
set clock_leaf_sizes {
  BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}
set clock_size_tolerance_ps 3   ;# leaves this far from the target take a drive step
set clock_size_percentile 0.9   ;# of the leaves' mean arrivals, the target of the drive steps
# After the route, leaves this far before the median of the leaves' mean arrivals take a slower
# Vt, and clock gates whose registers are this far after it a faster one, where the slack at their
# registers stays at the margin (flow/stages/leaf_trim.tcl).
set clock_trim_tolerance_ps 10
set clock_trim_late_tolerance_ps 10
set clock_trim_percentile 0.5
set clock_trim_margin_ps 8
set clock_skew_ps 100

# One clock buffer or inverter at (x, y) um, driven by net input. Returns the net it drives, and
# counts the inversions from the clock pin to that net. A held net is kept from repair and gets
# the non-default rule.
proc clock_buffer {name master x y input {held 1}} {
  global clock_inversions
  set block_db [ord::get_db_block]
  set dbu [$block_db getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block_db [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block_db $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  if {$held} {
    lappend ::clock_held_nets $output
  }
  set inversions [expr {[dict exists $clock_inversions $input] ? [dict get $clock_inversions $input] : 0}]
  dict set clock_inversions $output [expr {$inversions + [string match INV* $master]}]
  return $output
}

# Inverters along a Manhattan path of points, the first at its start and the others equally
# spaced no more than clock_max_span apart, in an even count if even is set. Returns the net that
# reaches the end of the path.
proc clock_path {name input points {even 0}} {
  global clock_max_span clock_repeater
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil($length / $clock_max_span)))}]
  if {$even && $count % 2} {
    incr count
  }
  set step [expr {$length / $count}]
  set net $input
  for {set i 0} {$i < $count} {incr i} {
    set distance [expr {$i * $step}]
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance <= $leg} {
        set fraction [expr {$leg > 0 ? $distance / $leg : 0.0}]
        set x [expr {$x0 + $fraction * ($x1 - $x0)}]
        set y [expr {$y0 + $fraction * ($y1 - $y0)}]
        break
      }
      set distance [expr {$distance - $leg}]
    }
    set net [clock_buffer ${name}_$i $clock_repeater $x $y $net]
  }
  return $net
}

proc middle_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

# Delay buffers after the driver of each net in knobs (a dict of net and register clock pins)
# until the middle of the pins' arrivals reaches target. The first round adds at most one buffer
# to each net to see its step, every later round as many as the shortfall needs at that step,
# or with short set only as many as keep it short of the target, and the design is timed once a
# round, which is what takes the time. Returns the buffers added.
proc add_delay {knobs target {short 0}} {
  global clock_delay_buffer
  set block_db [ord::get_db_block]
  set dbu [$block_db getDbUnitsPerMicron]
  set middle [dict create]
  set step [dict create]
  set added [dict create]
  dict for {net pins} $knobs {
    dict set middle $net [middle_arrival $pins]
    dict set step $net [expr {$short ? 30.0 : 20.0}]
    dict set added $net 0
  }
  set buffers [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set inserted [dict create]
    dict for {net pins} $knobs {
      set shortfall [expr {$target - [dict get $middle $net]}]
      set count [expr {$short ? int(floor($shortfall / [dict get $step $net])) : round($shortfall / [dict get $step $net])}]
      if {$round == 0} {
        set count [expr {min($count, 1)}]
      }
      set driver [[$block_db findNet $net] getFirstOutput]
      lassign [[$driver getInst] getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        set index [dict get $added $net]
        set buffer [insert_buffer -buffer_cell $clock_delay_buffer -net $net \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name ${net}_delay_$index -net_name ${net}_delay_$index]
        [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
        dict lappend buffers $net [sta::sta_to_db_inst $buffer]
        dict incr added $net
      }
      if {$count > 0} {
        dict set inserted $net $count
      }
    }
    if {![dict size $inserted]} {
      break
    }
    estimate_parasitics -placement
    dict for {net pins} $knobs {
      set now [middle_arrival $pins]
      if {[dict exists $inserted $net]} {
        dict set step $net [expr {max(5.0, ($now - [dict get $middle $net]) / [dict get $inserted $net])}]
      }
      dict set middle $net $now
    }
  }

  # One buffer is 20 to 30 ps, so a group left more than half a step past the target is better
  # off without its last buffer, which comes out again: its loads go back to the net that drove it.
  set removed 0
  dict for {net pins} $knobs {
    if {$short || [dict get $added $net] == 0} {
      continue
    }
    if {[dict get $middle $net] - $target > [dict get $step $net] / 2.0} {
      set buffer [lindex [dict get $buffers $net] end]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      dict incr added $net -1
      incr removed
    }
  }
  if {$removed} {
    estimate_parasitics -placement
  }
  return $added
}

# BUILD
# Called by the tree stage once the placed design, its constraints and the wire estimates are
# loaded, at the slow corner.
proc build_clock_tree {} {
  global clock_buffers clock_root_buffer clock_pin_buffer clock_tap_inverter clock_pin_load
  global clock_pin_skew_ps clock_delay_buffer extra_libs
  global clock_held_nets clock_inversions spine_tree_offset clock_leaf_target_ps spine_bank_offset_ps
  set clock_held_nets {}
  set clock_inversions [dict create]
  set block_db [ord::get_db_block]
  set dbu [$block_db getDbUnitsPerMicron]
  set core_net [[$block_db findBTerm clk_core] getNet]

  # BANK CLOCK PINS
  # The banks are the block instances with a clk_core pin. Each column holds one bank of each row,
  # with both pins at the same x, facing each other across the spine.
  set bank_pins {}
  foreach inst [$block_db getInsts] {
    set iterm [$inst findITerm clk_core]
    if {[[$inst getMaster] isBlock] && $iterm ne "NULL" && [$iterm getNet] eq $core_net} {
      set box [$iterm getBBox]
      lappend bank_pins [list $iterm [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    }
  }
  if {[llength $bank_pins] != 8} {
    error "clock: expected 8 bank clock pins on clk_core, found [llength $bank_pins]"
  }
  set columns [dict create]
  foreach pin [lsort -real -index 1 $bank_pins] {
    dict lappend columns [format %.1f [lindex $pin 1]] $pin
  }
  if {[dict size $columns] != 4} {
    error "clock: the bank clock pins stand in [dict size $columns] columns, not 4"
  }
  set pin_ys {}
  foreach pin $bank_pins {
    lappend pin_ys [lindex $pin 2]
  }
  set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]
  set column_xs [dict keys $columns]
  set centre_x [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2.0}]
  puts [format "clock: spine axis at y %.2f um, H-tree centre at x %.2f um" $spine_y $centre_x]

  # CLOCK GATES
  # The tree builder moves each gate next to the registers that it clocks, by up to 50 um on the
  # earlier tops, and one gate given a tap by its placed spot ended 92 um from that tap. Each gate
  # is therefore placed at the middle of its registers first, and given the tap nearest that spot.
  set gate_columns [dict create]
  foreach inst [$block_db getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set box [[$load getInst] getBBox]
        lappend xs [expr {[$box xMin] + [$box getDX] / 2.0}]
        lappend ys [expr {[$box yMin] + [$box getDY] / 2.0}]
      }
    }
    if {![llength $xs]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$box getDX] / 2.0)}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$box getDY] / 2.0)}]
    $inst setLocation $x $y
  }

  # SPINE SINKS
  # Every other load of clk_core goes to a tap at the nearest column, with the clock gates on a tap
  # of their own. The gated flops see the gate's delay and a subtree more than the free flops, so
  # the two kinds are balanced as separate groups. Each group keeps the register clock pins that it
  # finally clocks, behind a gate too, so that its arrival can be measured once the tree is built.
  set tap_sinks [dict create]
  set tap_leaves [dict create]
  foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    set nearest 0
    for {set c 1} {$c < 4} {incr c} {
      if {abs($x - [lindex $column_xs $c]) < abs($x - [lindex $column_xs $nearest])} {
        set nearest $c
      }
    }
    set gated [string match ICG* [[$inst getMaster] getName]]
    set tap [expr {$gated ? "clock_tap_${nearest}_gated" : "clock_tap_${nearest}_free"}]
    if {$gated} {
      dict set gate_columns [$inst getName] $nearest
    }
    dict lappend tap_sinks $tap $iterm
    if {$gated} {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          dict lappend tap_leaves $tap "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    } else {
      dict lappend tap_leaves $tap "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }

  # TRUNK
  # clk_core enters on the south edge near the southwest corner. The trunk runs east along the
  # south margin, below the banks, and north up the channel between the two middle bank columns
  # to the spine's axis, so that the H-tree starts from the middle of the eight banks. It keeps
  # clear of the west edge, where the row pins stand at the M6 pitch along the whole spine and the
  # wide trunk broke the spacing rule against them.
  set core [$block_db getCoreArea]
  set root_box [[$block_db findBTerm clk_core] getBBox]
  set root_x [expr {[$root_box xCenter] / double($dbu)}]
  set start_y [expr {[$core yMin] / double($dbu) + 1.0}]
  set bank_edges {}
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < [expr {round($spine_y * $dbu)}]} {
      lappend bank_edges [list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]]
    }
  }
  set bank_edges [lsort -real -index 0 $bank_edges]
  if {[llength $bank_edges] != 4} {
    error "clock: expected 4 banks below the spine, found [llength $bank_edges]"
  }
  set channel_x [expr {([lindex $bank_edges 1 1] + [lindex $bank_edges 2 0]) / 2.0}]
  puts [format "clock: trunk up the channel at x %.2f um" $channel_x]
  set trunk [clock_path clock_trunk $core_net \
    [list $root_x $start_y $channel_x $start_y $channel_x $spine_y $centre_x $spine_y] 1]

  # H-TREE
  # From the centre to the middle of each half, on to each column on the spine's axis, and across
  # to the two bank pins of the column. Each branch has its own driver at the node it leaves, so
  # every bank pin sits behind the same cells and the same lengths of wire. The repeaters are
  # inverters, which are faster than buffers, in an even count on every path: an even trunk,
  # then three to the column node and one across to the bank. A bank view whose clock pin is
  # heavier than clock_pin_load (one written before the bank's own tree) gets a buffer beside each
  # pin, which keeps that load off the last wire.
  set pin_load [get_property [lindex [get_lib_pins */dedup_bank/clk_core] 0] capacitance]
  puts [format "clock: bank clock pin load %.1f fF" $pin_load]
  foreach half {0 1} {
    set half_columns [lrange $column_xs [expr {2 * $half}] [expr {2 * $half + 1}]]
    set half_x [expr {([lindex $half_columns 0] + [lindex $half_columns 1]) / 2.0}]
    set half_net [clock_path clock_half_$half $trunk [list $centre_x $spine_y $half_x $spine_y]]
    foreach column_x $half_columns {
      set c [lsearch $column_xs $column_x]
      set column_net [clock_path clock_column_$c $half_net [list $half_x $spine_y $column_x $spine_y]]
      foreach pin [dict get $columns $column_x] {
        lassign $pin iterm pin_x pin_y
        set bank [[$iterm getInst] getName]
        set side [expr {$pin_y < $spine_y ? 1 : -1}]
        set bank_net [clock_path clock_${bank}_cross $column_net [list $column_x $spine_y $column_x $pin_y]]
        if {$pin_load > $clock_pin_load} {
          set bank_net [clock_buffer clock_${bank}_pin $clock_pin_buffer $pin_x [expr {$pin_y + 2.5 * $side}] $bank_net]
        }
        if {[dict get $clock_inversions $bank_net] % 2} {
          error "clock: $bank sees an inverted clock"
        }
        $iterm disconnect
        $iterm connect $bank_net
      }
    }
  }

  # SPINE TREE
  # The spine's flops are clocked later than the bank pins, by the banks' own insertion. That
  # delay is put in once, in a chain shared by the whole spine at the centre, so that the derate
  # on it cancels between spine flops. From the chain a second H-tree with the same structure
  # runs along the axis to a tap per column and kind of sink.
  # Its nodes stand spine_tree_offset below the bank H-tree's, since both trees' inverters and
  # their wide nets on one spot overflowed global routing there (GRT-0273).
  set spine_tree_y [expr {$spine_y - $spine_tree_offset}]
  set spine_root [clock_buffer clock_spine $clock_delay_buffer $centre_x $spine_tree_y $trunk 0]
  set tap_nets {}
  foreach half {0 1} {
    set half_columns [lrange $column_xs [expr {2 * $half}] [expr {2 * $half + 1}]]
    set half_x [expr {([lindex $half_columns 0] + [lindex $half_columns 1]) / 2.0}]
    set half_net [clock_path clock_spine_half_$half $spine_root [list $centre_x $spine_tree_y $half_x $spine_tree_y]]
    foreach column_x $half_columns {
      set c [lsearch $column_xs $column_x]
      set column_net [clock_path clock_spine_column_$c $half_net [list $half_x $spine_tree_y $column_x $spine_tree_y]]
      foreach kind {free gated} {
        set tap clock_tap_${c}_$kind
        if {![dict exists $tap_sinks $tap]} {
          continue
        }
        set tap_net [clock_buffer $tap $clock_tap_inverter $column_x $spine_tree_y $column_net 0]
        if {[dict get $clock_inversions $tap_net] % 2} {
          error "clock: $tap sees an inverted clock"
        }
        foreach iterm [dict get $tap_sinks $tap] {
          $iterm disconnect
          $iterm connect $tap_net
        }
        lappend tap_nets $tap
      }
    }
  }
  global_connect

  # The trunk and H-tree are legalized with the rest, and neither repair nor the tree builder
  # may touch their nets.
  detailed_placement
  set held_names {}
  foreach net $clock_held_nets {
    lappend held_names [$net getName]
  }
  set_dont_touch [get_nets $held_names]

  # NON-DEFAULT RULE
  # Triple width and double spacing on the trunk and H-tree, which the router keeps on M6 and M7
  # with the other clock nets that drive no register. The kit forbids widths of an even multiple
  # of the minimum on these layers (M6.W.3, M7.W.3), which double width broke at 47 places in the
  # first top's sign-off run.
  create_ndr -name clock_wide -width {M6:M7 *3} -spacing {M6:M7 *2}
  foreach name $held_names {
    assign_ndr -ndr clock_wide -net $name
  }

  # LOCAL TREES
  # The tree builder makes the spine's trees below the taps and the gates, and the fabric tree.
  # Only the nets listed are built, so the trunk and H-tree stay as they are. The local trees get
  # no non-default rule: their roots lie among the merge's 2,700 gated flops, where the router
  # had to drop the rule again to clear the overflow.
  set gated_nets {}
  foreach inst [$block_db getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  # The names go as one string, since the gate nets' names carry escaped brackets that a Tcl list
  # would escape again.
  clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets clk_fabric] " "] \
    -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable -apply_ndr none
  detailed_placement

  # A gate that the builder or the legalizer took nearer another column than its tap's would hang
  # at the end of a long wire from that tap, so it stops the stage.
  set farthest 0.0
  dict for {name column} $gate_columns {
    set box [[$block_db findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box getDX] / 2.0) / $dbu}]
    set y [expr {([$box yMin] + [$box getDY] / 2.0) / $dbu}]
    set distance [expr {abs($x - [lindex $column_xs $column]) + abs($y - $spine_tree_y)}]
    set farthest [expr {max($farthest, $distance)}]
    for {set c 0} {$c < 4} {incr c} {
      if {abs($x - [lindex $column_xs $c]) < abs($x - [lindex $column_xs $column])} {
        error [format "clock: %s ended at x %.1f um, nearer column %d than its tap's column %d" $name $x $c $column]
      }
    }
  }
  puts [format "clock: %d clock gates, the farthest %.1f um from its tap" [dict size $gate_columns] $farthest]

  # SPINE BALANCE
  # The spine's flops are clocked with the banks' own sinks: at the mean arrival at the bank pins
  # plus the bank's longest clock tree path in its Liberty view, which carries the late derate as
  # the arrivals here do, less the distance from the banks' latest register to their median
  # (spine_bank_offset_ps). The view's shortest path is an early one, with the lower pin
  # capacitances, and the middle of the two put the top's registers 14 ps before the banks' median
  # on flat timing of the placed top over the routed bank. The target is also the one that the
  # leaves are balanced to (clock_leaf_target_ps).
  set view [string map [list CORNER SS] [lindex $extra_libs 0]]
  set handle [open $view]
  set text [read $handle]
  close $handle
  foreach side {min max} {
    set pattern [format {%s_clock_tree_path.*?cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> bank_$side]} {
      error "clock: no ${side}_clock_tree_path in $view"
    }
  }
  set bank_insertion [expr {$bank_max - $spine_bank_offset_ps}]

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set pin_arrivals {}
  foreach pin $bank_pins {
    set iterm [lindex $pin 0]
    lappend pin_arrivals [get_property [get_pins [[$iterm getInst] getName]/clk_core] arrival_max_rise]
  }
  set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals]}]
  set pin_spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
  set spine_target [expr {$pin_mean + $bank_insertion}]
  set clock_leaf_target_ps $spine_target
  puts [format "clock: bank pins %.1f to %.1f ps, bank view %.1f to %.1f ps, spine target %.1f ps" \
    [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $bank_min $bank_max $spine_target]
  if {$pin_spread > $clock_pin_skew_ps} {
    error [format "clock: bank pin arrivals spread over %.1f ps, more than %d" $pin_spread $clock_pin_skew_ps]
  }

  # The shared chain brings the latest tap group towards the target and stops short of it, since
  # one of its buffers is about 26 ps and a step past the target makes the whole spine late. Each
  # group then gets the little it still lacks after its own tap.
  set tap_pins [dict create]
  set latest ""
  foreach tap $tap_nets {
    set pins {}
    foreach name [dict get $tap_leaves $tap] {
      lappend pins [get_pins $name]
    }
    dict set tap_pins $tap $pins
    dict set tap_start $tap [middle_arrival $pins]
    if {$latest eq "" || [dict get $tap_start $tap] > [dict get $tap_start $latest]} {
      set latest $tap
    }
  }
  set shared [add_delay [dict create clock_spine [dict get $tap_pins $latest]] $spine_target 1]
  set trims [add_delay $tap_pins $spine_target]
  puts "clock: [dict get $shared clock_spine] delay buffers shared by the spine"
  foreach tap $tap_nets {
    set arrivals {}
    foreach pin [dict get $tap_pins $tap] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    puts [format "clock: %-18s %4d registers, %2d delay buffers, middle %.1f -> %.1f ps, spread %.1f ps" $tap \
      [llength $arrivals] [dict get $trims $tap] [dict get $tap_start $tap] [middle_arrival [dict get $tap_pins $tap]] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
  detailed_placement
}
