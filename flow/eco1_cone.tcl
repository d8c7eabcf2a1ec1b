# fan-in cones of the changed registers in the patched netlist, written as
# a list that the ECO builds in the routed database
set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/sg13g2_io.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]

# registers, clock gates, latches, pads and SRAMs end a cone
proc is_boundary {master} {
  regexp {^(sg13g2_(s?dfr|dlh|dll|slgcp|lgcp|sighold|IOPad)|RM_)} $master
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set registers {}
foreach pattern $::env(ECO_REGISTERS) {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend registers $inst
      incr found
    }
  }
  if {!$found} {
    utl::error FLW 901 "no register matches $pattern"
  }
}

# Only the data input is walked. Clock, reset and scan pins of the new
# registers are taken from a neighbour in the database.
set cone {}
set boundary {}
set queue {}
foreach inst $registers {
  lappend queue [[$inst findITerm D] getNet]
}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      utl::error FLW 902 "net [$net getName] has no driver"
    }
    dict set boundary [$net getName] [list port [[lindex $bterms 0] getName]]
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $registers $inst] >= 0 || [is_boundary $master]} {
    dict set boundary [$net getName] [list pin [$inst getName] [[$driver getMTerm] getName]]
    continue
  }
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}

proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  return $pins
}

set file [open $::env(ECO_CONE) w]
puts $file "set eco_registers {"
foreach inst $registers {
  puts $file "  [list [list [$inst getName] [[$inst getMaster] getName] [connections $inst]]]"
}
puts $file "}\nset eco_cells {"
dict for {name inst} $cone {
  puts $file "  [list [list $name [[$inst getMaster] getName] [connections $inst]]]"
}
puts $file "}\nset eco_boundary {"
dict for {net source} $boundary {
  puts $file "  [list $net $source]"
}
puts $file "}"
close $file
utl::info FLW 903 "[llength $registers] registers, [dict size $cone] cells in their cones, [dict size $boundary] nets from outside"
