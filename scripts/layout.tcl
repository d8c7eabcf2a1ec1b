proc read_layout {} {
  foreach name {LAYOUT_DEF PLATFORM_DIR SRAM_DIR SRAM_MACROS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not given"
    }
  }
  set lefs {}
  foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
    lappend lefs $::env(PLATFORM_DIR)/lef/$lef.lef
  }
  foreach macro $::env(SRAM_MACROS) {
    lappend lefs $::env(SRAM_DIR)/lef/$macro.lef
  }
  foreach file [concat $lefs [list $::env(LAYOUT_DEF)]] {
    if {![file readable $file]} {
      error "missing input $file"
    }
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
  return [ord::get_db_block]
}

# Fill and decap cells carry no logic and fill the rows once routed, so they
# count neither as cells nor toward utilization.
proc physical_only {master} {
  set name [$master getName]
  expr {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]}
}

proc area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
