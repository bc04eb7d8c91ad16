# One corner a session: with both loaded, the fast view would take the slow clock-to-output
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
# The mode's constraints without set_driving_cell: with it, the model counts the port's
# driving cell (BUFx8 on the clock ports) into every arc, and the top, which drives the
# port itself, would read hold about 25 ps better than flat timing
set sdc_text ""
foreach file [list $::env(SDC) sdc/common.sdc] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[file tail $file] eq "common.sdc"} {
    set dropped [regsub -all -line {^set_driving_cell .*$} $text "" text]
    if {$dropped != 2} {
      puts "TIMING_MODEL FAIL: expected 2 set_driving_cell lines in sdc/common.sdc, found $dropped"
      exit 1
    }
  } else {
    regsub -all -line {^source sdc/common.sdc$} $text "" text
  }
  append sdc_text $text "\n"
}
set model_sdc [file rootname $::env(OUTPUT)]_model.sdc
set channel [open $model_sdc w]
puts $channel $sdc_text
close $channel
read_sdc $model_sdc
write_timing_model -scene $corner -library_name $::env(DESIGN)_$::env(MODE)_$corner $::env(OUTPUT)
