set block $::env(BLOCK)
source flow/$block/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set out [build_dir]
set_thread_count $::env(NUM_THREADS)

# FUNCTIONAL ECO ON THE FINAL DATABASE
# The last step of a level whose layout was placed from an earlier RTL than the tree's (the
# Makefile's LAYOUT_RTL). The patch that FUNCTIONAL_ECO names lists the changes to the netlist
# as functional_eco_renames, a list of {inst|net old new}. A rename whose new name is already in
# the database and whose old name is not counts as done, so the stage can run again on its own
# output. Before and after the patch, scripts/register_names.py compares the database's
# registers with the tree's synthesis (RTL_NETLIST): the stage stops unless they agree after it.
# Names are not geometry, so the placement and the routing stand; the database, DEF and netlist
# are written, and the SPEF is extracted again after them, since it names instances and nets.
set rtl_netlist $::env(RTL_NETLIST)
source $::env(FUNCTIONAL_ECO)
load_stage 6_final SS
set block_db [ord::get_db_block]
set report [open $out/reports/6_functional_eco.rpt w]
proc note {text} {
  puts "functional_eco: $text"
  puts $::report $text
}
proc compare_registers {label} {
  global out rtl_netlist
  set netlist $out/reports/6_functional_eco_$label.v
  write_verilog $netlist
  set status [catch {exec python3 scripts/register_names.py $rtl_netlist $netlist} result]
  set code [expr {$status ? [lindex $::errorCode 2] : 0}]
  file delete $netlist
  if {$status && $code ne "1"} {
    error "functional_eco: the register comparison could not run: $result"
  }
  set lines [lsearch -all -inline -not -exact [split [string trim $result] \n] "child process exited abnormally"]
  note "$label: [lindex $lines end]"
  return [expr {$code eq "1" ? $result : ""}]
}
note "patch: $::env(FUNCTIONAL_ECO), tree's synthesis: $rtl_netlist"
compare_registers before
set changed 0
# The patch names instances and nets as the netlist does; the database keeps a bus bit's brackets
# escaped.
foreach entry $functional_eco_renames {
  lassign $entry kind old new
  set old [string map {[ \\[ ] \\]} $old]
  set new [string map {[ \\[ ] \\]} $new]
  switch $kind {
    inst {
      set from [$block_db findInst $old]
      set to [$block_db findInst $new]
    }
    net {
      set from [$block_db findNet $old]
      set to [$block_db findNet $new]
    }
    default {
      error "functional_eco: unknown kind $kind in $::env(FUNCTIONAL_ECO)"
    }
  }
  if {$from eq "NULL" && $to ne "NULL"} {
    note "  $kind $new: done before"
    continue
  }
  if {$from eq "NULL" || $to ne "NULL"} {
    error "functional_eco: $kind $old -> $new does not apply to this database"
  }
  if {![$from rename $new]} {
    error "functional_eco: $kind $old could not be renamed to $new"
  }
  note "  $kind $old -> $new"
  incr changed
}
set left [compare_registers after]
if {$left ne ""} {
  error "functional_eco: the database's registers differ from the tree's synthesis after the patch:\n$left"
}
if {$changed} {
  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog $out/6_final.v
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/6_final.spef
}
note "changes: $changed"
close $report
