# Insertion delay from the clock port to every register and SRAM clock pin, and its spread.
# Each sink's latency is midway between its early and late arrival, as for the port budgets.
set latencies [::clock_arrival::latencies {}]
dict for {clock pins} $latencies {
  foreach corner {slow fast} {
    set all {}
    set srams {}
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      set value [expr {[dict get $corners $corner] * 1e12}]
      lappend all $value
      if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} {
        lappend srams $value
      }
    }
    if {![llength $all]} continue
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts [format "LATENCY %s %s sinks %d insertion_max %.1f insertion_min %.1f skew %.1f" \
      $clock $corner [llength $all] $high $low [expr {$high - $low}]]
    if {[llength $srams]} {
      puts [format "LATENCY %s %s srams %d from %.1f to %.1f" $clock $corner [llength $srams] \
        [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
    }
  }
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
