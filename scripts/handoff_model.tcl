foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(FINAL_ODB)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# sign-off extracts with "|" as divider, and the database names hold "/"
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(TOP) $::env(MODEL)
