# A spare is unused while every input is on a tie net of its own island and
# its output drives nothing, and used once its output drives a load and every
# input is on a net. Anything between is half connected, which is a fault.
# A cell without an output (the antenna diode) is used once its pin leaves the
# ties. A tie cell is used once its net reaches a used spare or a cell outside
# its island.

proc spare_island {inst} {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> island]} {
    return $island
  }
  return ""
}

proc spare_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {INPUT INOUT}} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [$bterm getName]
  }
  return $loads
}

# what the checks take a used spare for
proc spare_role {master loads} {
  switch -glob -- $master {
    sg13g2_dlygate* {
      return hold
    }
    sg13g2_buf_* {
      if {[llength [lsearch -all -glob $loads */CLK]]} {
        return clock
      }
      return repair
    }
    sg13g2_sdf* - sg13g2_df* {
      return register
    }
    sg13g2_tie* {
      return tie
    }
  }
  return logic
}

# every spare by name: state (unused, used or half), master, island, the loads
# on its output, the pins that leave it half connected, and its role
proc spare_cells {block} {
  set insts {}
  set ties {}
  foreach inst [$block getInsts] {
    set island [spare_island $inst]
    if {$island eq ""} {
      continue
    }
    lappend insts $inst
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set ties [[$iterm getNet] getName] $island
        }
      }
    }
  }

  # gates and flops
  set cells {}
  set tie_insts {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      lappend tie_insts $inst
      continue
    }
    set island [spare_island $inst]
    set outputs 0
    set loads {}
    set off {}
    set open {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        incr outputs
        if {$net ne "NULL"} {
          lappend loads {*}[spare_loads $net]
        }
      } elseif {$net eq "NULL"} {
        lappend open "[$mterm getName] open"
      } elseif {![dict exists $ties [$net getName]] || [dict get $ties [$net getName]] ne $island} {
        lappend off "[$mterm getName] on [$net getName]"
      }
    }
    set driving [expr {$outputs ? [llength $loads] > 0 : [llength $off] > 0}]
    if {$driving && ![llength $open]} {
      set state used
    } elseif {!$driving && ![llength $off] && ![llength $open]} {
      set state unused
    } else {
      set state half
    }
    set problems [concat $off $open]
    if {$state eq "half" && !$driving && $outputs} {
      lappend problems "output open"
    }
    dict set cells [$inst getName] [dict create state $state master $master island $island \
      loads $loads problems $problems role [spare_role $master $loads]]
  }

  # tie cells, once the cells on their nets are known
  foreach inst $tie_insts {
    set island [spare_island $inst]
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [spare_loads [$iterm getNet]] {
        set cell [regsub {/[^/]+$} $load {}]
        if {[dict exists $cells $cell] && [dict get $cells $cell state] ne "used"
            && [dict get $cells $cell island] eq $island} {
          continue
        }
        lappend loads $load
      }
    }
    set master [[$inst getMaster] getName]
    dict set cells [$inst getName] [dict create state [expr {[llength $loads] ? "used" : "unused"}] \
      master $master island $island loads $loads problems {} role tie]
  }
  return $cells
}

proc spares_in {cells state} {
  set names {}
  dict for {name cell} $cells {
    if {[dict get $cell state] eq $state} {
      lappend names $name
    }
  }
  return $names
}

proc spare_summary {cells} {
  set used [spares_in $cells used]
  set roles [lmap name $used {format "%s %s" $name [dict get $cells $name role]}]
  return "spares in use: [llength $used][expr {[llength $used] ? " ([join $roles {, }])" : ""}]"
}
