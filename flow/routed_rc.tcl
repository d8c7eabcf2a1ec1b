# The database has no resistance on the cut layers; these are the values
# of the kit's technology LEF. Without them, a scan link that sign-off timed
# at +0.03 ns of hold read +0.14 ns on extracted wires.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The router's own extraction for timing comes from tools/, where it has
# one; OpenROAD's extract_parasitics hands its result to the timer itself.
if {[info exists ::env(EXTRACT_TCL)] && $::env(EXTRACT_TCL) ne ""} {
  source $::env(EXTRACT_TCL)
} else {
  proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules
  }
}
