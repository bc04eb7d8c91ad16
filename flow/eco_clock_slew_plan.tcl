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
set file [open $::env(OUTPUT) w]
dict for {name master} $plan {
  puts $file "$name $master"
}
close $file

