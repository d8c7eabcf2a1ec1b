# board order, west and east from south to north, north and south from west to east
set board_order {
  west {
    VSS afe1_data[0] afe1_data[1] afe1_data[2] afe1_data[3] afe1_data[4] afe1_data[5]
    IOVSS afe1_data[6] afe1_data[7] afe1_data[8] afe1_data[9] afe1_data[10] afe1_data[11]
    afe1_frame afe1_clk VDD
    VSS afe0_data[0] afe0_data[1] afe0_data[2] afe0_data[3] afe0_data[4] afe0_data[5]
    IOVDD afe0_data[6] afe0_data[7] afe0_data[8] afe0_data[9] afe0_data[10] afe0_data[11]
    afe0_frame afe0_clk VDD
  }
  east {
    VDD VSS IOVDD IOVSS out_data[0] out_data[1] out_data[2] out_data[3]
    IOVDD out_valid out_clk out_frame IOVSS
    out_data[4] out_data[5] out_data[6] out_data[7] IOVDD IOVSS VSS VDD
  }
  north {
    tck tms tdi tdo trst_n rst_n test_mode scan_en IOVDD VDD VSS IOVSS
  }
  south {
    enc_a enc_b IOVDD fire law[2] VDD clk VSS law[1] law[0] IOVSS alarm irq
  }
}

set supply_masters {
  VDD sg13g2_IOPadVdd
  VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}
