set name flat_timing
set insertion_limit_ps 595.0
set skew_limit_ps 100.0
set clock_name clk_core

proc setting {variable default} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return $default
}

set design [setting FLAT_DESIGN dedup_top]
set work [setting FLAT_WORK build/checks/flat_timing]

# SESSIONS
# Without FLAT_SESSION the script runs itself for each mode and corner, one corner loaded in each
# session, and judges the figures that the sessions print.
if {![info exists ::env(FLAT_SESSION)]} {
  set modes [setting FLAT_MODES {func shift}]
  set corners [setting FLAT_CORNERS {SS FF}]
  file mkdir $work
  set failures {}
  set expected [expr {[setting FLAT_CLOCKS propagated] eq "ideal" ? 4 : 7}]
  foreach mode $modes {
    foreach corner $corners {
      set log [file join $work ${mode}_$corner.log]
      set ::env(FLAT_SESSION) 1
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set status [catch {exec sta -no_init -exit [info script] > $log 2>@1} message]
      unset ::env(FLAT_SESSION)
      set handle [open $log]
      set lines [split [read $handle] \n]
      close $handle

      set reason ""
      set verdict ""
      set found 0
      foreach line $lines {
        if {[regexp {^FIGURE (\S+) (\S+)$} $line -> figure value]} {
          if {![string is double -strict $value]} {
            set reason "figure $figure reads '$value'"
          }
          puts $line
          incr found
        } elseif {[regexp {^(PASS|FAIL) } $line]} {
          puts $line
        } elseif {[regexp {^session: (PASS|FAIL)(: (.*))?$} $line -> verdict - detail]} {
          if {$verdict eq "FAIL" && $detail ne ""} {
            set reason $detail
          }
        }
      }
      if {$verdict eq ""} {
        set reason "no verdict, see $log"
      } elseif {$verdict eq "PASS" && $found < $expected} {
        set reason "the report holds $found of $expected figures, see $log"
      } elseif {$verdict eq "FAIL" && $reason eq ""} {
        set reason "a limit is missed, see $log"
      }
      if {$verdict eq "PASS" && $status} {
        set reason "sta stopped: [lindex [split $message \n] 0]"
      }
      if {$reason ne ""} {
        lappend failures "$mode $corner: $reason"
      }
    }
  }
  if {[llength $failures]} {
    foreach failure $failures {
      puts "$name: $failure"
    }
    puts "$name: FAIL"
    exit 1
  }
  puts "$name: PASS"
  exit 0
}

# ONE MODE AT ONE CORNER
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

proc finish {verdict {detail ""}} {
  puts "session: $verdict[expr {$detail eq "" ? "" : ": $detail"}]"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Prints each limit's verdict and ends the session
proc judge {results} {
  set missed {}
  foreach {item passed text} $results {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $::mode $::corner $text"
    if {!$passed} {
      lappend missed $item
    }
  }
  if {[llength $missed]} {
    finish FAIL "misses [join $missed {, }]"
  }
  finish PASS
}

proc require {path what} {
  if {$path eq "" || ![file exists $path]} {
    finish FAIL "no $what at '$path'"
  }
  return $path
}

if {[catch {
  set netlist [require [setting FLAT_NETLIST build/signoff/$design/layout/final.v] "$design netlist"]
  set bank_netlist [setting FLAT_BANK_NETLIST build/signoff/dedup_bank/layout/final.v]
  set banks {}
  if {$bank_netlist ne ""} {
    require $bank_netlist "bank netlist"
    set banks [setting FLAT_BANKS {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}]
  }
  set parasitics [setting FLAT_PARASITICS extracted]
  if {$parasitics ni {extracted none}} {
    finish FAIL "FLAT_PARASITICS is $parasitics, not extracted or none"
  }
  if {$parasitics eq "extracted"} {
    set spef [require [string map [list CORNER $corner] [setting FLAT_SPEF build/signoff/$design/parasitics/CORNER.spef]] "$design SPEF"]
    if {[llength $banks]} {
      set bank_spef [require [string map [list CORNER $corner] [setting FLAT_BANK_SPEF build/signoff/dedup_bank/parasitics/CORNER.spef]] "bank SPEF"]
    }
  }
  set clocks [setting FLAT_CLOCKS propagated]
  if {$clocks ni {propagated ideal}} {
    finish FAIL "FLAT_CLOCKS is $clocks, not propagated or ideal"
  }
  set sdc [require [file join [setting FLAT_CONSTRAINTS constraints] ${design}_$mode.sdc] "$mode constraints"]
  set flow_home [setting FLAT_HOME /opt/orfs/flow]
  set nldm $flow_home/platforms/asap7/lib/NLDM

  # LIBERTY
  # SS for setup and FF for hold, one corner in this session. The kit's clock gates carry their
  # clock arc only under the condition (ENA) + (!ENA * SE), through which OpenSTA passes no edge
  # once SE is held at 1, so the shift mode would leave every gated register untimed. A run-time
  # copy of each sequential library drops that condition.
  suppress_msg 1212
  suppress_msg 198
  file mkdir $work/liberty
  foreach flavor {RVT LVT SLVT} {
    foreach set {AO INVBUF OA SIMPLE} {
      read_liberty [require [lindex [glob -nocomplain $nldm/asap7sc7p5t_${set}_${flavor}_${corner}_nldm_*.lib.gz] 0] "$set $flavor $corner Liberty"]
    }
    set source [require [lindex [glob -nocomplain $nldm/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_*.lib] 0] "SEQ $flavor $corner Liberty"]
    set handle [open $source]
    set text [read $handle]
    close $handle
    set dropped [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
    if {$dropped == 0} {
      finish FAIL "no clock gate condition found in $source"
    }
    set copy [file join $work liberty [file tail $source]]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $copy
  }
  foreach macro {fakeram_256x128 fakeram7_256x34} {
    read_liberty [require $nldm/$macro.lib "$macro Liberty"]
  }

  # NETLISTS AND PARASITICS
  read_verilog $netlist
  if {[llength $banks]} {
    read_verilog $bank_netlist
  }
  link_design $design
  foreach bank $banks {
    if {[get_cells -quiet $bank] eq ""} {
      finish FAIL "$design has no instance $bank"
    }
  }

  # The SPEF files declare | as their divider, but their names are those of the netlists, which
  # the session reads with /. Switching the session's divider to the file's left every bank net
  # unannotated, so the files are read with the session's own.
  proc read_parasitics {file args} {
    read_spef {*}$args $file
  }
  if {$parasitics eq "extracted"} {
    read_parasitics $spef
    foreach bank $banks {
      read_parasitics $bank_spef -path $bank
    }

    # A bank SPEF read under the wrong path, or a stale one, leaves nets unannotated
    # Outputs that reach no load, such as the clock tree's dummy loads, have nothing to annotate.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
      finish FAIL "cannot read the parasitic annotation report"
    }
    set unannotated 0
    foreach line [lrange [split $annotation \n] 1 end] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      set object [get_pins -quiet $name]
      if {$object eq ""} {
        set object [get_ports -quiet $name]
      }
      if {$object eq ""} {
        incr unannotated
        continue
      }
      set net [get_nets -quiet -of_objects $object]
      if {$net eq ""} {
        continue
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {$loads eq "" && [get_ports -quiet -of_objects $net] eq ""} {
        continue
      }
      incr unannotated
    }
    if {$unannotated > 0} {
      finish FAIL "$unannotated drivers have no parasitics"
    }
  }

  # CONSTRAINTS
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  read_sdc $sdc
  if {[get_clocks -quiet $clock_name] eq ""} {
    finish FAIL "$sdc defines no clock $clock_name"
  }
  puts "flat timing of $design, $mode at $corner: [llength $banks] banks, parasitics $parasitics, clocks $clocks"

  # SLACK
  proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
  }
  set results {}
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) > 1e-3} {
      finish FAIL "no constrained $check path"
    }
    set total [sta::total_negative_slack_cmd $side]
    puts "FIGURE flat_${check}_wns_ps_${mode}_$corner [ps $worst]"
    puts "FIGURE flat_${check}_tns_ps_${mode}_$corner [ps $total]"
    lappend results $check [expr {$worst >= 0}] "$check WNS [ps $worst] ps, TNS [ps $total] ps"
    # The worst endpoints and the worst path, for the log
    puts "worst $check endpoints:"
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay $side -format full_clock_expanded -digits 4
  }

  # SETUP PATHS FOR REPAIR
  # With FLAT_SETUP_PINS the session also writes the output pins of the top's own data cells
  # (outside the banks and the clock network) on the worst setup path to each endpoint whose slack
  # is under FLAT_SETUP_MARGIN (ps), one a line, for the kit-update ECO's flat pass (flow/eco.mk).
  # The file is written only here, once the slack is known, so that a session that stops earlier
  # leaves none.
  set pins_file [setting FLAT_SETUP_PINS ""]
  if {$pins_file ne ""} {
    set margin [setting FLAT_SETUP_MARGIN 0]
    if {![string is double -strict $margin]} {
      finish FAIL "FLAT_SETUP_MARGIN is '$margin', not a number of ps"
    }
    set bank_pattern "^([join $banks |])/"
    set names {}
    set endpoints 0
    # Path objects do not outlive the next query, so the names are taken first.
    # The session's time unit is the libraries' ps.
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin] {
      incr endpoints
      foreach pin [[$path_end path] pins] {
        lappend names [get_full_name $pin]
      }
    }
    set outputs {}
    foreach name [lsort -unique $names] {
      if {[llength $banks] && [regexp $bank_pattern $name]} {
        continue
      }
      # Pins of the clock network (those that a clock reaches) are left out with the rest of the tree.
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1 && [get_property $pin direction] eq "output"
          && ![llength [get_property $pin clocks]]} {
        lappend outputs $name
      }
    }
    set handle [open $pins_file w]
    puts -nonewline $handle [join $outputs \n][expr {[llength $outputs] ? "\n" : ""}]
    close $handle
    puts "setup paths under $margin ps: $endpoints endpoints, [llength $outputs] output pins of the top's cells in $pins_file"
  }

  # OpenSTA still propagates delay through an ideal clock network to the register pins, which a
  # database before its tree would report as insertion. Only slack is judged then.
  if {$clocks eq "ideal"} {
    puts "note: clocks ideal, insertion and skew not measured"
    judge $results
  }

  # CLOCK ARRIVALS
  # Arrival of the clock's edge at a pin, late (max) or early (min), less the edge's time, for the
  # paths that start at the named edge of the clock (^ or v).
  set clock [sta::find_clock $clock_name]
  proc arrival {pin side mark} {
    set found ""
    foreach transition {rise fall} {
      foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock_found mark_found]} {
            continue
          }
          if {$clock_found ne $::clock_name || $mark_found ne $mark} {
            continue
          }
          set time [expr {[$path arrival] - [$::clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
          if {$found eq "" || ($side eq "max" ? $time > [lindex $found 0] : $time < [lindex $found 0])} {
            set found [list $time $path]
          }
        }
        $paths finish
      }
    }
    return $found
  }

  # The active edge of a register or macro: the edge of its clock-to-output arc
  proc active_edge {pin} {
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
          $edges finish
          return [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
      }
      $edges finish
    }
    return ""
  }

  # SINKS
  # Every register and macro clock pin, inside the banks too. Clock gates are nodes of the tree,
  # not sinks. Pins are kept as objects, their names only for the report.
  set sinks {}
  set parent {}
  set depth {}
  set unclocked 0
  foreach pin [sta::all_registers -clock_pins] {
    set edge [active_edge $pin]
    if {$edge eq ""} {
      continue
    }
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set late [arrival $pin max $mark]
    set early [arrival $pin min $mark]
    if {$late eq "" || $early eq ""} {
      if {![sta::is_clock $pin]} {
        incr unclocked
      }
      continue
    }
    dict set sinks $pin [list [lindex $late 0] [lindex $early 0] $mark]
    set chain [[lindex $late 1] pins]
    set length [llength $chain]
    for {set i 0} {$i < $length - 1} {incr i} {
      dict set parent [lindex $chain $i] [lindex $chain [expr {$i + 1}]]
      dict set depth [lindex $chain $i] [expr {$length - 1 - $i}]
    }
  }
  if {![dict size $sinks]} {
    finish FAIL "$clock_name reaches no register"
  }
  if {$unclocked} {
    puts "note: $unclocked register clock pins see no clock"
  }

  # INSERTION
  set latest {}
  set spread_early 1e9
  dict for {sink values} $sinks {
    if {$latest eq "" || [lindex $values 0] > [lindex $latest 1]} {
      set latest [list $sink [lindex $values 0]]
    }
    set spread_early [expr {min($spread_early, [lindex $values 1])}]
  }
  set insertion [ps [lindex $latest 1]]
  if {[setting FLAT_SINKS ""] ne ""} {
    set handle [open [setting FLAT_SINKS ""] w]
    dict for {sink values} $sinks {
      puts $handle "[get_full_name $sink] [ps [lindex $values 0]] [ps [lindex $values 1]]"
    }
    foreach pin [get_pins -quiet [setting FLAT_PROBES ""]] {
      set late [arrival $pin max ^]
      set early [arrival $pin min ^]
      if {$late ne "" && $early ne ""} {
        puts $handle "probe [get_full_name $pin] [ps [lindex $late 0]] [ps [lindex $early 0]]"
      }
    }
    close $handle
  }
  puts "FIGURE flat_${clock_name}_insertion_ps_${mode}_$corner $insertion"
  puts "note: latest sink [get_full_name [lindex $latest 0]]"
  lappend results insertion [expr {$insertion <= $insertion_limit_ps}] "$clock_name insertion $insertion ps (limit $insertion_limit_ps)"

  # SKEW
  # Late arrival at one sink less early arrival at another, less the derate on the part of the
  # tree that they share: the late less the early arrival at their last common pin. Each branch
  # point pairs the latest sink of one branch with the earliest of another.
  set extremes {}
  dict for {sink values} $sinks {
    dict set extremes $sink [list [lindex $values 0] $sink [lindex $values 1] $sink]
  }
  set branches {}
  set order [lsort -integer -decreasing -stride 2 -index 1 $depth]
  foreach {node -} $order {
    set up [dict get $parent $node]
    set below [dict get $extremes $node]
    dict lappend branches $up $below
    if {[dict exists $extremes $up]} {
      lassign [dict get $extremes $up] late late_sink early early_sink
      if {[lindex $below 0] > $late} {
        set late [lindex $below 0]
        set late_sink [lindex $below 1]
      }
      if {[lindex $below 2] < $early} {
        set early [lindex $below 2]
        set early_sink [lindex $below 3]
      }
      set below [list $late $late_sink $early $early_sink]
    }
    dict set extremes $up $below
  }
  set skew 0.0
  set pair {}
  dict for {node children} $branches {
    if {[llength $children] < 2} {
      continue
    }
    set earliest [lsort -real -index 2 $children]
    set first [lindex $earliest 0]
    set second [lindex $earliest 1]
    set mark [lindex [dict get $sinks [lindex $first 3]] 2]
    set common_late [arrival $node max $mark]
    set common_early [arrival $node min $mark]
    if {$common_late eq "" || $common_early eq ""} {
      finish FAIL "no clock arrival at the branch point [get_full_name $node]"
    }
    set pessimism [expr {[lindex $common_late 0] - [lindex $common_early 0]}]
    foreach child $children {
      set other [expr {$child eq $first ? $second : $first}]
      set value [expr {[lindex $child 0] - [lindex $other 2] - $pessimism}]
      if {$value > $skew} {
        set skew $value
        set pair [list [lindex $child 1] [lindex $other 3]]
      }
    }
  }
  set skew [ps $skew]
  puts "FIGURE flat_${clock_name}_skew_ps_${mode}_$corner $skew"
  puts "FIGURE flat_${clock_name}_spread_ps_${mode}_$corner [ps [expr {[lindex $latest 1] - $spread_early}]]"
  if {[llength $pair]} {
    puts "note: [dict size $sinks] sinks, skew from [get_full_name [lindex $pair 0]] (late) to [get_full_name [lindex $pair 1]] (early)"
  }
  lappend results skew [expr {$skew <= $skew_limit_ps}] "$clock_name skew $skew ps (limit $skew_limit_ps)"

  judge $results
} error]} {
  puts "session: FAIL: [lindex [split $error \n] 0]"
  exit 1
}
