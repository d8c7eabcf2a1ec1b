module ufd_core #(
  parameter RUN_TABLE_ENTRIES = 27
) (
  input         clk,
  input         rst_n,
  input         trst_n,
  input         test_mode,
  input         scan_en,
  input  [3:0]  scan_in,
  output [3:0]  scan_out,
  input         afe0_clk,
  input         afe0_frame,
  input  [11:0] afe0_data,
  input         afe1_clk,
  input         afe1_frame,
  input  [11:0] afe1_data,
  input         tck,
  input         tms,
  input         tdi,
  output        tdo,
  output        tdo_en,
  input         enc_a,
  input         enc_b,
  output        fire,
  output [2:0]  law,
  output        alarm,
  output        irq,
  output        out_clk,
  output        out_valid,
  output        out_frame,
  output [7:0]  out_data
);

  // chains are stitched after placement
  assign scan_out = 4'b0000;

  // clocks and resets
  wire afe0_clk_tree;
  wire afe1_clk_tree;
  wire tck_tree;
  wire core_rst_n;
  wire afe0_rst_n;
  wire afe1_rst_n;
  wire config_rst_n;
  wire tck_rst_n;
  wire tck_config_rst_n;
  wire cg_test;

  clock_reset u_clock_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .trst_n           (trst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .afe0_clk_pin     (afe0_clk),
    .afe1_clk_pin     (afe1_clk),
    .tck_pin          (tck),
    .afe0_clk         (afe0_clk_tree),
    .afe1_clk         (afe1_clk_tree),
    .tck              (tck_tree),
    .core_rst_n       (core_rst_n),
    .afe0_rst_n       (afe0_rst_n),
    .afe1_rst_n       (afe1_rst_n),
    .config_rst_n     (config_rst_n),
    .tck_rst_n        (tck_rst_n),
    .tck_config_rst_n (tck_config_rst_n),
    .cg_test          (cg_test)
  );

  // tap and configuration
  wire         ring_tdo;
  wire         dr_capture;
  wire         dr_shift;
  wire         dr_update;
  wire         select_cfg;
  wire         select_law;
  wire         select_status;
  wire         cfg_apply;
  wire [63:0]  cfg_global;
  wire [639:0] cfg_law_hold;
  wire [7:0]   law_enable;
  wire [7:0]   irq_clear;
  wire         lt_wr_valid;
  wire [8:0]   lt_wr_addr;
  wire [15:0]  lt_wr_data;
  wire         lt_wr_done;
  wire [63:0]  status_snapshot;

  tap u_tap (
    .tck           (tck_tree),
    .rst_n         (tck_rst_n),
    .cg_test       (cg_test),
    .tms           (tms),
    .tdi           (tdi),
    .ring_tdo      (ring_tdo),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .dr_capture    (dr_capture),
    .dr_shift      (dr_shift),
    .dr_update     (dr_update),
    .select_cfg    (select_cfg),
    .select_law    (select_law),
    .select_status (select_status)
  );

  config_ring u_config_ring (
    .tck              (tck_tree),
    .tck_rst_n        (tck_rst_n),
    .tck_config_rst_n (tck_config_rst_n),
    .tdi              (tdi),
    .dr_capture       (dr_capture),
    .dr_shift         (dr_shift),
    .dr_update        (dr_update),
    .select_cfg       (select_cfg),
    .select_law       (select_law),
    .select_status    (select_status),
    .ring_tdo         (ring_tdo),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .config_rst_n     (config_rst_n),
    .cg_test          (cg_test),
    .cfg_apply        (cfg_apply),
    .cfg_global       (cfg_global),
    .cfg_law_hold     (cfg_law_hold),
    .law_enable       (law_enable),
    .irq_clear        (irq_clear),
    .lt_wr_valid      (lt_wr_valid),
    .lt_wr_addr       (lt_wr_addr),
    .lt_wr_data       (lt_wr_data),
    .lt_wr_done       (lt_wr_done),
    .status_snapshot  (status_snapshot)
  );

  // firing sequence
  wire [15:0] step;
  wire [15:0] pos;
  wire        seq_start;
  wire        close_done;
  wire        law_load;
  wire [2:0]  cur_law;
  wire [79:0] cur_cfg;
  wire        cur_fresh;
  wire        law_loaded;
  wire        ws_raised;
  wire        fire_start;
  wire        acq_done;
  wire        record_done;
  wire        pair_drop;
  wire        framing_error;
  wire        firing_error;
  wire        echo_lost;
  wire [7:0]  table_used;
  wire [7:0]  coupling_count;
  wire        irq_level;
  wire        stat_rec_valid;
  wire [7:0]  stat_rec_byte;
  wire        stat_rec_last;
  wire        stat_rec_ready;

  sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cg_test         (cg_test),
    .enc_a           (enc_a),
    .enc_b           (enc_b),
    .cfg_global      (cfg_global),
    .cfg_law_hold    (cfg_law_hold),
    .law_enable      (law_enable),
    .irq_clear       (irq_clear),
    .cfg_apply       (cfg_apply),
    .step            (step),
    .pos             (pos),
    .seq_start       (seq_start),
    .close_done      (close_done),
    .law_load        (law_load),
    .cur_law         (cur_law),
    .cur_cfg         (cur_cfg),
    .cur_fresh       (cur_fresh),
    .law_loaded      (law_loaded),
    .fire_start      (fire_start),
    .fire            (fire),
    .law             (law),
    .acq_done        (acq_done),
    .record_done     (record_done),
    .pair_drop       (pair_drop),
    .framing_error   (framing_error),
    .echo_lost       (echo_lost),
    .table_used      (table_used),
    .alarm           (alarm),
    .coupling_count  (coupling_count),
    .irq_level       (irq_level),
    .status_snapshot (status_snapshot),
    .stat_rec_valid  (stat_rec_valid),
    .stat_rec_byte   (stat_rec_byte),
    .stat_rec_last   (stat_rec_last),
    .stat_rec_ready  (stat_rec_ready)
  );

  // afe receivers
  wire        pop0;
  wire        head0_valid;
  wire [47:0] head0_data;
  wire [5:0]  head0_age;
  wire [2:0]  fill0;
  wire        afe0_drop;
  wire        afe0_error;
  wire        pop1;
  wire        head1_valid;
  wire [47:0] head1_data;
  wire [5:0]  head1_age;
  wire [2:0]  fill1;
  wire        afe1_drop;
  wire        afe1_error;

  afe_rx u_afe_rx0 (
    .afe_clk       (afe0_clk_tree),
    .afe_rst_n     (afe0_rst_n),
    .afe_frame     (afe0_frame),
    .afe_data      (afe0_data),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cg_test       (cg_test),
    .pop           (pop0),
    .head_valid    (head0_valid),
    .head_data     (head0_data),
    .head_age      (head0_age),
    .fill          (fill0),
    .full_drop     (afe0_drop),
    .framing_error (afe0_error)
  );

  afe_rx u_afe_rx1 (
    .afe_clk       (afe1_clk_tree),
    .afe_rst_n     (afe1_rst_n),
    .afe_frame     (afe1_frame),
    .afe_data      (afe1_data),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cg_test       (cg_test),
    .pop           (pop1),
    .head_valid    (head1_valid),
    .head_data     (head1_data),
    .head_age      (head1_age),
    .fill          (fill1),
    .full_drop     (afe1_drop),
    .framing_error (afe1_error)
  );

  // delay line and beamformer
  wire [63:0]  delays;
  wire [31:0]  fractions;
  wire [79:0]  weights;
  wire         pair_new;
  wire [95:0]  pair_data;
  wire [127:0] tap_data;
  wire [3:0]   tap_zero;
  wire [3:0]   tap_newest;
  wire         beam_valid;
  wire [15:0]  beam_value;

  delay_line u_delay_line (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cg_test       (cg_test),
    .fire_start    (fire_start),
    .acq_done      (acq_done),
    .head0_valid   (head0_valid),
    .head0_data    (head0_data),
    .head0_age     (head0_age),
    .fill0         (fill0),
    .afe0_drop     (afe0_drop),
    .afe0_error    (afe0_error),
    .head1_valid   (head1_valid),
    .head1_data    (head1_data),
    .head1_age     (head1_age),
    .fill1         (fill1),
    .afe1_drop     (afe1_drop),
    .afe1_error    (afe1_error),
    .delays        (delays),
    .pop0          (pop0),
    .pop1          (pop1),
    .pair_new      (pair_new),
    .pair_data     (pair_data),
    .tap_data      (tap_data),
    .tap_zero      (tap_zero),
    .tap_newest    (tap_newest),
    .pair_drop     (pair_drop),
    .framing_error (framing_error),
    .firing_error  (firing_error)
  );

  beamformer u_beamformer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .pair_new   (pair_new),
    .pair_data  (pair_data),
    .tap_data   (tap_data),
    .tap_zero   (tap_zero),
    .tap_newest (tap_newest),
    .fractions  (fractions),
    .weights    (weights),
    .beam_valid (beam_valid),
    .beam_value (beam_value)
  );

  // law table and gain
  wire        gain_step;
  wire [9:0]  window_lead;
  wire [4:0]  gain_phase;
  wire [15:0] gain_base;
  wire [16:0] gain_slope;
  wire        pt_valid;
  wire [7:0]  pt_index;
  wire [7:0]  pt_value;

  law_table u_law_table (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cg_test     (cg_test),
    .law_load    (law_load),
    .cur_law     (cur_law),
    .cur_cfg     (cur_cfg),
    .fire_start  (fire_start),
    .lt_wr_valid (lt_wr_valid),
    .lt_wr_addr  (lt_wr_addr),
    .lt_wr_data  (lt_wr_data),
    .gain_step   (gain_step),
    .law_loaded  (law_loaded),
    .ws_raised   (ws_raised),
    .lt_wr_done  (lt_wr_done),
    .delays      (delays),
    .fractions   (fractions),
    .weights     (weights),
    .window_lead (window_lead),
    .gain_phase  (gain_phase),
    .gain_base   (gain_base),
    .gain_slope  (gain_slope)
  );

  tvg u_tvg (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cg_test     (cg_test),
    .fire_start  (fire_start),
    .cfg_global  (cfg_global),
    .beam_valid  (beam_valid),
    .beam_value  (beam_value),
    .window_lead (window_lead),
    .gain_phase  (gain_phase),
    .gain_base   (gain_base),
    .gain_slope  (gain_slope),
    .gain_step   (gain_step),
    .pt_valid    (pt_valid),
    .pt_index    (pt_index),
    .pt_value    (pt_value),
    .acq_done    (acq_done)
  );

  // gates, echoes, runs and history
  wire [7:0]   gate_surface_center;
  wire [7:0]   gate_surface_half;
  wire [7:0]   gate_foot_center;
  wire [7:0]   gate_foot_half;
  wire         fire_rec_valid;
  wire [7:0]   fire_rec_byte;
  wire         fire_rec_last;
  wire         fire_rec_ready;
  wire         echo_valid;
  wire [15:0]  echo_x;
  wire [7:0]   echo_z;
  wire [7:0]   echo_amp;
  wire [2:0]   echo_law;
  wire [7:0]   echo_point;
  wire         echo_ready;
  wire         ind_valid;
  wire [127:0] ind_record;
  wire [2:0]   ind_law;
  wire [7:0]   ind_point;
  wire [15:0]  ind_close_step;
  wire         ind_taken;
  wire         ind_rec_valid;
  wire [7:0]   ind_rec_byte;
  wire         ind_rec_last;
  wire         ind_rec_ready;

  gate_tracker u_gate_tracker (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .cg_test             (cg_test),
    .cfg_global          (cfg_global),
    .step                (step),
    .law_load            (law_load),
    .cur_law             (cur_law),
    .cur_cfg             (cur_cfg),
    .cur_fresh           (cur_fresh),
    .ws_raised           (ws_raised),
    .firing_error        (firing_error),
    .pt_valid            (pt_valid),
    .pt_index            (pt_index),
    .pt_value            (pt_value),
    .acq_done            (acq_done),
    .gate_surface_center (gate_surface_center),
    .gate_surface_half   (gate_surface_half),
    .gate_foot_center    (gate_foot_center),
    .gate_foot_half      (gate_foot_half),
    .fire_rec_valid      (fire_rec_valid),
    .fire_rec_byte       (fire_rec_byte),
    .fire_rec_last       (fire_rec_last),
    .fire_rec_ready      (fire_rec_ready),
    .record_done         (record_done),
    .alarm               (alarm),
    .coupling_count      (coupling_count)
  );

  echo_detector u_echo_detector (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .cfg_global          (cfg_global),
    .pos                 (pos),
    .law_load            (law_load),
    .cur_law             (cur_law),
    .cur_cfg             (cur_cfg),
    .gate_surface_center (gate_surface_center),
    .gate_surface_half   (gate_surface_half),
    .gate_foot_center    (gate_foot_center),
    .gate_foot_half      (gate_foot_half),
    .pt_valid            (pt_valid),
    .pt_index            (pt_index),
    .pt_value            (pt_value),
    .echo_valid          (echo_valid),
    .echo_x              (echo_x),
    .echo_z              (echo_z),
    .echo_amp            (echo_amp),
    .echo_law            (echo_law),
    .echo_point          (echo_point),
    .echo_ready          (echo_ready)
  );

  run_table #(
    .RUN_TABLE_ENTRIES (RUN_TABLE_ENTRIES)
  ) u_run_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cg_test        (cg_test),
    .cfg_global     (cfg_global),
    .step           (step),
    .seq_start      (seq_start),
    .close_done     (close_done),
    .echo_valid     (echo_valid),
    .echo_x         (echo_x),
    .echo_z         (echo_z),
    .echo_amp       (echo_amp),
    .echo_law       (echo_law),
    .echo_point     (echo_point),
    .echo_ready     (echo_ready),
    .echo_lost      (echo_lost),
    .table_used     (table_used),
    .ind_valid      (ind_valid),
    .ind_record     (ind_record),
    .ind_law        (ind_law),
    .ind_point      (ind_point),
    .ind_close_step (ind_close_step),
    .ind_taken      (ind_taken)
  );

  history u_history (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cg_test        (cg_test),
    .step           (step),
    .cur_law        (cur_law),
    .pt_valid       (pt_valid),
    .pt_index       (pt_index),
    .pt_value       (pt_value),
    .ind_valid      (ind_valid),
    .ind_record     (ind_record),
    .ind_law        (ind_law),
    .ind_point      (ind_point),
    .ind_close_step (ind_close_step),
    .ind_taken      (ind_taken),
    .ind_rec_valid  (ind_rec_valid),
    .ind_rec_byte   (ind_rec_byte),
    .ind_rec_last   (ind_rec_last),
    .ind_rec_ready  (ind_rec_ready)
  );

  // host port
  out_port u_out_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cg_test        (cg_test),
    .cfg_global     (cfg_global),
    .step           (step),
    .pos            (pos),
    .law_load       (law_load),
    .cur_law        (cur_law),
    .pt_valid       (pt_valid),
    .pt_value       (pt_value),
    .fire_rec_valid (fire_rec_valid),
    .fire_rec_byte  (fire_rec_byte),
    .fire_rec_last  (fire_rec_last),
    .fire_rec_ready (fire_rec_ready),
    .ind_rec_valid  (ind_rec_valid),
    .ind_rec_byte   (ind_rec_byte),
    .ind_rec_last   (ind_rec_last),
    .ind_rec_ready  (ind_rec_ready),
    .stat_rec_valid (stat_rec_valid),
    .stat_rec_byte  (stat_rec_byte),
    .stat_rec_last  (stat_rec_last),
    .stat_rec_ready (stat_rec_ready),
    .irq_level      (irq_level),
    .out_clk        (out_clk),
    .out_valid      (out_valid),
    .out_frame      (out_frame),
    .out_data       (out_data),
    .irq            (irq)
  );

endmodule
