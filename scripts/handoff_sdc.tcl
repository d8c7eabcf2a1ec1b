foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(FINAL_ODB)
read_sdc $::env(SDC_FILE)

# the tree is built, so the views are timed with propagated clocks
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)
