# ==========================================================================
# spef.tcl  Extracted parasitics of the final database
# ==========================================================================

set platform $::env(PLATFORM_DIR)
read_db $::env(VIEW_DB)

# Via resistances in ohms, the platform's setRC.tcl figures. The technology
# LEF gives the cut layers none, and the extractor takes them from there.
set cuts {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {name ohms} $cuts {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

# ASAP7 has one RC set, so the one extraction serves SS and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
