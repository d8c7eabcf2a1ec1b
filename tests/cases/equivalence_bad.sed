# alarm's flop takes its scan input as its data: a netlist that is not the RTL
/ \\u_core\/u_gate_tracker\/alarm\$_DFF_PN0_ /,/);/ {
  s/\.D(/.SWAP(/
  s/\.SCD(/.D(/
  s/\.SWAP(/.SCD(/
}
