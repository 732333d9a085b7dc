# CLOCK TREE
# The bank's tree is built by script at a fixed depth: a root buffer, branch buffers, then the
# clock gates, each with a drive buffer, or for the free registers a group buffer and a drive in
# their place, then leaf buffers. The stock tree builder put nine stages and 238 ps at SS behind
# each gated register, all of it unshared with the top's registers on flat timing.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_branch_buffer BUFx24_ASAP7_75t_SL
set clock_group_buffer BUFx12f_ASAP7_75t_SL
set clock_leaf_buffer BUFx12f_ASAP7_75t_SL
set clock_gate_master ICGx4_ASAP7_75t_L
set clock_gate_buffer_master BUFx24_ASAP7_75t_SL
set clock_leaf_size 24        ;# register clock pins on one leaf buffer
set clock_leaf_span 30.0      ;# um, longest side of a leaf's group
set clock_group_size 8        ;# leaf buffers on one free group buffer
set clock_branch_size 6       ;# gates and group buffers on one branch buffer
set clock_hung_macros {fakeram_256x128 fakeram7_256x34}
set clock_insertion_ps 225    ;# tree stage, late derate in (200 ps nominal extracted)
set clock_gate_buffer BUFx2_ASAP7_75t_L
set clock_gate_tolerance_ps 10
set clock_leaf_tolerance_ps 20   ;# leaves this far before the 90th percentile get a stage more
set clock_second_tolerance_ps 12 ;# the same once the drives are set
set clock_leaf_sizes {
  BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}
set clock_size_tolerance_ps 3   ;# leaves this far from the target take a drive step
set clock_size_percentile 0.97  ;# of the leaves' mean arrivals, the target of the drive steps
# After the route, leaves this far before the median of the leaves' mean arrivals take a slower
# Vt, where the hold and setup slack at their registers stay at the margin (flow/stages/leaf_trim.tcl).
set clock_trim_tolerance_ps 5
set clock_trim_percentile 0.5
set clock_trim_margin_ps 8
set clock_skew_ps 55          ;# tree stage, derate and capacitance ranges in, no common path

# Groups of at most size points {x y payload} and at most span database units on a side, split at
# the median of the longer side
proc bisect {points size {span 1e30}} {
  if {[llength $points] < 2} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && max($width, $height) <= $span} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [bisect [lrange $sorted $half end] $size $span]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# One buffer at (x, y) in database units driving a new net, its input left open
proc tree_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Leaf buffers for the sink pins now on net, each placed at its group's centroid and driven from
# net. Returns the leaf buffers' input pins as points.
proc build_leaves {net prefix} {
  global clock_leaf_buffer clock_leaf_size clock_leaf_span
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [iterm_point $iterm]
    }
  }
  set inputs {}
  set index 0
  foreach group [bisect $sinks $clock_leaf_size [expr {$clock_leaf_span * $dbu}]] {
    set leaf [tree_buffer ${prefix}_leaf_$index $clock_leaf_buffer {*}[centroid $group]]
    set leaf_net [[$leaf findITerm Y] getNet]
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [$leaf findITerm A] connect $net
    lappend inputs [iterm_point [$leaf findITerm A]]
    incr index
  }
  return $inputs
}

proc build_clock_tree {} {
  global clock_root_buffer clock_branch_buffer clock_group_buffer clock_gate_master
  global clock_group_size clock_branch_size clock_gate_buffer_master
  set block [ord::get_db_block]
  set root_net [[$block findBTerm clk_core] getNet]

  # GATED LEAVES
  set gate_master [[ord::get_db] findMaster $clock_gate_master]
  set nodes {}
  set free {}
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      set name clock_gate[llength $nodes]
      set gated_net [[$inst findITerm GCLK] getNet]
      set leaves [build_leaves $gated_net $name]
      lassign [centroid $leaves] x y
      set buffer [tree_buffer ${name}_drive $clock_gate_buffer_master $x $y]
      foreach point $leaves {
        set leaf_input [lindex $point 2]
        $leaf_input disconnect
        $leaf_input connect [[$buffer findITerm Y] getNet]
      }
      [$buffer findITerm A] connect $gated_net
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      lappend nodes [iterm_point $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend free $iterm
    }
  }

  # FREE LEAVES
  # The free registers go onto a net of their own, and their leaf buffers under group buffers
  # that stand in for the gates' stage.
  set free_net [odb::dbNet_create $block clock_free]
  $free_net setSigType CLOCK
  foreach iterm $free {
    $iterm disconnect
    $iterm connect $free_net
  }
  set leaves [build_leaves $free_net clock_free]
  set index 0
  foreach group [bisect $leaves $clock_group_size] {
    set buffer [tree_buffer clock_group_$index $clock_group_buffer {*}[centroid $group]]
    set drive [tree_buffer clock_group_${index}_drive $clock_gate_buffer_master {*}[centroid $group]]
    [$drive findITerm A] connect [[$buffer findITerm Y] getNet]
    set group_net [[$drive findITerm Y] getNet]
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $group_net
    }
    lappend nodes [iterm_point [$buffer findITerm A]]
    incr index
  }
  odb::dbNet_destroy $free_net

  # BRANCHES AND ROOT
  set branches {}
  set index 0
  foreach group [bisect $nodes $clock_branch_size] {
    set buffer [tree_buffer clock_branch_$index $clock_branch_buffer {*}[centroid $group]]
    set branch_net [[$buffer findITerm Y] getNet]
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $branch_net
    }
    lappend branches [iterm_point [$buffer findITerm A]]
    incr index
  }
  set root [tree_buffer clock_root $clock_root_buffer {*}[centroid $branches]]
  set root_out [[$root findITerm Y] getNet]
  foreach point $branches {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $root_out
  }
  [$root findITerm A] connect $root_net
  puts "clock: [llength $nodes] gates and groups on [llength $branches] branch buffers"
  detailed_placement
}
