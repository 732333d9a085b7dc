# KIT UPDATE
# The update bans two groups of cells, both read from the Liberty cell names:
# - the smallest drive of every SLVT family, where a family is the name up to its drive suffix
#   (the last "x", as in NAND2xp33 or BUFx12f) and drives order as p25 < p33 < p5 < 1 < 1p5 < 2
# - every AOI and OAI cell, in any Vt, with more than four input pins
# It raises wire capacitance 15% on M1-M4 and 8% on M5-M7.
# scripts/kit_update_rules.py reads the factors from this line for the extraction rules.
set kit_update_scale {1.15 1.08}

proc drive_strength {suffix} {
  regsub {(f|DC)$} $suffix {} number
  if {[string index $number 0] eq "p"} {
    set number "0$number"
  }
  return [expr {double([string map {p .} $number])}]
}

proc kit_update_banned {} {
  set smallest [dict create]
  set banned {}
  foreach cell [get_lib_cells */*_ASAP7_75t_*] {
    set name [get_name $cell]
    if {![regexp {^(.*)x([0-9p]+(?:f|DC)?)_ASAP7_75t_(R|L|SL)$} $name -> family drive vt]} {
      continue
    }
    set outputs [get_lib_pins -quiet -of_objects $cell -filter "direction == output"]
    if {![llength $outputs]} {
      continue
    }
    set inputs [get_lib_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[regexp {^(AOI|OAI)\d} $family] && [llength $inputs] > 4} {
      lappend banned $name
    }
    if {$vt eq "SL"} {
      set strength [drive_strength $drive]
      if {![dict exists $smallest $family] || $strength < [lindex [dict get $smallest $family] 0]} {
        dict set smallest $family [list $strength $name]
      }
    }
  }
  dict for {family entry} $smallest {
    lappend banned [lindex $entry 1]
  }
  return [lsort -unique $banned]
}

proc count_banned {banned} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $banned} {
      dict incr counts $name
    }
  }
  return $counts
}
