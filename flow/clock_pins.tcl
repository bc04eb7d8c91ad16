# REGISTERS ON BRANCH WIRES
# The tree builder hangs a few registers straight on a branch net, whose driver may stand
# far away: u_abuf_read.rd_data[395] sat 73 um from its branch buffer and its clock pin
# slew was 78.4 ps at the typical corner against 60. Each register or macro clock pin on a
# net that also drives clock buffers, more than CLOCK_PIN_REACH_UM from that net's driver,
# moves to the nearest leaf net of registers behind the same gate enable whose arrival is
# within 25 ps of its own, or else to the nearest such leaf, if one lies within that
# reach; otherwise a clock buffer beside the pin drives it.
proc clock_pin_gate_key {net} {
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

proc clock_pin_arrival {pin_name clock} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} { return "" }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

proc clock_pins_from_branches {clock reach_um} {
  set block [ord::get_db_block]
  set leaves {}
  set moves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    lassign [$driver getAvgXY] ok dx dy
    set buffers 0
    set sinks {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      set load_master [[$load getMaster] getName]
      if {[string match BUF* $load_master] || [string match ICG* $load_master]} {
        incr buffers
      } else {
        lappend sinks $term
      }
    }
    set arrival [clock_pin_arrival "[$inst getName]/[[$driver getMTerm] getName]" $clock]
    if {$arrival eq ""} continue
    set macros 0
    foreach term $sinks {
      if {[[[$term getInst] getMaster] isBlock]} { incr macros }
    }
    if {$buffers == 0 && $macros == 0} {
      lappend leaves [list $net [clock_pin_gate_key $net] [expr {$dx / 1000.0}] [expr {$dy / 1000.0}] $arrival [llength $sinks]]
      continue
    }
    foreach term $sinks {
      lassign [$term getAvgXY] ok x y
      set distance [expr {(abs($x - $dx) + abs($y - $dy)) / 1000.0}]
      if {$distance <= $reach_um} continue
      set own [clock_pin_arrival "[[$term getInst] getName]/[[$term getMTerm] getName]" $clock]
      if {$own eq ""} continue
      lappend moves [list $term [clock_pin_gate_key $net] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $own $distance]
    }
  }
  set moved 0
  set buffered 0
  foreach move $moves {
    lassign $move term key x y own distance
    set best ""
    foreach close {1 0} {
      set best_distance 1e9
      foreach leaf $leaves {
        lassign $leaf net leaf_key lx ly arrival size
        if {$leaf_key ne $key || $size >= 30} continue
        if {$close && abs($arrival + 3.0 - $own) > 25.0} continue
        set d [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$d < $best_distance} {
          set best $net
          set best_distance $d
          set best_arrival $arrival
        }
      }
      if {$best ne ""} break
    }
    set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    if {$best eq "" || $best_distance > $reach_um} {
      # No leaf near: a clock buffer beside the pin takes the long wire's slew
      set net [$term getNet]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [$net getName] -load_pins [list $name] \
        -location [list $x $y] -buffer_name clock_pin_buffer_$buffered -net_name clock_pin_buffer_${buffered}_net
      puts [format "clock pin %s %.1f um from its branch driver at %.1f ps: no leaf within %.0f um, clock_pin_buffer_%d beside it" \
        $name $distance $own $reach_um $buffered]
      incr buffered
      continue
    }
    $term disconnect
    $term connect $best
    puts [format "clock pin %s %.1f um from its branch driver at %.1f ps to %s at %.1f ps, %.1f um away" \
      $name $distance $own [$best getName] $best_arrival $best_distance]
    incr moved
  }
  puts "clock pins on branch wires: [llength $moves] beyond $reach_um um, $moved moved, $buffered buffered"
}
