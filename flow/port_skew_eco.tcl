# PORT REGISTER SKEW ON THE EXTRACTED WIRES
# Sign-off holds every register on a port path within 5% of the period of the mean clock
# arrival, at every corner. flow/port_skew.tcl, at the tree and at global route, finds port
# registers through the logic from in_ and reg_ inputs and back from out_ outputs. On the
# routed block sign-off also counted the heads and tails of the scan chains (in FULL the
# chain head u_cfg_regs.alarm_pending[14], on scan_in[7], came 64.3 ps after the mean),
# and the step never walked back from the reg_ outputs. That step is an input of the
# routed stages and stays as it ran; this one, in the ECO, walks back from every output
# and forward from every input, scan ports included, judges against the mean on the
# extracted wires and checks the fast corner too. A register with no leaf near the mean
# within reach (the late cfg_regs group hangs on a tree whose every leaf is late) gets a
# clock buffer of its own fed from higher up its own clock path.
proc port_eco_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]}]
}

proc port_eco_arrival {pin_name clock corner} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} { return "" }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc port_eco_gate_key {net} {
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

# A BUFx4 in SLVT beside a few registers, with its wires, at the slow and fast corners
set ::port_eco_buffer_slow 22.0
set ::port_eco_buffer_fast 13.0

proc port_skew_routed {clock} {
  set block [ord::get_db_block]
  set window [expr {[get_property [get_clocks $clock] period] * 0.05}]
  set target [expr {$window * 0.7}]
  set means [dict create slow [mean_clock_arrival $clock slow] fast [mean_clock_arrival $clock fast]]

  # Port registers: forward from every input, backward from every output
  set cells [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  # Clock ports and the scan enables, which reach every register's clock or enable pin,
  # start no port path
  set skip {scan_en scan_mode}
  foreach each [all_clocks] {
    foreach source [$each sources] {
      if {[$source is_top_level_port]} { lappend skip [get_full_name $source] }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $skip} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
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
      if {[port_eco_register $inst]} {
        # A port path ends at a data pin
        if {[[$term getMTerm] getName] in {D SI}} { dict set cells [$inst getName] 1 }
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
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
    if {[port_eco_register $inst]} {
      dict set cells [$inst getName] 1
    } elseif {![[$inst getMaster] isBlock]} {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend backward [$in getNet] }
      }
    }
  }

  # Leaf nets of registers: arrival at their driver at both corners, place, gate, size
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    set plain 1
    set size 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load_master [[$term getInst] getMaster]
      if {[$load_master isBlock] || [string match BUF* [$load_master getName]] || [string match ICG* [$load_master getName]]} {
        set plain 0
      }
      incr size
    }
    if {!$plain} continue
    set pin "[$inst getName]/[[$driver getMTerm] getName]"
    set slow [port_eco_arrival $pin $clock slow]
    set fast [port_eco_arrival $pin $clock fast]
    if {$slow eq "" || $fast eq ""} continue
    lassign [$driver getAvgXY] ok x y
    lappend leaves [list $net [port_eco_gate_key $net] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $slow $fast $size]
  }

  set moved 0
  set left 0
  set over 0
  set taps [dict create]
  dict for {name _} $cells {
    set inst [$block findInst $name]
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set slow [port_eco_arrival "$name/CLK" $clock slow]
    set fast [port_eco_arrival "$name/CLK" $clock fast]
    if {$slow eq "" || $fast eq ""} continue
    set off [expr {max(abs($slow - [dict get $means slow]), abs($fast - [dict get $means fast]))}]
    if {$off <= $target} continue
    incr over
    set key [port_eco_gate_key [$term getNet]]
    lassign [$term getAvgXY] ok x y
    set x [expr {$x / 1000.0}]
    set y [expr {$y / 1000.0}]
    set best ""
    foreach reach {30.0 80.0} {
      set best_distance $reach
      foreach leaf $leaves {
        lassign $leaf net leaf_key lx ly leaf_slow leaf_fast size
        if {$leaf_key ne $key || $size >= 30} continue
        if {abs($leaf_slow + 3.0 - [dict get $means slow]) > $window * 0.3} continue
        if {abs($leaf_fast + 2.0 - [dict get $means fast]) > $window * 0.3} continue
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
          set best_slow $leaf_slow
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      # Tap earlier: up the register's own clock path, the latest net whose driver leads
      # the mean by about a new cell's delay feeds a new cell beside the register. Below
      # the register's clock gate that cell is a clock buffer; above it, a copy of the
      # gate on the same enables, so that the register stays gated.
      set tap ""
      set gate ""
      set lead_slow $::port_eco_buffer_slow
      set lead_fast $::port_eco_buffer_fast
      set net [$term getNet]
      while {$tap eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
          if {$gate ne ""} break
          set gate $cell
          set gate_slow [port_eco_arrival "[$cell getName]/GCLK" $clock slow]
          set gate_fast [port_eco_arrival "[$cell getName]/GCLK" $clock fast]
          set in_slow [port_eco_arrival "[$cell getName]/CLK" $clock slow]
          set in_fast [port_eco_arrival "[$cell getName]/CLK" $clock fast]
          if {$gate_slow eq "" || $in_slow eq "" || $gate_fast eq "" || $in_fast eq ""} break
          set lead_slow [expr {$gate_slow - $in_slow + 3.0}]
          set lead_fast [expr {$gate_fast - $in_fast + 2.0}]
          set net [[$cell findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
          set net [[$cell findITerm A] getNet]
        } else {
          break
        }
        set up [$net getFirstOutput]
        if {$up eq "NULL"} break
        set up_pin "[[$up getInst] getName]/[[$up getMTerm] getName]"
        set up_slow [port_eco_arrival $up_pin $clock slow]
        set up_fast [port_eco_arrival $up_pin $clock fast]
        if {$up_slow eq "" || $up_fast eq ""} break
        if {abs($up_slow + $lead_slow - [dict get $means slow]) <= $target * 0.6 &&
            abs($up_fast + $lead_fast - [dict get $means fast]) <= $target * 0.6} {
          set tap $net
        }
      }
      if {$tap eq ""} {
        puts [format "port register %s at %.1f / %.1f ps (means %.1f / %.1f): no leaf within 80 um and no net to tap" \
          $name $slow $fast [dict get $means slow] [dict get $means fast]]
        incr left
        continue
      }
      set gate_name [expr {$gate eq "" ? "" : [$gate getName]}]
      dict lappend taps [list [$tap getName] $gate_name] [list $term $x $y $name $slow $fast]
      continue
    }
    $term disconnect
    $term connect $best
    puts [format "port register %s at %.1f / %.1f ps (means %.1f / %.1f) to %s at %.1f ps, %.1f um away" \
      $name $slow $fast [dict get $means slow] [dict get $means fast] [$best getName] $best_slow $best_distance]
    incr moved
  }
  set tapped 0
  dict for {key members} $taps {
    lassign $key tap_name gate_name
    set tap [$block findNet $tap_name]
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach member $members {
      lassign $member term x y name
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins "$name/CLK"
    }
    set n [llength $members]
    set cx [expr {$sx / $n}]
    set cy [expr {$sy / $n}]
    if {$gate_name eq ""} {
      foreach member $members {
        set term [lindex $member 0]
        $term disconnect
        $term connect $tap
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net $tap_name -load_pins $pins \
        -location [list $cx $cy] -buffer_name port_tap_$tapped -net_name port_tap_${tapped}_net
      set what "port_tap_$tapped"
    } else {
      set gate [$block findInst $gate_name]
      set copy [odb::dbInst_create $block [$gate getMaster] port_gate_$tapped]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm CLK] connect $tap
      set out [odb::dbNet_create $block port_gate_${tapped}_net]
      $out setSigType CLOCK
      [$copy findITerm GCLK] connect $out
      foreach member $members {
        set term [lindex $member 0]
        $term disconnect
        $term connect $out
      }
      $copy setLocation [ord::microns_to_dbu $cx] [ord::microns_to_dbu $cy]
      $copy setPlacementStatus PLACED
      set what "port_gate_$tapped (a copy of $gate_name)"
    }
    foreach member $members {
      lassign $member term x y name slow fast
      puts [format "port register %s at %.1f / %.1f ps to %s on %s" $name $slow $fast $what $tap_name]
    }
    incr tapped
    incr moved $n
  }
  # The registers again, on the new cells' placement estimates; a report brings the
  # timer's arrivals up to date after the edits
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  set beyond 0
  set worst 0.0
  dict for {name _} $cells {
    set slow [port_eco_arrival "$name/CLK" $clock slow]
    set fast [port_eco_arrival "$name/CLK" $clock fast]
    if {$slow eq "" || $fast eq ""} continue
    set off [expr {max(abs($slow - [dict get $means slow]), abs($fast - [dict get $means fast]))}]
    if {$off > $window} {
      incr beyond
      puts [format "port register %s still %.1f ps from the mean" $name $off]
    }
  }
  puts "port registers beyond the window after the step: $beyond"
  puts [format "port registers on the extracted wires: %d, window %.1f ps, target %.1f ps, means %.1f / %.1f ps, %d beyond the target, %d moved (%d taps), %d left" \
    [dict size $cells] $window $target [dict get $means slow] [dict get $means fast] $over $moved $tapped $left]
}
