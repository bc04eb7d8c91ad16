# PORT REGISTER SKEW
# A register on a port path must be clocked within 5% of the period of the mean arrival.
# The tree spreads its leaves over about 90 ps, so a few port registers land outside that
# window. Each one beyond 70% of it moves to the nearest clock net behind the same gate
# enable whose arrival is close to the mean.
set port_clock ln6
set port_window [expr {[get_property [get_clocks $port_clock] period] * 0.05}]
set port_target [expr {$port_window * 0.7}]

proc gate_key {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return "gate [[[$inst findITerm ENA] getNet] getName]" }
    if {![string match BUF* $master]} { return "cell [$inst getName]" }
    set net [[$inst findITerm A] getNet]
  }
}

proc slow_arrival {pin_name clock} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} { return "" }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

set port_mean [mean_clock_arrival $port_clock slow]
set port_cells {}
# Registers on port paths, found through the logic between them and the pins. The scan
# ports reach every register and are left out.
proc register_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]}]
}

set port_cells {}
set seen {}
set forward {}
set backward {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[string match {in_*} $name] || [string match {reg_*} $name] || $name in {sys_fp mode_half}} {
    lappend forward $net
  } elseif {[string match {out_*} $name] || [string match {reg_*} $name]} {
    lappend backward $net
  }
}
while {[llength $forward]} {
  set forward [lassign $forward net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[dict exists $seen f[$inst getName]]} continue
    dict set seen f[$inst getName] 1
    if {[register_cell $inst]} {
      dict set port_cells [$inst getName] 1
    } elseif {![[$inst getMaster] isBlock]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend forward [$out getNet] }
      }
    }
  }
}
while {[llength $backward]} {
  set backward [lassign $backward net]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[dict exists $seen b[$inst getName]]} continue
  dict set seen b[$inst getName] 1
  if {[register_cell $inst]} {
    dict set port_cells [$inst getName] 1
  } elseif {![[$inst getMaster] isBlock]} {
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend backward [$in getNet] }
    }
  }
}

# Clock nets: arrival at their driver, driver place and gate
set leaf_info {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} continue
  set arrival [slow_arrival "[$inst getName]/[[$driver getMTerm] getName]" $port_clock]
  if {$arrival eq ""} continue
  set box [$inst getBBox]
  set size [llength [$net getITerms]]
  dict set leaf_info [$net getName] [list $arrival [gate_key $net] \
    [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] $size]
}

set moved 0
set left 0
dict for {name _} $port_cells {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} continue
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL"} continue
  set arrival [slow_arrival "$name/CLK" $port_clock]
  if {$arrival eq "" || abs($arrival - $port_mean) <= $port_target} continue
  set key [gate_key [$clock_term getNet]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set best ""
  foreach reach {30.0 80.0} {
    set best_distance $reach
    dict for {leaf info} $leaf_info {
      lassign $info leaf_arrival leaf_key leaf_x leaf_y size
      if {$leaf_key ne $key || abs($leaf_arrival + 3.0 - $port_mean) > $port_window * 0.3 || $size >= 30} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    puts [format "port register %s at %.1f ps (mean %.1f): no leaf within %.0f um" $name $arrival $port_mean $reach]
    incr left
    continue
  }
  $clock_term disconnect
  $clock_term connect [[ord::get_db_block] findNet $best]
  dict set leaf_info $best [lreplace [dict get $leaf_info $best] 4 4 [expr {[lindex [dict get $leaf_info $best] 4] + 1}]]
  puts [format "port register %s at %.1f ps (mean %.1f) to %s at %.1f ps, %.1f um away" \
    $name $arrival $port_mean $best [lindex [dict get $leaf_info $best] 0] $best_distance]
  incr moved
}
puts [format "port registers: %d, window %.1f ps, target %.1f ps, %d moved, %d left" \
  [dict size $port_cells] $port_window $port_target $moved $left]
