# TIMING MODEL SLEW TABLES
# Joins timing models of one block written at several data slews. Each setup and hold value
# becomes a table on the constrained pin's slew, and every other line is taken from the model at
# the reference slew. Only values may differ between the models, and outside the check arcs only
# the scan_en to scan_out arc depends on the data slew.
proc join_slew_models {slews models reference output} {
  set columns {}
  foreach model $models {
    set file [open $model]
    lappend columns [timing_group_order [split [read $file] \n]]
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

# DELAY ARCS WITHOUT DERATE
# Replaces, in a model written from the derated Liberty copies, the values of every delay arc
# (timing types rising_edge and combinational: clock to output and scan_en to scan_out) with those
# of a model of the same block, corner and slews written from the kit's Liberty without derates
# (flow/stages/plain_model.tcl). The check arcs and the clock tree path arcs stay derated. The
# two models must agree line for line outside their values. The model is rewritten in place.
# The timing groups of a pin, in an order of their own (related pin, type and the other lines
# outside the values), since write_timing_model does not keep one: in the release 1.3 run the
# top's rst_core_n came with its setup arc to clk_fabric first in the derated model and with the
# one to clk_core first in the plain model. Liberty gives the order of a pin's timing groups no
# meaning.
proc timing_group_order {lines} {
  set out {}
  set groups {}
  set group {}
  set indent ""
  foreach line $lines {
    if {[llength $group]} {
      lappend group $line
      if {$line eq "$indent\}"} {
        lappend groups $group
        set group {}
      }
      continue
    }
    if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
      set group [list $line]
      continue
    }
    if {[llength $groups]} {
      set keyed [lmap entry $groups {list [join [lsearch -all -inline -not -regexp $entry {^\s*values\(}] \n] $entry}]
      foreach entry [lsort -index 0 $keyed] {
        lappend out {*}[lindex $entry 1]
      }
      set groups {}
    }
    lappend out $line
  }
  if {[llength $group] || [llength $groups]} {
    error "a timing group is not closed at the end of the model"
  }
  return $out
}

proc take_plain_delay_arcs {plain model} {
  set lines {}
  foreach file [list $plain $model] {
    set handle [open $file]
    lappend lines [timing_group_order [split [read $handle] \n]]
    close $handle
  }
  lassign $lines plain_lines model_lines
  if {[llength $plain_lines] != [llength $model_lines]} {
    error "the timing models $plain and $model differ in length"
  }
  set type ""
  set taken 0
  set out {}
  for {set i 0} {$i < [llength $model_lines]} {incr i} {
    set line [lindex $model_lines $i]
    set other [lindex $plain_lines $i]
    if {[regexp {^\s*timing\(\) \{$} $line]} {
      set type ""
    }
    regexp {^\s*timing_type : (\w+);$} $line -> type
    if {[regexp {^\s*values\(} $line]} {
      if {![regexp {^\s*values\(} $other]} {
        error "the timing models $plain and $model differ at line [expr {$i + 1}]"
      }
      if {$type in {rising_edge combinational}} {
        set line $other
        incr taken
      }
    } elseif {$line ne $other && ![regexp {^\s*(library|comment)\b} $line]} {
      error "the timing models $plain and $model differ at line [expr {$i + 1}]"
    }
    lappend out $line
  }
  if {!$taken} {
    error "the timing model $plain has no delay arcs"
  }
  set handle [open $model w]
  puts -nonewline $handle [join $out \n]
  close $handle
  return $taken
}

# The plain model of one corner, written by flow/stages/plain_model.tcl in a session of its own.
proc write_plain_model {block corner db spef output {ratio ""}} {
  set extra [expr {$ratio ne "" ? "MODEL_RATIO=$ratio" : "MODEL_RATIO_UNSET=1"}]
  if {[catch {exec env BLOCK=$block CORNER=$corner MODEL_DB=$db MODEL_SPEF=$spef MODEL_OUT=$output $extra \
      openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) flow/stages/plain_model.tcl \
      > $output.log 2>@1} message] || ![file exists $output]} {
    error "the timing model without derates failed, see $output.log"
  }
}

# The early scaling that the top's constraints give the bank instances' cell delays, which brings
# the views' clock-to-output arcs (late, no derate) to early analysis.
proc bank_early_scaling {} {
  set handle [open $::env(SDC_DIR)/dedup_top_clocks.sdc]
  set text [read $handle]
  close $handle
  if {![regexp {set_timing_derate -cell_delay -early ([0-9.]+) \$derated_views} $text -> scaling]} {
    error "no early scaling of the bank instances in $::env(SDC_DIR)/dedup_top_clocks.sdc"
  }
  return $scaling
}

# At FF, where hold binds, the bank's lowest early-to-late ratio at its outputs times the early
# derate must not be under the top's early scaling, or the top would read the bank's outputs later
# than flat timing does and miss hold that flat timing sees. Writes the figures to the report.
proc check_early_scaling {ratio_file report early_derate} {
  set handle [open $ratio_file]
  set figures [read $handle]
  close $handle
  if {[llength $figures] != 5 || ![string is double -strict [lindex $figures 1]]} {
    error "no early-to-late ratio in $ratio_file"
  }
  lassign $figures count low low_port high high_port
  set scaling [bank_early_scaling]
  set handle [open $report w]
  puts $handle [format "outputs %d, early/late arrival %.4f (%s) to %.4f (%s)" $count $low $low_port $high $high_port]
  puts $handle [format "flat early scaling at the lowest: %.4f, the top's constraints: %.4f" [expr {$early_derate * $low}] $scaling]
  close $handle
  if {$early_derate * $low < $scaling} {
    error [format "the top's early scaling %.4f of the bank outputs is above the bank's %.4f at %s (%.4f x %.4f)" \
      $scaling [expr {$early_derate * $low}] $low_port $early_derate $low]
  }
}
