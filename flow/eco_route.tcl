# Detailed route of an ECO on a routed block. The router can stop with DRT-1231 on a pin
# that the ECO did not touch, whose old wire then blocks its access. The wires of the
# nets named in those messages are removed and the route is run again, at most twice.
proc eco_detailed_route {drc_report log} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set start [file size $log]
    if {![catch {detailed_route -output_drc $drc_report -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
                   -droute_end_iter 64 -verbose 1} message]} {
      return
    }
    if {![string match *DRT-1231* $message] || $attempt > 2} {
      error $message
    }

    set channel [open $log]
    seek $channel $start
    set text [read $channel]
    close $channel
    set nets [dict create]
    foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set term [$block findITerm $pin]
      if {$term eq "NULL"} {
        set term [$block findITerm [string map {\\ ""} $pin]]
      }
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "eco route: pin $pin of DRT-1231 is not in the database"
      }
      dict set nets [[$term getNet] getName] [$term getNet]
    }
    if {![dict size $nets]} {
      error "eco route: DRT-1231 without a pin in $log"
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco route: attempt $attempt stopped on DRT-1231, wires of [join [dict keys $nets] {, }] removed"
  }
}
