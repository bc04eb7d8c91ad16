# CLOCK PIN SLEW PLAN on the routed database
# Sign-off holds every register and macro clock pin to 60 ps at the typical corner. On the
# balanced tree's routed wires 103 pins missed it (64.4 ps worst), all on leaf clock
# gates ICGx3 with 17 to 24 sinks: the tree step sized its leaf drivers for arrival on
# the placement estimate, not for slew on the routed wires. Here the routed wires are
# extracted as sign-off extracts them and timed at TT, and each leaf driver whose worst
# sink slew is above CLOCK_SLEW_TARGET_PS is sized up, one step a round, two rounds, the
# slews timed again on the same wires after each round (an ICG's clock input keeps its
# 0.51 fF at every size, so the tree above sees no new load). Writes one line per sized
# driver: instance and new cell. flow/eco_clock_slew.tcl applies it; the extraction runs
# here, in a session of its own, since the extractor's wire order breaks the router's
# view of the kept wires.
source flow/extract.tcl
set_thread_count $::env(THREADS)
define_corners typical
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty -corner typical $lib
}
read_db $::env(INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set spef [file rootname $::env(OUTPUT)].spef
extract_routed $spef
read_spef -corner typical $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

set target $::env(CLOCK_SLEW_TARGET_PS)
set upsize {
  ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
  BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
}

# Leaf driver name -> worst slew in ps of its register and macro clock pins above the target
proc clock_slew_drivers {target} {
  set drivers [dict create]
  set worst 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew 0.0
    foreach edge {rise fall} {
      set value [get_property $pin slew_max_$edge]
      if {$value > $slew} { set slew $value }
    }
    incr count
    if {$slew > $worst} { set worst $slew }
    if {$slew <= $target} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "clock slew: [get_full_name $pin] has no net in the database"
    }
    set name [[[[$iterm getNet] getFirstOutput] getInst] getName]
    if {![dict exists $drivers $name] || $slew > [dict get $drivers $name]} {
      dict set drivers $name $slew
    }
  }
  if {$count == 0} { error "clock slew: no clock pins found" }
  puts [format "clock slew: %d clock pins, worst %.1f ps at TT, %d drivers above %.1f ps" $count $worst [dict size $drivers] $target]
  return $drivers
}

set plan [dict create]
set sized 0
for {set round 0} {$round < 2} {incr round} {
  set drivers [clock_slew_drivers $target]
  if {[dict size $drivers] == 0} break
  dict for {name slew} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![dict exists $upsize $master]} {
      puts [format "clock slew: %s (%s) at %.1f ps has no larger size" $name $master $slew]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $upsize $master]]
    dict set plan $name [dict get $upsize $master]
    puts [format "clock slew: %s %s -> %s at %.1f ps" $name $master [dict get $upsize $master] $slew]
    incr sized
  }
}
set drivers [clock_slew_drivers $target]
puts "clock slew: $sized sizings of [dict size $plan] drivers, [dict size $drivers] drivers still above the target on these wires"

# SPLITS: a leaf buffer that has no larger size and still leaves a clock pin above
# CLOCK_SLEW_SPLIT_PS drives a long leaf wire: on the six-container route two ingress leaves
# reached 66.5 and 70.9 ps with 36 to 42 ps at the driver's own output, so the wire, not the
# driver, makes the slew, and a larger driver would not help. The sinks above the split level
# are grouped by single linkage within CLOCK_SLEW_LINK_UM; each group gets a copy of the leaf
# buffer on the same input net at the centroid of the sinks it takes, which are the sinks
# nearer to it than to the driver or to another copy. Trunk drivers, tree buffers above the
# leaves and clock gates are never split, since a copy there would unbalance the tree; one of
# them above the split level is reported.
set split_ps $::env(CLOCK_SLEW_SPLIT_PS)
set dbu [$block getDbUnitsPerMicron]
set link [expr {round($::env(CLOCK_SLEW_LINK_UM) * $dbu)}]
set splits {}
dict for {name slew} $drivers {
  if {$slew <= $split_ps} continue
  if {![string match clkbuf_leaf_* $name]} {
    puts [format "clock slew: %s at %.1f ps is not a leaf buffer and is not split" $name $slew]
    continue
  }
  set inst [$block findInst $name]
  set out ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { set out $term }
  }
  set net [$out getNet]
  lassign [$out getAvgXY] ok dx dy
  # Sinks: name, x, y, slew
  set sinks {}
  foreach term [$net getITerms] {
    if {$term eq $out} continue
    lassign [$term getAvgXY] ok x y
    set pin [get_pins [$term getName /]]
    set value 0.0
    foreach edge {rise fall} {
      set edge_slew [get_property $pin slew_max_$edge]
      if {$edge_slew > $value} { set value $edge_slew }
    }
    lappend sinks [list [$term getName /] $x $y $value]
  }
  # Single linkage of the sinks above the split level, in the order of their names
  set far [lsort -index 0 [lmap sink $sinks { if {[lindex $sink 3] > $split_ps} { set sink } else continue }]]
  set groups {}
  foreach sink $far {
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        if {abs([lindex $member 1] - [lindex $sink 1]) + abs([lindex $member 2] - [lindex $sink 2]) <= $link} { set near 1; break }
      }
      if {$near} { lappend joined {*}$group } else { lappend rest $group }
    }
    set groups [linsert $rest end [linsert $joined end $sink]]
  }
  # A copy at each group's centroid, then each sink to its nearest driver, the copies'
  # places updated to the centroids of what they take, five times
  set centres {}
  foreach group $groups {
    set sx 0; set sy 0
    foreach member $group { incr sx [lindex $member 1]; incr sy [lindex $member 2] }
    lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
  }
  for {set pass 0} {$pass < 5} {incr pass} {
    set taken [lrepeat [llength $centres] {}]
    foreach sink $sinks {
      set best -1
      set best_d [expr {abs([lindex $sink 1] - $dx) + abs([lindex $sink 2] - $dy)}]
      set k 0
      foreach centre $centres {
        set d [expr {abs([lindex $sink 1] - [lindex $centre 0]) + abs([lindex $sink 2] - [lindex $centre 1])}]
        if {$d < $best_d} { set best $k; set best_d $d }
        incr k
      }
      if {$best >= 0} { lset taken $best [linsert [lindex $taken $best] end $sink] }
    }
    set k 0
    foreach members $taken {
      if {[llength $members] > 0} {
        set sx 0; set sy 0
        foreach member $members { incr sx [lindex $member 1]; incr sy [lindex $member 2] }
        lset centres $k [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
      }
      incr k
    }
  }
  set k 0
  foreach centre $centres members $taken {
    incr k
    if {[llength $members] == 0} continue
    set pins [lsort [lmap member $members { lindex $member 0 }]]
    lappend splits [list split $name ${name}_split$k [lindex $centre 0] [lindex $centre 1] {*}$pins]
    puts [format "clock slew: split %s at %.1f ps: copy %s at (%.1f, %.1f) takes %d of %d sinks" $name $slew ${name}_split$k \
      [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}] [llength $pins] [llength $sinks]]
  }
}
puts "clock slew: [llength $splits] leaf buffer copies planned"

set file [open $::env(OUTPUT) w]
dict for {name master} $plan {
  puts $file "$name $master"
}
foreach split $splits {
  puts $file $split
}
close $file

