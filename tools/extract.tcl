# Extraction for timing in the router's sessions. laypnr hands the extracted
# wires to the timer only with -for_timing; without it the timer sees no
# wires until write_spef and read_spef (its message LPN-0014).
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
