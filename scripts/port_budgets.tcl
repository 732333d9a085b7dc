# Usage: CORNER=FF|SS sta -no_init -exit scripts/port_budgets.tcl
set corner $::env(CORNER)
set work build/checks/port_budgets
set nldm [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set period 1111.0

proc require {path what} {
  if {$path eq "" || ![file exists $path]} {
    puts "port_budgets: FAIL, no $what at '$path'"
    exit 1
  }
  return $path
}

# LIBERTY AND NETLISTS
# The clock gates' sequential views are read from the copies that flat timing makes, which drop
# the gates' conditional clock arc.
suppress_msg 1212
suppress_msg 1140
foreach file [glob $nldm/asap7sc7p5t_*_${corner}_nldm_*.lib.gz] {
  read_liberty $file
}
foreach flavor {RVT LVT SLVT} {
  read_liberty [require [lindex [glob -nocomplain build/checks/flat_timing/liberty/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_*.lib] 0] "SEQ $flavor copy (run make check-flat-timing first)"]
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_256x34.lib
read_verilog [require build/signoff/dedup_top/layout/final.v "top netlist"]
read_verilog [require build/signoff/dedup_bank/layout/final.v "bank netlist"]
link_design dedup_top
read_spef [require build/signoff/dedup_top/parasitics/$corner.spef "top SPEF"]
foreach bank $banks {
  read_spef -path $bank [require build/signoff/dedup_bank/parasitics/$corner.spef "bank SPEF"]
}
set ::clock_tree_built 1
read_sdc constraints/dedup_top_func.sdc

# BANK REFERENCE
# The middle of early and late clock arrival, averaged over each bank's registers, as the bank's
# constraints take it.
set registers [all_registers -clock_pins]
set reference [dict create]
foreach bank $banks {
  set sum 0.0
  set count 0
  foreach pin $registers {
    if {![string match $bank/* [get_full_name $pin]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    puts "port_budgets: FAIL, no clocked register in $bank"
    exit 1
  }
  dict set reference $bank [expr {$sum / $count}]
}

# PINS
# Inputs at the bank's first cell: shortest arrival (run at FF) and longest (run at SS). Outputs at
# the bank's driver: the latest hold requirement of the top (FF) and the longest time the top
# still needs after the pin (SS).
set figures [dict create]
foreach bank $banks {
  set mean [dict get $reference $bank]
  foreach port [get_pins $bank/*] {
    set name [lindex [split [get_full_name $port] /] end]
    if {[regexp {^(clk_|scan_|test_mode)} $name]} {
      continue
    }
    set group [regsub {\[\d+\]$} $name ""]
    set net [get_nets -quiet $bank/$name]
    if {$net eq ""} {
      puts "port_budgets: FAIL, no net $bank/$name"
      exit 1
    }
    if {[get_property $port direction] eq "input"} {
      set pins [get_pins -of_objects $net -filter "direction == input"]
    } else {
      set pins [get_pins -of_objects $net -filter "direction == output"]
    }
    foreach pin $pins {
      if {[get_property $port direction] eq "input"} {
        set least [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) - $mean}]
        set most [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $mean}]
      } else {
        set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        set least [expr {$early - [get_property $pin slack_min] - $mean}]
        set most [expr {$period + $mean - $late - [get_property $pin slack_max]}]
      }
      if {![string is double -strict $least] || ![string is double -strict $most]} {
        puts "port_budgets: FAIL, no arrival at [get_full_name $pin]"
        exit 1
      }
      set key [list [get_property $port direction] $group]
      if {[dict exists $figures $key]} {
        lassign [dict get $figures $key] old_least old_most
        if {[lindex $key 0] eq "input"} {
          set least [expr {min($least, $old_least)}]
        } else {
          set least [expr {max($least, $old_least)}]
        }
        set most [expr {max($most, $old_most)}]
      }
      dict set figures $key [list $least $most]
    }
  }
}

# REPORT
file mkdir $work
set out [open $work/$corner.txt w]
puts $out [format "%-9s %-22s %10s %10s" direction pins least most]
foreach key [lsort [dict keys $figures]] {
  lassign $key direction group
  lassign [dict get $figures $key] least most
  puts $out [format "%-9s %-22s %10.1f %10.1f" $direction $group $least $most]
}
close $out
puts [read [set handle [open $work/$corner.txt]]]
close $handle
