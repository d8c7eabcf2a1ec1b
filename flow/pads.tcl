source [file join [file dirname [info script]] pad_list.tcl]

set block [ord::get_db_block]

# supply pads by master, those named after a side kept to it
set spare {}
foreach {supply master} $supply_masters {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  dict set spare $supply [lsort -dictionary $found]
}

# signal pads by the port on their pad pin
proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 801 "port $port of the pad list is not in the design"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 802 "port $port reaches no pad"
}

set rows {}
set placed 0
foreach {side names} $board_order {
  set pads {}
  foreach name $names {
    if {[dict exists $supply_masters $name]} {
      set list [dict get $spare $name]
      if {![llength $list]} {
        utl::error FLW 803 "too few $name pads for the pad list"
      }
      set index [lsearch -glob $list *_${side}_*]
      if {$index < 0} {
        set index 0
      }
      lappend pads [lindex $list $index]
      dict set spare $name [lreplace $list $index $index]
    } else {
      lappend pads [pad_of_port $block $name]
    }
  }
  dict set rows $side $pads
  incr placed [llength $pads]
}
dict for {supply list} $spare {
  if {[llength $list]} {
    utl::error FLW 804 "[llength $list] $supply pads are not in the pad list"
  }
}
set listed [concat {*}[dict values $board_order]]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $listed && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    utl::error FLW 805 "port [$bterm getName] is not in the pad list"
  }
}
puts "pads: $placed in the ring"

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ring rows, 140 um in from the die edge for the bond pads and seal ring
set inset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $inset

# Some of the kit's supply pads break its contact and TopVia2 spacing where
# they abut another pad or a corner, so each supply pad keeps one site, filled
# by an I/O filler, on both sides. The rest of a row's length is spread evenly.
set supply_cells [dict values $supply_masters]
set site 1.0
foreach {side row} {west IO_WEST east IO_EAST north IO_NORTH south IO_SOUTH} {
  set pads [dict get $rows $side]
  set count [llength $pads]
  set box {}
  foreach candidate [$block getRows] {
    if {[$candidate getName] eq $row} {
      set box [$candidate getBBox]
    }
  }
  if {$box eq {}} {
    utl::error FLW 808 "no pad row $row"
  }
  if {$side in {west east}} {
    set start [ord::dbu_to_microns [$box yMin]]
    set length [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]
  } else {
    set start [ord::dbu_to_microns [$box xMin]]
    set length [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
  }

  set supply {}
  set used 0.0
  foreach name $pads {
    set master [[$block findInst $name] getMaster]
    lappend supply [expr {[$master getName] in $supply_cells}]
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]]}]
  }
  set required {}
  for {set gap 0} {$gap <= $count} {incr gap} {
    set before [expr {$gap > 0 && [lindex $supply [expr {$gap - 1}]]}]
    set after [expr {$gap < $count && [lindex $supply $gap]}]
    lappend required [expr {$before || $after ? $site : 0.0}]
  }
  set spare [expr {$length - $used - [tcl::mathop::+ {*}$required]}]
  if {$spare < 0} {
    utl::error FLW 806 "row $row is [format %.2f [expr {-$spare}]] um short for its pads and the fillers beside its supply pads"
  }
  set share [expr {$spare / ($count + 1)}]

  set offset $start
  set kept 0.0
  for {set index 0} {$index < $count} {incr index} {
    set name [lindex $pads $index]
    set even [expr {$site * floor(($index + 1) * $share / $site)}]
    set offset [expr {$offset + [lindex $required $index] + $even - $kept}]
    set kept $even
    place_pad -row $row -location $offset $name
    set offset [expr {$offset + [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]]}]
  }
}

place_corners sg13g2_Corner

set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# no supply pad abuts a pad or a corner
set ring {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] || [[$inst getMaster] getName] eq "sg13g2_Corner"} {
    lappend ring $inst
  }
}
foreach inst $ring {
  if {[[$inst getMaster] getName] ni $supply_cells} {
    continue
  }
  set box [$inst getBBox]
  foreach other $ring {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    if {[$near xMin] <= [$box xMax] && [$near xMax] >= [$box xMin] && [$near yMin] <= [$box yMax] && [$near yMax] >= [$box yMin]} {
      utl::error FLW 807 "supply pad [$inst getName] abuts [$other getName]"
    }
  }
}

# bond pads over the pad pins, and the ports on them
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]] {*}$pad_cells
if {![all_pins_placed]} {
  place_io_terminals [lmap name $pad_cells {format %s/pad $name}]
}

remove_io_rows
