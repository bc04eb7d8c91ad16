# PIN SLEW SPLIT ON THE EXTRACTED WIRES
# A net with many loads that the resizer buffered on the placement estimate can reach its
# loads on thin wire: on the six-container ECO database, net21410 (BUFx24, 121 loads of
# NAND2 and OA211 in a 8.2 x 22.4 um box, 18 fF of wire) had 14 ps of slew at its driver
# and 394 ps at its far loads at FF, against the Liberty limit of 320 ps, because the wire's
# resistance, not the driver, sets the slew. Here the timer, with the extracted parasitics
# loaded, lists every pin above SLEW_SPLIT_PS at each corner (the limit is lowered to that
# value for the report only); each such net's loads are cut, along the longer side of
# their box, into groups of at most SLEW_SPLIT_LOADS, and each group gets a buffer at its
# centroid on the original net. The driver then sees the buffers' inputs on short wires.
# The lowered limit stays in the session, which runs no repair after this. Needs the pin
# lookup of flow/eco_split.tcl.
proc eco_slew_split_nets {threshold_ps max_loads buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set marked [dict create]
  set_max_transition $threshold_ps [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set over 0
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      error "slew split: unparsed slew line: $line"
    }
    incr over
    if {[string first / $name] < 0} continue
    set term [eco_split_term $block $name]
    if {[$term getNet] eq "NULL" || ![$term isInputSignal]} continue
    dict set marked [[$term getNet] getName] 1
  }
  puts [format "slew split: %d pins over %.0f ps on %d nets" $over $threshold_ps [dict size $marked]]
  set inserted 0
  foreach name [lsort [dict keys $marked]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "slew split: net $name is not in the database" }
    if {[$net getSigType] in {CLOCK POWER GROUND}} {
      puts "slew split: $name is a [$net getSigType] net and is left to the clock steps"
      continue
    }
    set loads {}
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      lassign [$term getAvgXY] ok x y
      lappend loads [list $x $y "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      lappend xs $x
      lappend ys $y
    }
    if {[llength $loads] < 2} {
      puts "slew split: $name has [llength $loads] load and is not split"
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set loads [lsort -integer -index $axis [lsort -index 2 $loads]]
    set groups [expr {int(ceil([llength $loads] / double($max_loads)))}]
    if {$groups < 2} { set groups 2 }
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set made 0
    for {set start 0} {$start < [llength $loads]} {incr start $size} {
      set group [lrange $loads $start [expr {$start + $size - 1}]]
      set sx 0
      set sy 0
      set pins {}
      foreach load $group {
        incr sx [lindex $load 0]
        incr sy [lindex $load 1]
        lappend pins [lindex $load 2]
      }
      set n [llength $group]
      insert_buffer -buffer_cell $buffer_cell -net $name -load_pins $pins \
        -location [list [expr {$sx / double($n) / $dbu}] [expr {$sy / double($n) / $dbu}]] \
        -buffer_name eco_slew_$inserted -net_name eco_slew_${inserted}_net
      incr inserted
      incr made
    }
    puts "slew split: $name, [llength $loads] loads, $made buffers"
  }
  puts "slew split: [dict size $marked] nets, $inserted buffers"
  return $inserted
}
