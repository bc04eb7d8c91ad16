# Detailed route of an ECO on a routed block. The router can stop with DRT-1231 on a pin
# that the ECO did not touch: the pin's old via lies where the new pin access finds no
# access point, in a routing window that holds none of the pin's access points. The
# router stops at the first such pin it meets, so each attempt names one pin or a few.
# The wires of the nets named in the messages are removed and the route is run again,
# as long as each attempt names a net whose wire is still in place, up to
# eco_route_attempts attempts. After those, every signal wire is removed and the block
# is routed again in full on the kept guides, as the timing ECO (flow/eco.tcl) does; a
# stop there, or a stop for any other reason, ends the stage with an error.
set eco_route_attempts 8

proc eco_detailed_route {drc_report log} {
  global eco_route_attempts
  set block [ord::get_db_block]
  set removed [dict create]
  for {set attempt 1} {$attempt <= $eco_route_attempts} {incr attempt} {
    set start [file size $log]
    if {![catch {detailed_route -output_drc $drc_report -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
                   -droute_end_iter 64 -verbose 1} message]} {
      if {$attempt > 1} {
        puts "eco route: routed on attempt $attempt after removing the wires of [dict size $removed] nets"
      }
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }

    # The stage's standard output is its log, from which the messages are read back
    flush stdout
    set channel [open $log]
    seek $channel $start
    set text [read $channel]
    close $channel
    set nets [dict create]
    set again {}
    foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set term [$block findITerm $pin]
      if {$term eq "NULL"} {
        set term [$block findITerm [string map {\\ ""} $pin]]
      }
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "eco route: pin $pin of DRT-1231 is not in the database"
      }
      set net [$term getNet]
      if {[dict exists $removed [$net getName]]} {
        lappend again $pin
      } else {
        dict set nets [$net getName] $net
      }
    }
    if {![dict size $nets] && ![llength $again]} {
      error "eco route: DRT-1231 without a pin in $log"
    }
    if {[llength $again]} {
      puts "eco route: attempt $attempt stopped on DRT-1231 at [join $again {, }], whose nets lost their wires before"
      break
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      dict set removed $name 1
    }
    puts "eco route: attempt $attempt stopped on DRT-1231, wires of [join [dict keys $nets] {, }] removed"
  }

  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco route: DRT-1231 after [dict size $removed] nets lost their wires; all $destroyed signal wires removed, full route on the kept guides"
  detailed_route -output_drc $drc_report -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -droute_end_iter 64 -verbose 1
}
