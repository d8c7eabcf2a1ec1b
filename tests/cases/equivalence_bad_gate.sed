# tvg's nand2 of valid3 and last3 becomes an and2 of the same pins, which
# inverts the point strobe (pt_valid and the enables of pt_index and pt_value)
/ \\u_core\/u_tvg\/_1600_ /,/);/ {
  s/sg13g2_nand2_1 /sg13g2_and2_1 /
  s/\.Y(/.X(/
}
