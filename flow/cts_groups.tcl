# Sink groups for the gate copies and group buffers of the clock trees (flow/cts.tcl and
# flow/cts_grouped.tcl). A sink is {iterm x y} in database units.

# MACRO REGIONS
# Clock wires do not cross the SRAM macros: a routed leaf whose two sinks stood 21 um apart
# on either side of a buffer macro took 116 um of wire around its end, and its clock pin
# slew reached 105 ps at the typical corner. A region is the set of sinks that no macro
# separates horizontally: beside the macros it is the gap between two of them, above them
# the open core.
proc macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc sink_region {boxes x y} {
  set key ""
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$y >= $y1 && $y <= $y2} {
      append key [expr {$x < $x1 ? 0 : 1}]
    } else {
      append key -
    }
  }
  return $key
}

proc split_group {sinks limit span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_group [lrange $sorted $half end] $limit $span]]
}

# Groups of at most limit sinks within span (width plus height), never across a macro
proc split_sinks {boxes sinks limit span} {
  set regions [dict create]
  foreach sink $sinks {
    dict lappend regions [sink_region $boxes [lindex $sink 1] [lindex $sink 2]] $sink
  }
  set groups {}
  dict for {key members} $regions {
    lappend groups {*}[split_group $members $limit $span]
  }
  return $groups
}

proc group_centre {group} {
  set xs [lmap sink $group { lindex $sink 1 }]
  set ys [lmap sink $group { lindex $sink 2 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
