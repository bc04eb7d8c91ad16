# Extraction of the routed wires with OpenRCX and the platform's rules, as sign-off extracts
# them: the technology's cut layers already carry the via resistances (17.2 ohm on V1 to
# V3) that sign-off sets, and the kit has one set of rules, read for every corner.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
