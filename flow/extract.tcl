# Extraction of the routed wires with OpenRCX and the platform's rules. The cut layers take
# the platform's via resistances (setRC.tcl gives them in kilohms for the estimates), since
# OpenRCX reads them from the technology, where they are zero: without them the flow's view
# of setup was 16 ps better than sign-off's on the same routed database.
proc extract_routed {spef} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
