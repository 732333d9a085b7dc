# LIBRARIES AND LAYOUT VIEWS
proc liberty_files {corner vts {folder build/platform/lib}} {
  set files {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
    }
  }
  return $files
}

proc read_lefs {} {
  global extra_lefs
  set kit $::env(PLATFORM_DIR)
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram7_256x34} {
    read_lef $kit/lef/$macro.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

proc read_libs {corner} {
  global extra_libs
  set kit $::env(PLATFORM_DIR)
  source $kit/liberty_suppressions.tcl
  foreach lib [liberty_files $corner {RVT LVT SLVT}] {
    read_liberty $lib
  }
  # The macros' Liberty is a typical view only. It is read at every corner and derated in the SDC.
  foreach macro {fakeram_256x128 fakeram7_256x34} {
    read_liberty $kit/lib/NLDM/$macro.lib
  }
  foreach lib $extra_libs {
    read_liberty [string map [list CORNER $corner] $lib]
  }
}

# Copies of the same files with the derates of constraints/dedup_bank_common.sdc in their cell
# delay tables (scripts/derate_liberty.py, make derated-libs). The early copies time min paths and
# the late ones max paths. The timing views of both levels are written from them, because
# write_timing_model leaves set_timing_derate out of every arc, and the top's constraints derate
# its cells by the same factors.
proc read_derated_libs {corner} {
  global extra_libs
  set kit $::env(PLATFORM_DIR)
  source $kit/liberty_suppressions.tcl
  foreach {side min_max} {early -min late -max} {
    set folder [file dirname [build_dir]]/derated_libs/$side
    foreach lib [liberty_files $corner {RVT LVT SLVT} $folder] {
      read_liberty $min_max $lib
    }
    foreach macro {fakeram_256x128 fakeram7_256x34} {
      read_liberty $min_max $folder/$macro.lib
    }
  }
  foreach lib $extra_libs {
    read_liberty [string map [list CORNER $corner] $lib]
  }
}

# Cells that neither synthesis nor repair may use. The platform bars the fractional drives to
# ease congestion, and SDF, ICG and DFFHQx4 are placed only by the scan step or the RTL.
proc set_flow_dont_use {} {
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Vt steps for repair: RVT alone, then LVT, then SLVT.
proc allow_vt {vts} {
  foreach {vt tag} {RVT R LVT L SLVT SL} {
    set cells [get_lib_cells -quiet */*_ASAP7_75t_$tag]
    if {$vt in $vts} {
      unset_dont_use $cells
    } else {
      set_dont_use $cells
    }
  }
  set_flow_dont_use
}

# CONSTRAINTS
# An SDC name that matches nothing stops the flow. OpenSTA only warns, so its warnings are
# counted while the file is read.
proc read_constraints {files} {
  set ::unmatched_sdc {}
  rename ::sta::sta_warn ::sta::sta_warn_default
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message] || [string match "*matches nothing*" $message]} {
      lappend ::unmatched_sdc "STA-$id $message"
    }
    ::sta::sta_warn_default $id $message
  }
  set failed [catch {
    foreach file $files {
      read_sdc $file
    }
  } error]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_default ::sta::sta_warn
  if {$failed} {
    error "reading the SDC failed: $error"
  }
  if {[llength $::unmatched_sdc]} {
    error "SDC names that match nothing:\n[join $::unmatched_sdc \n]"
  }
}

proc sdc_files {mode} {
  global design
  set file $::env(SDC_DIR)/${design}_$mode.sdc
  if {![file exists $file]} {
    error "no SDC for mode $mode: $file"
  }
  return [list $file]
}

# WIRE PARASITICS
# Layer RC from the platform's correlated values, with the capacitance of M1-M4 and of M5-M7
# scaled for the kit update. Placement-stage estimates use one signal RC, which the platform
# derived from M2-M5; it is scaled by the capacitance-weighted mean of those layers' factors.
proc set_wire_parasitics {{low_scale 1.0} {high_scale 1.0}} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  set layer_cap {}
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
      set scale [expr {[string index $layer 1] <= 4 ? $low_scale : $high_scale}]
      set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
      dict set layer_cap $layer [list $cap $scale]
    } elseif {[regexp {^set_layer_rc -via} $line]} {
      eval $line
    } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> res cap]} {
      set signal_rc [list $res $cap]
    }
  }
  set weighted 0.0
  set total 0.0
  foreach layer {M2 M3 M4 M5} {
    lassign [dict get $layer_cap $layer] cap scale
    set weighted [expr {$weighted + $cap * $scale}]
    set total [expr {$total + $cap}]
  }
  lassign $signal_rc res cap
  set_wire_rc -signal -resistance $res -capacitance [expr {$cap * $weighted / $total}]

  # Clock wires run on M5 and above, not at the platform's mean of 51 ohm/um. A block whose
  # clock nets run higher names its estimate's layer (clock_estimate_layer).
  set layer [expr {[info exists ::clock_estimate_layer] ? $::clock_estimate_layer : "M5"}]
  set_wire_rc -clock -layer $layer
}

# Slow and fast corners in one session, for repair after the tree. Each corner gets the cells of
# its own corner and the macros' typical views.
proc read_corner_libs {corners} {
  global extra_libs
  set kit $::env(PLATFORM_DIR)
  source $kit/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner {RVT LVT SLVT}] {
      read_liberty -corner $corner $lib
    }
    foreach macro {fakeram_256x128 fakeram7_256x34} {
      read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
    }
    foreach lib $extra_libs {
      read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
  }
}

# LOAD A STAGE
# The build root comes from make (BUILD), so that a private run never writes the shared build.
proc build_dir {} {
  global block
  if {[info exists ::env(BUILD)]} {
    return $::env(BUILD)/$block
  }
  return build/$block
}

proc load_stage {stage corner} {
  read_db [build_dir]/$stage.odb
  if {[llength $corner] > 1} {
    read_corner_libs $corner
  } else {
    read_libs $corner
  }
}
