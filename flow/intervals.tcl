# the pieces of a list of intervals outside low to high
proc cut_out {intervals low high} {
  set kept {}
  foreach piece $intervals {
    lassign $piece a b
    if {$high <= $a || $low >= $b} {
      lappend kept $piece
      continue
    }
    if {$low > $a} {
      lappend kept [list $a $low]
    }
    if {$high < $b} {
      lappend kept [list $high $b]
    }
  }
  return $kept
}
