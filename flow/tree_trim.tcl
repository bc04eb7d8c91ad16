# PORT BRANCH DELAY TRIM (sourced by flow/cts.tcl once the tree is built and estimated)
# The builder balances the root gates' trees against the latest of them with chains of
# delay buffers (delaybuf_*). The ingress root gate's tree drives about 1,000 port
# registers along the west edge, and with its balancing chain they arrived 31 to 37 ps
# after the mean clock arrival at placement and up to 50 ps after it on the first global
# route, against a window of 40.7 ps; the port register step found no leaf near them
# that arrives at the mean. Each round here takes out the one delay buffer whose port
# registers downstream arrive, on average, more than trim_late ps after the mean, the one
# above the most port registers first, and estimates the tree again.
set trim_clock ln6
set trim_late 12.0
set trim_min_ports 8

proc trim_arrival {pin_name clock} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} { return "" }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

# Registers on port paths: those that the logic from an in_, reg_, sys_fp or mode_half
# port reaches, and those that reach an out_ or reg_ port (as flow/port_skew.tcl finds
# them). The scan ports reach every register and are left out.
proc trim_port_registers {} {
  set block [ord::get_db_block]
  set cells {}
  set seen {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[string match {in_*} $name] || [string match {reg_*} $name] || $name in {sys_fp mode_half}} {
      lappend forward $net
    }
    if {[string match {out_*} $name] || [string match {reg_*} $name]} {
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
      if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
        dict set cells [$inst getName] $inst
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
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      dict set cells [$inst getName] $inst
    } elseif {![[$inst getMaster] isBlock]} {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend backward [$in getNet] }
      }
    }
  }
  return $cells
}

# The delay buffers on a clock pin's path up to the core mux
proc trim_delay_buffers_above {term} {
  set found {}
  while 1 {
    set net [$term getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      if {[string match delaybuf_* [$inst getName]]} { lappend found [$inst getName] }
      set term [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set term [$inst findITerm CLK]
    } else {
      break
    }
  }
  return $found
}

set trim_ports [trim_port_registers]
set trimmed {}
for {set round 0} {$round < 16} {incr round} {
  set mean [mean_clock_arrival $trim_clock slow]
  set sums [dict create]
  set counts [dict create]
  dict for {name inst} $trim_ports {
    set term [$inst findITerm CLK]
    set arrival [trim_arrival "[$inst getName]/CLK" $trim_clock]
    if {$arrival eq ""} continue
    foreach buffer [trim_delay_buffers_above $term] {
      dict incr counts $buffer
      dict set sums $buffer [expr {[dict exists $sums $buffer] ? [dict get $sums $buffer] + $arrival : $arrival}]
    }
  }
  set best ""
  set best_count 0
  set best_late 0.0
  dict for {buffer count} $counts {
    if {$count < $trim_min_ports} continue
    set late [expr {[dict get $sums $buffer] / $count - $mean}]
    if {$late > $trim_late && $count > $best_count} {
      set best $buffer
      set best_count $count
      set best_late $late
    }
  }
  if {$best eq ""} {
    puts [format "tree trim: mean %.1f ps, no delay buffer above late port registers after %d removed" $mean [llength $trimmed]]
    break
  }
  puts [format "tree trim: mean %.1f ps, %s above %d port registers %.1f ps late: removed" $mean $best $best_count $best_late]
  remove_buffers [get_cells $best]
  lappend trimmed $best
  estimate_parasitics -placement
}
