set db [ord::get_db]
set block [ord::get_db_block]

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc pad_net {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  utl::error FLW 821 "no pad on port $port"
}

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# a net's source behind buffers and inverters, and whether it is inverted
proc source_of {net} {
  set inverted 0
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  list [$net getName] $inverted
}

# The RTL's clock gates take the shift enable (scan_en while test_mode is
# high) on their test pin, through buffers and inverters that synthesis adds.
# Flops shift on it too. Inferred gates come with the test pin tied low,
# which would stop the shift clock.
set inferred {}
set test_enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [tied $net]} {
      lappend inferred $inst
    } else {
      dict lappend test_enables [source_of $net] $net
    }
  }
}
if {[dict size $test_enables] > 1} {
  utl::error FLW 822 "clock gates use several test enables: [dict keys $test_enables]"
}
if {[dict size $test_enables]} {
  set shift [lindex [dict values $test_enables] 0 0]
} else {
  set shift [pad_net $block scan_en p2c]
}
foreach inst $inferred {
  [$inst findITerm SCE] disconnect
  [$inst findITerm SCE] connect $shift
}

# The scan twin has two more pins, which swapMaster refuses, so each flop is
# made anew under its name with the same connections.
proc swap {block inst master} {
  set name [$inst getName]
  set twin [odb::dbInst_create $block $master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$twin findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  return $twin
}

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set twin [swap $block $inst [$db findMaster [dict get $scan_twin [$master getName]]]]
    [$twin findITerm SCE] connect $shift
    incr swapped
  } elseif {[$master isSequential] && ![$master isBlock] && ![$master isPad] && [$master getName] ne "sg13g2_slgcp_1"} {
    lappend others "[$inst getName] ([$master getName])"
  }
}
if {[llength $others]} {
  utl::error FLW 823 "registers without a scan twin: [lrange $others 0 9]"
}

puts "scan: $swapped scan flops and [llength $inferred] inferred clock gates on [$shift getName]"
