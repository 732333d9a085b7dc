set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/$block/clock.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set out [build_dir]
set_thread_count $::env(NUM_THREADS)

# ROUTING CHECK ON THE FINAL DATABASE
# The router ended a bank's route with no marker, while the sign-off command's check of the final
# database, which runs the router's own rule check in tiles, found an M3 corner-spacing fault
# between two signal nets. The router's check runs here on the whole die, and the nets of every
# marker between signal nets are routed again, until none is left. The database and its outputs
# are written again only when a net was routed.
load_stage 6_final {SS FF}
set ::clock_tree_built 1
read_constraints [sdc_files func]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block_db [ord::get_db_block]
set report [open $out/reports/6_drc_repair.rpt w]

# Markers of the router's rule check between signal nets, as {net net layer x y}. The check
# works in global-route cells, and a marker on a cell's edge can be an artefact of the cut, so
# the check runs on two grids of different pitch and only the markers found on both count. The
# design's own grid is put back afterwards.
proc marker_list {file} {
  set markers {}
  set handle [open $file]
  set nets {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend nets [string map {\\ {}} $name]
        } else {
          set nets {}
          break
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
        -> x0 y0 x1 y1 layer] && [llength $nets]} {
      lappend markers [list {*}[lsort $nets] $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      set nets {}
    }
  }
  close $handle
  return $markers
}

proc grid_axis {coordinates} {
  set step [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]
  return [list [lindex $coordinates 0] [llength $coordinates] $step]
}

proc checked_nets {prefix} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set x_axis [grid_axis [$grid getGridX]]
  set y_axis [grid_axis [$grid getGridY]]
  set die [$block getDieArea]
  set found {}
  foreach pitch {13.1 21.3} {
    set step [expr {min(int($pitch * [$block getDbUnitsPerMicron] / 7), [$die dx] / 2, [$die dy] / 2)}]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
    drt::check_drc -box {0 0 0 0} -output_file ${prefix}_$pitch.rpt -marker_name ${prefix}_$pitch
    lappend found [marker_list ${prefix}_$pitch.rpt]
  }
  $grid resetGrid
  $grid addGridPatternX {*}$x_axis
  $grid addGridPatternY {*}$y_axis
  set nets {}
  foreach first [lindex $found 0] {
    foreach second [lindex $found 1] {
      if {[lrange $first 0 end-2] eq [lrange $second 0 end-2]
          && abs([lindex $first end-1] - [lindex $second end-1]) < 0.05
          && abs([lindex $first end] - [lindex $second end]) < 0.05} {
        lappend nets {*}[lrange $first 0 end-3]
      }
    }
  }
  return [lsort -unique $nets]
}

set rerouted {}
for {set round 0} {$round < 3} {incr round} {
  set names {}
  foreach name [checked_nets $out/reports/6_drc_check_$round] {
    set net [$block_db findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  puts $report "round $round: [llength $names] signal nets in markers: [join $names { }]"
  if {![llength $names]} {
    break
  }
  global_route -start_incremental
  foreach name $names {
    set wire [[$block_db findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  lappend rerouted {*}$names
  detailed_route -output_drc $out/reports/6_drc_repair_route_$round.rpt -verbose 1
  if {![design_is_routed]} {
    close $report
    error "drc_repair: nets are left unrouted"
  }
}
if {[llength $names]} {
  close $report
  error "drc_repair: markers left after three rounds, see $out/reports/6_drc_check_*"
}
set rerouted [lsort -unique $rerouted]
puts $report "nets routed again: [llength $rerouted]"
close $report
puts [read [set handle [open $out/reports/6_drc_repair.rpt]]]
close $handle

# OUTPUTS
if {[llength $rerouted]} {
  global_connect
  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog $out/6_final.v
  write_sdc -no_timestamp $out/6_final.sdc
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/6_final.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $out/6_final.spef
  }
  write_summary $out/reports/6_drc_repair_summary.rpt 6_drc_repair
  write_corner_slack $out/reports/6_drc_repair_summary.rpt
}
