set name view_agreement
set tolerance_ps 5.0
set count 20

proc setting {variable default} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return $default
}

set design [setting FLAT_DESIGN dedup_top]
set work [setting AGREE_WORK build/checks/view_agreement]
set corner [setting AGREE_CORNER SS]
set bank_lib [setting AGREE_BANK_LIB build/views/dedup_bank/dedup_bank_CORNER.lib]
# max compares setup slack, min hold slack (AGREE_DELAY=min, with AGREE_CORNER=FF for the corner
# where hold binds).
set delay [setting AGREE_DELAY max]
if {$delay ni {max min}} {
  puts "$name: AGREE_DELAY is '$delay', not max or min"
  puts "$name: FAIL"
  exit 1
}

# SESSIONS
# The top's own timing (the banks as their timing views) and flat timing (the banks as netlists)
# each run in a session of their own and write the setup (or hold) slack of the two groups of interface
# paths, which this session then compares line by line.
if {![info exists ::env(AGREE_SESSION)]} {
  file mkdir $work
  set failures {}
  foreach session {own flat} {
    set ::env(AGREE_SESSION) $session
    set log [file join $work $session.log]
    set status [catch {exec sta -no_init -exit [info script] > $log 2>@1} message]
    unset ::env(AGREE_SESSION)
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp -line {^session: PASS$} $text]} {
      regexp -line {^session: (.*)$} $text -> reason
      puts "$name: $session session failed: [expr {[info exists reason] ? $reason : "no verdict, see $log"}]"
      puts "$name: FAIL"
      exit 1
    }
  }

  proc read_slacks {file} {
    set slacks [dict create]
    set handle [open $file]
    foreach line [split [string trim [read $handle]] \n] {
      if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
        error "unparsed line in $file: '$line'"
      }
      dict set slacks [lrange $line 0 1] [lindex $line 2]
    }
    close $handle
    return $slacks
  }
  if {[catch {
    set own [read_slacks [file join $work own.slacks]]
    set flat [read_slacks [file join $work flat.slacks]]
  } error]} {
    puts "$name: $error"
    puts "$name: FAIL"
    exit 1
  }

  # COMPARISON
  set worst 0.0
  set missed 0
  set groups [dict create]
  puts [format "%-7s %-44s %9s %9s %8s" group path own_ps flat_ps diff_ps]
  dict for {key own_slack} $own {
    lassign $key group pin
    if {![dict exists $flat $key]} {
      puts "$name: $group $pin has no flat slack"
      incr missed
      continue
    }
    set flat_slack [dict get $flat $key]
    set difference [expr {$own_slack - $flat_slack}]
    dict incr groups $group
    puts [format "%-7s %-44s %9.1f %9.1f %8.1f" $group $pin $own_slack $flat_slack $difference]
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
    if {abs($difference) > $tolerance_ps} {
      incr missed
    }
  }
  set zero 1
  dict for {key own_slack} $own {
    if {$own_slack != 0.0} {
      set zero 0
    }
  }
  if {$zero} {
    puts "$name: every slack reads 0, so the figures were not read in ps"
    incr missed
  }
  foreach group {inputs outputs} {
    if {![dict exists $groups $group] || [dict get $groups $group] < $count} {
      puts "$name: fewer than $count $group paths compared"
      incr missed
    }
  }
  puts [format "FIGURE view_agreement_worst_ps_%s%s %.1f" $corner [expr {$delay eq "min" ? "_hold" : ""}] $worst]
  if {$missed} {
    puts "$name: $missed paths differ by more than $tolerance_ps ps or could not be compared"
    puts "$name: FAIL"
    exit 1
  }
  puts "$name: PASS"
  exit 0
}

# ONE SESSION
proc finish {verdict {detail ""}} {
  puts "session: $verdict[expr {$detail eq "" ? "" : ": $detail"}]"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc require {path what} {
  if {$path eq "" || ![file exists $path]} {
    finish FAIL "no $what at '$path'"
  }
  return $path
}

# The session's slack is in seconds.
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

if {[catch {
  set session $::env(AGREE_SESSION)
  set netlist [require [setting FLAT_NETLIST build/signoff/$design/layout/final.v] "$design netlist"]
  set spef [require [string map [list CORNER $corner] [setting FLAT_SPEF build/signoff/$design/parasitics/CORNER.spef]] "$design SPEF"]
  set sdc [require [file join [setting FLAT_CONSTRAINTS constraints] ${design}_func.sdc] "func constraints"]
  set nldm [setting FLAT_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
  set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}

  # LIBERTY
  suppress_msg 1212
  suppress_msg 198
  foreach flavor {RVT LVT SLVT} {
    foreach set {AO INVBUF OA SIMPLE} {
      read_liberty [require [lindex [glob -nocomplain $nldm/asap7sc7p5t_${set}_${flavor}_${corner}_nldm_*.lib.gz] 0] "$set $flavor Liberty"]
    }
    read_liberty [require [lindex [glob -nocomplain $nldm/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_*.lib] 0] "SEQ $flavor Liberty"]
  }
  if {$session eq "own"} {
    read_liberty [require [string map [list CORNER $corner] $bank_lib] "bank timing view"]
  } else {
    foreach macro {fakeram_256x128 fakeram7_256x34} {
      read_liberty [require $nldm/$macro.lib "$macro Liberty"]
    }
  }

  # NETLISTS AND PARASITICS
  read_verilog $netlist
  if {$session eq "flat"} {
    read_verilog [require [setting FLAT_BANK_NETLIST build/signoff/dedup_bank/layout/final.v] "bank netlist"]
  }
  link_design $design
  read_spef $spef
  if {$session eq "flat"} {
    set bank_spef [require [string map [list CORNER $corner] [setting FLAT_BANK_SPEF build/signoff/dedup_bank/parasitics/CORNER.spef]] "bank SPEF"]
    foreach bank $banks {
      read_spef -path $bank $bank_spef
    }
  }
  set ::clock_tree_built 1
  read_sdc $sdc

  # INTERFACE PATHS
  # Inputs: the crossbar's lines into the banks, keyed by the bank pin, which is the endpoint in
  # the top's own timing and a through point in flat timing. Outputs: the banks' lines into the
  # merge, keyed by the merge's endpoint, through any bank output pin. The own session picks the
  # worst of each group and the flat session times the same keys.
  # The pins are taken by direction as well as name: out_credit is a bank input (the merge's
  # credit for the output FIFO), and with it among the outputs the own session of the kit-update
  # ECO build in the clean run of ae1a23f listed a path ending at u_bank3/out_credit, which flat
  # timing, where that pin is hierarchical, cannot end at.
  set in_pins [get_pins -quiet -filter "direction == input" [lmap bank $banks {string cat $bank /in_*}]]
  set out_pins [get_pins -quiet -filter "direction == output" [lmap bank $banks {string cat $bank /out_*}]]
  if {![llength $in_pins] || ![llength $out_pins]} {
    finish FAIL "no bank input or output pins found"
  }
  set slacks {}
  if {$session eq "own"} {
    foreach path_end [find_timing_paths -path_delay $delay -to $in_pins -group_path_count $count \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend slacks [list inputs [get_full_name [$path_end pin]] [ps [$path_end slack]]]
    }
    foreach path_end [find_timing_paths -path_delay $delay -through $out_pins -group_path_count $count \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend slacks [list outputs [get_full_name [$path_end pin]] [ps [$path_end slack]]]
    }
  } else {
    set handle [open [file join $work own.slacks]]
    set keys [split [string trim [read $handle]] \n]
    close $handle
    foreach key $keys {
      lassign $key group pin
      if {$group eq "inputs"} {
        set ends [find_timing_paths -path_delay $delay -through [get_pins $pin] -group_path_count 1]
      } else {
        set ends [find_timing_paths -path_delay $delay -through $out_pins -to [get_pins $pin] -group_path_count 1]
      }
      if {[llength $ends] != 1} {
        finish FAIL "no flat path for $group $pin"
      }
      lappend slacks [list $group $pin [ps [[lindex $ends 0] slack]]]
    }
  }
  set handle [open [file join $work $session.slacks] w]
  foreach entry $slacks {
    lassign $entry group pin slack
    puts $handle [format "%s %s %.2f" $group $pin $slack]
  }
  close $handle
  finish PASS
} error]} {
  puts "session: FAIL: [lindex [split $error \n] 0]"
  exit 1
}
