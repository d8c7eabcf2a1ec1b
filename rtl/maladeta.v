module maladeta (
  input         clk,
  input         rst_n,
  input         trst_n,
  input         test_mode,
  input         scan_en,
  input         tck,
  input         tms,
  input         tdi,
  input         afe0_clk,
  input         afe0_frame,
  input  [11:0] afe0_data,
  input         afe1_clk,
  input         afe1_frame,
  input  [11:0] afe1_data,
  input         enc_a,
  input         enc_b,
  output        tdo,
  output        out_clk,
  output        out_valid,
  output        out_frame,
  output [7:0]  out_data,
  output        fire,
  output [2:0]  law,
  output        alarm,
  output        irq
);

  wire        clk_core;
  wire        rst_n_core;
  wire        trst_n_core;
  wire        test_mode_core;
  wire        scan_en_core;
  wire        tck_core;
  wire        tms_core;
  wire        tdi_core;
  wire        afe0_clk_core;
  wire        afe0_frame_core;
  wire [11:0] afe0_data_core;
  wire        afe1_clk_core;
  wire        afe1_frame_core;
  wire [11:0] afe1_data_core;
  wire        enc_a_core;
  wire        enc_b_core;
  wire        tdo_core;
  wire        tdo_en;
  wire        out_clk_core;
  wire        out_clk_pad;
  wire        tdo_pad;
  wire        tdo_pad_en;
  wire        out_valid_core;
  wire        out_frame_core;
  wire [7:0]  out_data_core;
  wire        fire_core;
  wire [2:0]  law_core;
  wire        alarm_core;
  wire        irq_core;
  wire [3:0]  scan_out;
  wire [7:0]  out_data_pad;

  // input pads
  pad_in u_pad_clk (
    .pad  (clk),
    .core (clk_core)
  );

  pad_in u_pad_rst_n (
    .pad  (rst_n),
    .core (rst_n_core)
  );

  pad_in u_pad_trst_n (
    .pad  (trst_n),
    .core (trst_n_core)
  );

  pad_in u_pad_test_mode (
    .pad  (test_mode),
    .core (test_mode_core)
  );

  pad_in u_pad_scan_en (
    .pad  (scan_en),
    .core (scan_en_core)
  );

  pad_in u_pad_tck (
    .pad  (tck),
    .core (tck_core)
  );

  pad_in u_pad_tms (
    .pad  (tms),
    .core (tms_core)
  );

  pad_in u_pad_tdi (
    .pad  (tdi),
    .core (tdi_core)
  );

  pad_in u_pad_afe0_clk (
    .pad  (afe0_clk),
    .core (afe0_clk_core)
  );

  pad_in u_pad_afe0_frame (
    .pad  (afe0_frame),
    .core (afe0_frame_core)
  );

  pad_in u_pad_afe0_data_0 (
    .pad  (afe0_data[0]),
    .core (afe0_data_core[0])
  );

  pad_in u_pad_afe0_data_1 (
    .pad  (afe0_data[1]),
    .core (afe0_data_core[1])
  );

  pad_in u_pad_afe0_data_2 (
    .pad  (afe0_data[2]),
    .core (afe0_data_core[2])
  );

  pad_in u_pad_afe0_data_3 (
    .pad  (afe0_data[3]),
    .core (afe0_data_core[3])
  );

  pad_in u_pad_afe0_data_4 (
    .pad  (afe0_data[4]),
    .core (afe0_data_core[4])
  );

  pad_in u_pad_afe0_data_5 (
    .pad  (afe0_data[5]),
    .core (afe0_data_core[5])
  );

  pad_in u_pad_afe0_data_6 (
    .pad  (afe0_data[6]),
    .core (afe0_data_core[6])
  );

  pad_in u_pad_afe0_data_7 (
    .pad  (afe0_data[7]),
    .core (afe0_data_core[7])
  );

  pad_in u_pad_afe0_data_8 (
    .pad  (afe0_data[8]),
    .core (afe0_data_core[8])
  );

  pad_in u_pad_afe0_data_9 (
    .pad  (afe0_data[9]),
    .core (afe0_data_core[9])
  );

  pad_in u_pad_afe0_data_10 (
    .pad  (afe0_data[10]),
    .core (afe0_data_core[10])
  );

  pad_in u_pad_afe0_data_11 (
    .pad  (afe0_data[11]),
    .core (afe0_data_core[11])
  );

  pad_in u_pad_afe1_clk (
    .pad  (afe1_clk),
    .core (afe1_clk_core)
  );

  pad_in u_pad_afe1_frame (
    .pad  (afe1_frame),
    .core (afe1_frame_core)
  );

  pad_in u_pad_afe1_data_0 (
    .pad  (afe1_data[0]),
    .core (afe1_data_core[0])
  );

  pad_in u_pad_afe1_data_1 (
    .pad  (afe1_data[1]),
    .core (afe1_data_core[1])
  );

  pad_in u_pad_afe1_data_2 (
    .pad  (afe1_data[2]),
    .core (afe1_data_core[2])
  );

  pad_in u_pad_afe1_data_3 (
    .pad  (afe1_data[3]),
    .core (afe1_data_core[3])
  );

  pad_in u_pad_afe1_data_4 (
    .pad  (afe1_data[4]),
    .core (afe1_data_core[4])
  );

  pad_in u_pad_afe1_data_5 (
    .pad  (afe1_data[5]),
    .core (afe1_data_core[5])
  );

  pad_in u_pad_afe1_data_6 (
    .pad  (afe1_data[6]),
    .core (afe1_data_core[6])
  );

  pad_in u_pad_afe1_data_7 (
    .pad  (afe1_data[7]),
    .core (afe1_data_core[7])
  );

  pad_in u_pad_afe1_data_8 (
    .pad  (afe1_data[8]),
    .core (afe1_data_core[8])
  );

  pad_in u_pad_afe1_data_9 (
    .pad  (afe1_data[9]),
    .core (afe1_data_core[9])
  );

  pad_in u_pad_afe1_data_10 (
    .pad  (afe1_data[10]),
    .core (afe1_data_core[10])
  );

  pad_in u_pad_afe1_data_11 (
    .pad  (afe1_data[11]),
    .core (afe1_data_core[11])
  );

  pad_in u_pad_enc_a (
    .pad  (enc_a),
    .core (enc_a_core)
  );

  pad_in u_pad_enc_b (
    .pad  (enc_b),
    .core (enc_b_core)
  );

  // scan chains leave on the low output bits in test mode
  assign out_data_pad = {out_data_core[7:4], test_mode_core ? scan_out : out_data_core[3:0]};

  // In test mode the forwarded clock and tdo are held low and off. Both
  // launch on a falling edge, which leaves the tester's strobe too little
  // time in a shift, and neither serves a scan test: the TAP runs on clk
  // there and the host is absent.
  assign out_clk_pad = out_clk_core & !test_mode_core;
  assign tdo_pad = tdo_core & !test_mode_core;
  assign tdo_pad_en = tdo_en & !test_mode_core;

  // output pads
  pad_out u_pad_out_clk (
    .core (out_clk_pad),
    .pad  (out_clk)
  );

  pad_out u_pad_out_valid (
    .core (out_valid_core),
    .pad  (out_valid)
  );

  pad_out u_pad_out_frame (
    .core (out_frame_core),
    .pad  (out_frame)
  );

  pad_out u_pad_out_data_0 (
    .core (out_data_pad[0]),
    .pad  (out_data[0])
  );

  pad_out u_pad_out_data_1 (
    .core (out_data_pad[1]),
    .pad  (out_data[1])
  );

  pad_out u_pad_out_data_2 (
    .core (out_data_pad[2]),
    .pad  (out_data[2])
  );

  pad_out u_pad_out_data_3 (
    .core (out_data_pad[3]),
    .pad  (out_data[3])
  );

  pad_out u_pad_out_data_4 (
    .core (out_data_pad[4]),
    .pad  (out_data[4])
  );

  pad_out u_pad_out_data_5 (
    .core (out_data_pad[5]),
    .pad  (out_data[5])
  );

  pad_out u_pad_out_data_6 (
    .core (out_data_pad[6]),
    .pad  (out_data[6])
  );

  pad_out u_pad_out_data_7 (
    .core (out_data_pad[7]),
    .pad  (out_data[7])
  );

  pad_out u_pad_fire (
    .core (fire_core),
    .pad  (fire)
  );

  pad_out u_pad_law_0 (
    .core (law_core[0]),
    .pad  (law[0])
  );

  pad_out u_pad_law_1 (
    .core (law_core[1]),
    .pad  (law[1])
  );

  pad_out u_pad_law_2 (
    .core (law_core[2]),
    .pad  (law[2])
  );

  pad_out u_pad_alarm (
    .core (alarm_core),
    .pad  (alarm)
  );

  pad_out u_pad_irq (
    .core (irq_core),
    .pad  (irq)
  );

  pad_tri u_pad_tdo (
    .core   (tdo_pad),
    .enable (tdo_pad_en),
    .pad    (tdo)
  );

  // supply pads
  (* keep *)
  sg13g2_IOPadVdd u_pad_west_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_west_vdd_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_west_vss_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_west_vss_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_west_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_west_iovss_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_east_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_east_vdd_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_east_vss_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_east_vss_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_east_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_east_iovdd_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_east_iovdd_2 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_east_iovss_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_east_iovss_1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_east_iovss_2 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_north_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_north_vss_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_north_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_north_iovss_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_south_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_south_vss_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_iovss_0 ();

  ufd_core u_core (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .trst_n     (trst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .scan_in    ({afe1_data_core[1:0], afe0_data_core[1:0]}),
    .scan_out   (scan_out),
    .afe0_clk   (afe0_clk_core),
    .afe0_frame (afe0_frame_core),
    .afe0_data  (afe0_data_core),
    .afe1_clk   (afe1_clk_core),
    .afe1_frame (afe1_frame_core),
    .afe1_data  (afe1_data_core),
    .tck        (tck_core),
    .tms        (tms_core),
    .tdi        (tdi_core),
    .tdo        (tdo_core),
    .tdo_en     (tdo_en),
    .enc_a      (enc_a_core),
    .enc_b      (enc_b_core),
    .fire       (fire_core),
    .law        (law_core),
    .alarm      (alarm_core),
    .irq        (irq_core),
    .out_clk    (out_clk_core),
    .out_valid  (out_valid_core),
    .out_frame  (out_frame_core),
    .out_data   (out_data_core)
  );

endmodule
