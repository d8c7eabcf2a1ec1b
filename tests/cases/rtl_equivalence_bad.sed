# the first NAND2 of out_port becomes a NOR2 on the same pins
/^module out_port(/,/^endmodule/ {
  /^ *sg13g2_nand2_1 / {
    s/sg13g2_nand2_1 /sg13g2_nor2_1 /
    :rest
    n
    b rest
  }
}
