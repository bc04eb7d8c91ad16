# WIRE SPLIT ON THE EXTRACTED WIRES
# The resizer estimates a net that it touches from placement. On the routed block some
# nets with many loads run far longer than that estimate: the placement buffer place6494
# (BUFx5, 22 loads, 41 fF) reached its loads 30 um away over 214 um of wire, mostly M3,
# with 215 ps of wire delay and 0.46 ns of slew at the far pins, and the repair counted
# the path as met. Here such nets are split before the repair: on every setup path below
# the margin, and at every pin over the slew limit, a net whose wire takes more than
# WIRE_SPLIT_PS to a load gets a buffer at the middle of each group of its far loads.
# The new nets are short, so the repair's placement estimate for them holds.
proc eco_split_term {block name} {
  # The timer prints flattened instance names with their brackets unescaped; the
  # database holds them escaped. A pin's own name keeps its brackets.
  set split [string last / $name]
  set pin [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]][string range $name $split end]
  set term [$block findITerm $pin]
  if {$term eq "NULL"} { error "eco split: pin $name of the timer's report is not in the database" }
  return $term
}

proc eco_split_nets {margin_ps threshold_ps reach_um buffer_cell} {
  set block [ord::get_db_block]
  set marked [dict create]
  # Setup paths below the margin, input pins shown: each input pin's delay is the wire
  # delay from its driver
  sta::redirect_string_begin
  report_checks -path_delay max -slack_max $margin_ps -group_path_count 20000 -endpoint_path_count 1 \
    -format full -fields {input_pins} -digits 1
  set text [sta::redirect_string_end]
  set paths 0
  foreach line [split $text "\n"] {
    if {[string match "Startpoint:*" $line]} { incr paths }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay time name]} continue
    if {$delay <= $threshold_ps || [string first / $name] < 0} continue
    set term [eco_split_term $block $name]
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    dict set marked [[$term getNet] getName] setup
  }
  set from_paths [dict size $marked]
  # Pins over the slew limit at either corner
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set over 0
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      error "eco split: unparsed slew line: $line"
    }
    if {[string first / $name] < 0} continue
    set term [eco_split_term $block $name]
    if {[$term getNet] eq "NULL"} continue
    set net [[$term getNet] getName]
    if {![dict exists $marked $net]} {
      dict set marked $net slew
      incr over
    }
  }
  puts [format "eco split: %d paths below %.0f ps, %d nets with a wire over %.0f ps, %d more nets with pins over the slew limit" \
    $paths $margin_ps $from_paths $threshold_ps $over]

  set inserted 0
  set split 0
  dict for {name why} $marked {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco split: net $name is not in the database" }
    if {[$net getSigType] in {CLOCK POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] ok dx dy
    set dx [expr {$dx / 1000.0}]
    set dy [expr {$dy / 1000.0}]
    # Loads by distance from the driver, the farthest first
    set loads {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      lassign [$term getAvgXY] ok x y
      set x [expr {$x / 1000.0}]
      set y [expr {$y / 1000.0}]
      lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y [$term getInst] [[$term getMTerm] getName]]
    }
    set loads [lsort -real -decreasing -index 0 $loads]
    set taken {}
    set groups {}
    foreach seed $loads {
      lassign $seed distance sx sy
      if {$distance <= $reach_um} break
      if {[lsearch -exact $taken [lrange $seed 3 4]] >= 0} continue
      set group {}
      foreach load $loads {
        lassign $load d x y
        if {[lsearch -exact $taken [lrange $load 3 4]] >= 0} continue
        if {abs($x - $sx) + abs($y - $sy) <= $reach_um && $d > $reach_um * 0.5} {
          lappend group $load
          lappend taken [lrange $load 3 4]
        }
      }
      if {[llength $group] >= 2} { lappend groups $group }
    }
    if {![llength $groups]} continue
    incr split
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach load $group {
        lassign $load d x y inst mterm
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins "[$inst getName]/$mterm"
      }
      set n [llength $group]
      insert_buffer -buffer_cell $buffer_cell -net $name -load_pins $pins \
        -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
        -buffer_name eco_split_$inserted -net_name eco_split_${inserted}_net
      incr inserted
    }
  }
  puts "eco split: $split nets split by $inserted buffers"
}
