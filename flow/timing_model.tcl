# TIMING MODEL SLEW TABLES
# Joins timing models of one block written at several data slews. Each setup and hold value
# becomes a table on the constrained pin's slew, and every other line is taken from the model at
# the reference slew. Only values may differ between the models, and outside the check arcs only
# the scan_en to scan_out arc depends on the data slew.
proc join_slew_models {slews models reference output} {
  set columns {}
  foreach model $models {
    set file [open $model]
    lappend columns [split [read $file] \n]
    close $file
  }
  set base [lindex $columns [lsearch -exact $slews $reference]]
  foreach column $columns {
    if {[llength $column] != [llength $base]} {
      error "the timing models for $output differ in length"
    }
  }

  set index [join $slews ", "]
  set lines {}
  set in_constraint 0
  for {set i 0} {$i < [llength $base]} {incr i} {
    set line [lindex $base $i]
    set row [lmap column $columns {lindex $column $i}]
    if {$in_constraint} {
      set values {}
      foreach entry $row {
        if {![regexp {^\s*values\("([^",]+)"\);$} $entry -> value]} {
          error "no scalar check value at line [expr {$i + 1}] of the timing models for $output"
        }
        lappend values $value
      }
      regexp {^\s*} $line indent
      lappend lines "${indent}values(\"[join $values {, }]\");"
      set in_constraint 0
      continue
    }
    if {[llength [lsort -unique $row]] > 1 && ![regexp {^\s*values\(} $line]} {
      error "the timing models for $output differ at line [expr {$i + 1}]"
    }
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
      lappend lines "$indent${edge}_constraint(data_slew) \{" "$indent  index_1(\"$index\");"
      set in_constraint 1
      continue
    }
    lappend lines $line
    if {[regexp {^\s*nom_voltage\s*:} $line]} {
      lappend lines "  lu_table_template(data_slew) \{" "    variable_1 : constrained_pin_transition;" \
        "    index_1(\"$index\");" "  \}"
    }
  }

  set file [open $output w]
  puts -nonewline $file [join $lines \n]
  close $file
}
