# INCREMENTAL DETAILED ROUTE OF AN ECO PASS
# The router can stop on a pin without an access point (DRT-1231) on a net that the pass did not
# touch. A second detailed route in the same session starts from the first one's partial routes
# (on the top it found 11,818 markers after its first pass, where the first route had 1,310 at
# 90%), so the pass is run again from its inputs instead, with that net's wire destroyed as well.
# These procedures keep the list of such nets in a file of the pass's own.

# The nets named in the access file that the block has, to be routed again from the start.
proc access_nets {access_file} {
  set nets {}
  if {![file exists $access_file]} {
    return $nets
  }
  set block [ord::get_db_block]
  set handle [open $access_file]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
      lappend nets $name
    }
  }
  close $handle
  return $nets
}

proc access_pin_net {pin} {
  set block [ord::get_db_block]
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Detailed route after an incremental global route. Returns 1 when the route ends. Where it stops
# on pins without an access point, their nets that the pass did not route again (touched) are
# added to the access file and 0 is returned, and the caller ends its session with status 3 so
# that its runner starts it again. Any other stop is an error.
proc eco_detailed_route {drc_file access_file touched} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_file -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    return 1
  }
  set nets {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set net [access_pin_net $pin]
    if {$net ne "NULL" && [$net getName] ni $touched} {
      lappend nets [$net getName]
      puts "eco route: stopped at $pin, net [$net getName] to be routed again"
    }
  }
  if {![llength $nets]} {
    error "detailed route failed: $message"
  }
  set handle [open $access_file a]
  puts $handle [join [lsort -unique $nets] \n]
  close $handle
  return 0
}
